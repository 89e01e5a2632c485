# Detailed route of mcs_top, from the global route's guides
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/5_1_grt.odb

if {![grt::have_routes]} {
  error "5_1_grt.odb holds no global route"
}

# Signals stay on M2 to M7, because M8 and M9 carry only the power mesh. A short run for
# a first look at a database sets ROUTE_ITERATIONS.
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
set route_options [list -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1]
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS)
}
detailed_route {*}$route_options

save_stage 5_2_route

# route summary
set block [ord::get_db_block]
set violations 0
if {[file exists $reports/5_2_route_drc.rpt]} {
  set handle [open $reports/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    incr unrouted
  }
}
check_antennas -report_file $reports/5_2_route_antennas.txt

set handle [open $reports/5_2_route_summary.txt w]
puts $handle [format "DRC violations         %d" $violations]
puts $handle [format "unrouted nets          %d" $unrouted]
close $handle
puts [exec cat $reports/5_2_route_summary.txt]
