# Final global route of the repaired mcs_top, from scratch, as the detailed route's guides
#
# The incremental routes of the repair stage assign layers again to every net, not only to
# the changed ones, and without the critical-net ordering. On run 10 they moved about half
# of the M5 guides and two thirds of the M7 guides down to M2 and M3 (guide lengths on M5
# 170,885 to 91,131 um, M7 43,248 to 13,175 um, M2 547,163 to 601,836 um), and the
# detailed route's first pass on those guides left 106,491 markers against run 9's 69,155,
# 27,273 of them end-of-line keep-outs on M2. The repaired netlist is therefore routed
# again as a whole with the route stage's options.
source [file join [file dirname [info script]] setup.tcl]
load_stage $::env(INPUT_ODB)
source [file join [file dirname [info script]] grt_layers.tcl]

set block [ord::get_db_block]
set tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    set tree_built 0
  }
}
if {$tree_built} {
  # port budgets from the registers' mean clock arrival, before the route orders its nets
  # by slack (see the route stage)
  set ::clock_tree_built 1
  sta::network_changed
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use
}

global_route -congestion_report_file $reports/5_1_grt_final_congestion.rpt -congestion_iterations 15 \
  -allow_congestion -verbose -critical_nets_percentage 10 -resistance_aware
save_stage 5_1_grt

# guide length by layer, the measure of the layer assignment
set guide_length [dict create]
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr guide_length [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
set handle [open $reports/5_1_grt_guides.txt w]
puts $handle [format "%-6s %12s" layer "guides (um)"]
foreach layer [lsort [dict keys $guide_length]] {
  puts $handle [format "%-6s %12.0f" $layer [expr {[dict get $guide_length $layer] / double([$block getDbUnitsPerMicron])}]]
}
close $handle
puts [exec cat $reports/5_1_grt_guides.txt]

estimate_parasitics -global_routing
# The kit has no antenna rules and no diode cell, so antennas are only checked.
check_antennas -report_file $reports/5_1_grt_antennas.txt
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
