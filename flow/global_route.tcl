# Global route of mcs_top, with the congestion where the long nets pass the macros
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT_ODB)

source [file join [file dirname [info script]] grt_layers.tcl]

# The tree builder gives its nets double spacing. With them the router dropped the rule one
# clock net at a time and began another 15 congestion iterations after each, for over an
# hour, so the clock nets are routed at the normal rule. The trunk's dozen nets
# (clock_trunk.tcl) keep their rule of double width and spacing: with it, the global route
# of the first trunk trial took 22 minutes and left 4 overflow.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [[$net getNonDefaultRule] getName] ne "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rules taken off: $cleared nets"

# tree or placement
# Only a database with its clock tree is repaired. A placed database, whose clk port still
# drives registers, is routed for its congestion alone.
set block [ord::get_db_block]
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 0
  }
}
if {$tree_built} {
  # load_stage reads the SDC as before the tree, so it is read again for port budgets
  # from the registers' mean clock arrival, before the route orders its nets by slack.
  # The timer's graph is dropped first, because a second set_load on the supply ports
  # crashes it.
  set ::clock_tree_built 1
  sta::network_changed
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
}

# The most critical tenth of the nets is routed first on the upper layers. On run 9's tree
# database that took the first route from -354.8 to -281.1 ps. The setup repair that stalled
# behind it in run 10 stalled without these options too (see the repair stage).
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -congestion_iterations 15 \
  -allow_congestion -verbose -critical_nets_percentage 10 -resistance_aware
save_stage 5_1_grt_route

if {$tree_built} {
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_tns -digits 1
} else {
  # A placed database is routed for its congestion alone and reported as the stage.
  estimate_parasitics -global_routing
  set stage 5_1_grt
  source [file join [file dirname [info script]] reports.tcl]
}
