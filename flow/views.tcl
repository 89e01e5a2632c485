# Hand-off views of the final mcs_top, one corner and one mode per session
source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212

# With both corners loaded the fast view got the slow clock-to-output, so a session
# reads the Liberty of its own corner only.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)
set kit_corner [dict get {slow SS fast FF} $corner]
file mkdir $views
read_db $results/6_final.odb
foreach lib [concat $cell_libs($kit_corner) [list $macro_lib]] {
  read_liberty $lib
}

# write_timing_model counts a port's driving cell into each of its arcs, about 60 ps on
# clk at SS, which the next level would count again with its own clock driver. The
# constraints are therefore read with set_driving_cell only recorded, in the timer's
# namespace, where read_sdc evaluates the file, and in the global one. The recorded
# commands are added to the mode's SDC by name.
set driving_cells {}
proc ::sta::set_driving_cell {args} {
  lappend ::driving_cells $args
}
proc ::set_driving_cell {args} {
  lappend ::driving_cells $args
}
read_spef $results/6_final_$corner.spef
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# mode constraints
# Port delays are written against the reference register that the mean clock arrival
# picked at this corner, so only the slow session writes them.
if {$corner eq "slow"} {
  set sdc_file $views/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc_file
  set handle [open $sdc_file a]
  foreach command $driving_cells {
    set ports {}
    foreach port [lindex $command end] {
      lappend ports [get_full_name $port]
    }
    puts $handle "set_driving_cell [lrange $command 0 end-1] \[get_ports {$ports}\]"
  }
  close $handle
}

# timing model
# The model carries the tree's latency and none from outside the block. It also leaves
# out the SDC's derates, so its arcs hold no OCV and the next level applies its own.
if {$mode in [split $::env(VIEW_LIBERTY_MODES)]} {
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design \
    $views/${design}_${mode}_$corner.lib
}

if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
