# Global route of mcs_top, with the congestion where the long nets pass the macros
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT_ODB)

set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
source $platform/fastroute.tcl

# The platform holds back a quarter of every layer. Run 5's detailed route left 10,196 of
# its 18,750 markers on M2, the cells' pin-access layer, which the global route had filled
# to 65%. M2 keeps 45% back. M4 and M6, which carry few pins, keep 8%: with 15% run 7 left
# 171 overflow, nearly all horizontal at the macro 3 column and in the match core, and on
# the same tree database 8% left none, at 55% and 56% demand. M5 and M7 keep 15%.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.08
set_global_routing_layer_adjustment M6 0.08
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15

# The tree builder gives its nets double spacing. With them the router dropped the rule one
# clock net at a time and began another 15 congestion iterations after each, for over an
# hour, so the clock nets are routed at the normal rule.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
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

# Routing the most critical tenth of the nets first on the upper layers
# (-critical_nets_percentage 10 -resistance_aware) took run 9's first route from -354.8 to
# -281.1 ps, but with it run 10's setup repair made no move in 70 minutes, each parasitics
# update stuck in the incremental maze route, so it is left out until that is understood.
global_route -congestion_report_file $reports/5_1_grt_congestion.rpt -congestion_iterations 15 \
  -allow_congestion -verbose

# repair on global-route parasitics
if {$tree_built} {
  estimate_parasitics -global_routing

  # Setup and hold repair on the global route's parasitics, with an incremental route
  # of the nets that it changes. Run 8 lost 380 ps from the tree stage to the global
  # route (-38 to -420 ps outside the TAP), on weak cells driving long nets that no repair
  # had seen since the tree stage, and went to detailed routing with it. Slew and
  # capacitance come first: on run 10's route, repair_design buffered 500 nets in under
  # six minutes with the incremental route and took the worst path from -337.8 to
  # -201.1 ps and TNS from -128.7 to -30.2 ns, where run 5's design had made no progress.
  report_worst_slack -max -digits 1
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -repair_tns 50 -max_iterations 600 -verbose
  repair_timing -hold -hold_margin 10 -verbose
  join_fence
  detailed_placement -max_displacement {1300 100}
  global_route -end_incremental -congestion_report_file $reports/5_1_grt_incremental_congestion.rpt \
    -allow_congestion
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1

  # The kit has no antenna rules and no diode cell, so antennas are only checked.
  check_placement -verbose
  check_antennas -report_file $reports/5_1_grt_antennas.txt
}
save_stage 5_1_grt

if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set stage 5_1_grt
source [file join [file dirname [info script]] reports.tcl]

# east-west demand at the macro columns
# At the centre line of macros 2 to 5 we count the nets whose route guides cross it on
# each horizontal layer, in the macro band and in the band below, against the tracks
# there. Over a macro only M6 is open, as M2 and M4 are inside its obstruction.
set tech [ord::get_db_tech]
set demand [dict create]
set layers {M2 M4 M6}
set macro_y0 {}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[([2-5])\\?\]} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    lappend columns [list $bank [expr {([$box xMin] + [$box xMax]) / 2}]]
    set macro_y0 [$box yMin]
  }
}
set columns [lsort -integer -index 0 $columns]
set bands [list [list below [$core yMin] $macro_y0] [list macros $macro_y0 [$core yMax]]]

foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set box [$guide getBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach column $columns {
      lassign $column bank x
      if {[$box xMin] >= $x || [$box xMax] <= $x} {
        continue
      }
      foreach band $bands {
        lassign $band band_name y0 y1
        set key $bank/$band_name/$layer
        if {$y >= $y0 && $y < $y1 && $key ni $seen} {
          lappend seen $key
          dict incr demand $key
        }
      }
    }
  }
}

set handle [open $reports/5_1_grt_columns.txt w]
puts $handle [format "%-8s %-7s %-6s %8s %8s %6s" macro band layer nets tracks use]
foreach column $columns {
  set bank [lindex $column 0]
  foreach band $bands {
    lassign $band band_name y0 y1
    foreach layer $layers {
      set grid [$block findTrackGrid [$tech findLayer $layer]]
      set tracks 0
      foreach y [$grid getGridY] {
        if {$y >= $y0 && $y < $y1} {
          incr tracks
        }
      }
      set nets 0
      if {[dict exists $demand $bank/$band_name/$layer]} {
        set nets [dict get $demand $bank/$band_name/$layer]
      }
      puts $handle [format "%-8s %-7s %-6s %8d %8d %5.0f%%" $bank $band_name $layer $nets $tracks \
        [expr {100.0 * $nets / max($tracks, 1)}]]
    }
  }
}
close $handle
puts [exec cat $reports/5_1_grt_columns.txt]
