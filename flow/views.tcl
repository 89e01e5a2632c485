# Abstract and timing views of the final mcs_top, one corner per session
source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212

# With both corners loaded the fast view got the slow clock-to-output, so a session
# reads the Liberty of its own corner only.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS fast FF} $corner]
read_db $results/6_final.odb
foreach lib [concat $cell_libs($kit_corner) [list $macro_lib]] {
  read_liberty $lib
}

# write_timing_model counts a port's driving cell into each of its arcs, about 25 ps on
# the clock, which would make hold at the next level look better than it is. The
# constraints are therefore read with set_driving_cell turned into a no-op, in the timer's
# namespace, where read_sdc evaluates the file, and in the global one.
proc ::sta::set_driving_cell {args} {}
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $results/6_final_$corner.spef

# The model carries the tree's latency and none from outside the block.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $results/${design}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
}
