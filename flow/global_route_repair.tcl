# Repair of mcs_top on its global route's parasitics, in a session of its own
#
# The final route of the repaired netlist is the next stage (global_route_final.tcl).
#
# Run 10 did the first route and this repair in one session. There the setup repair made
# no move in 70 minutes, and the slew repair sat over 20 minutes in its first iteration,
# both inside the incremental router's maze route. The same slew repair on the saved route
# in a fresh session buffered 500 nets and rerouted them in under six minutes, so the
# route is saved by the route stage and repaired here.
source [file join [file dirname [info script]] setup.tcl]
read_db $::env(INPUT_ODB)
source $platform/setRC.tcl
source [file join [file dirname [info script]] grt_layers.tcl]

set block [ord::get_db_block]
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 0
  }
}

if {$tree_built} {
  # port budgets from the registers' mean clock arrival, as in the route stage
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1

  # Slew and capacitance come first: on run 10's route, repair_design buffered 500 nets
  # and took the worst path from -337.8 to -201.1 ps and TNS from -128.7 to -30.2 ns.
  # Setup repair follows on the rerouted nets, then hold at both corners. Run 8 lost 380 ps
  # from the tree stage to the global route, on weak cells driving long nets that no repair
  # had seen since the tree stage, and went to detailed routing with it.
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  join_fence
  detailed_placement -max_displacement {1300 100}
  global_route -end_incremental -allow_congestion
  save_stage 5_1_grt_design
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1

  # Setup repair keeps the buffers: in a trial on run 10's route, each buffer that it
  # removed let a long net be rerouted and cost 40 to 80 ps at once, and after 785 moves
  # the incremental router stopped on a corrupt edge usage (GRT-0228, usage 65535).
  # The slew repair's result is saved above, so a stop here loses only this step.
  global_route -start_incremental
  repair_timing -setup -skip_buffer_removal -repair_tns 50 -max_iterations 300 -verbose
  repair_timing -hold -hold_margin 10 -verbose
  join_fence
  detailed_placement -max_displacement {1300 100}
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_incremental_congestion.rpt \
    -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1

  check_placement -verbose
} else {
  read_constraints
  estimate_parasitics -global_routing
}
save_stage 5_1_grt_repair

set stage 5_1_grt_repair
source [file join [file dirname [info script]] reports.tcl]
