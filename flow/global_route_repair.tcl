# Repair of mcs_top on its global route's parasitics, in a session of its own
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

  # The kit has no antenna rules and no diode cell, so antennas are only checked.
  check_placement -verbose
  check_antennas -report_file $reports/5_1_grt_antennas.txt
} else {
  read_constraints
  estimate_parasitics -global_routing
}
save_stage 5_1_grt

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
