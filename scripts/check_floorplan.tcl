# Floorplan and scan targets of mcs_top, checked on a placed database (openroad -no_init -exit)

# specification's targets
set target_utilization 46.0
set utilization_margin 1.0
set target_aspect 5.0
set aspect_margin 0.05
set macro_master fakeregfile_128x64
set macro_count 8
set centre_tolerance 2.0
set chain_count 16
set chain_spread 0.02
set top_signal_layer M7
set supply_layers {M8 M9}
set west_ports {clk rst_n tck trst_n tms tdi tdo test_mode scan_en}

# The reset synchronizers and the TAP keep plain flops. The TAP's rising-edge flops join
# the chains through scan muxes in front of their data inputs.
set plain_flops_for_good {u_reset_sync.* u_enqueue.g_lane_reset*.u_reset_sync.* u_tap.*}
set plain_flops_until_stitched {}

source [file join [file dirname [info script]] scan_mux.tcl]

proc give_up {message} {
  puts "check_floorplan: FAIL, $message"
  exit 1
}

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# A flow setting is a plain "set name value" line in a flow script.
proc flow_setting {file name} {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^\\s*set $name\\s+(\\S.*?)\\s*$" $text -> value] || [string index $value 0] in {\[ \$}} {
    give_up "no plain setting of $name in $file"
  }
  return [lindex $value 0]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]}]
}

# standard cells plus macros over the core, physical-only cells left out
proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A box lies in a union of boxes when each of its slices between their y edges lies in one of them.
proc inside_union {box boxes} {
  lassign $box x0 y0 x1 y1
  set cuts [list $y0 $y1]
  foreach other $boxes {
    foreach y [list [lindex $other 1] [lindex $other 3]] {
      if {$y > $y0 && $y < $y1} {
        lappend cuts $y
      }
    }
  }
  set cuts [lsort -integer -unique $cuts]
  for {set i 0} {$i < [llength $cuts] - 1} {incr i} {
    set low [lindex $cuts $i]
    set high [lindex $cuts [expr {$i + 1}]]
    set covered 0
    foreach other $boxes {
      lassign $other ox0 oy0 ox1 oy1
      if {$x0 >= $ox0 && $x1 <= $ox1 && $low >= $oy0 && $high <= $oy1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      return 0
    }
  }
  return 1
}

proc first_few {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "and [expr {[llength $names] - 3}] more"
  }
  return [join $shown ", "]
}

# pending rows: KEY, two spaces, reason
proc read_pending {file} {
  set rows [dict create]
  if {![file exists $file]} {
    return $rows
  }
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      give_up "cannot read the pending row '$line' in $file"
    }
    if {[string first : $key] < 0} {
      dict set rows $key $reason
    }
  }
  close $handle
  return $rows
}

set failed {}
set opened {}
set passed {}

proc record_check {name ok figure} {
  global pending failed opened passed
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $figure]
    if {[dict exists $pending $name]} {
      puts [format "      %-22s its pending row is no longer true and should be removed" ""]
    }
    lappend passed $name
  } elseif {[dict exists $pending $name]} {
    puts [format "OPEN  %-22s %s" $name $figure]
    puts [format "      %-22s pending: %s" "" [dict get $pending $name]]
    lappend opened $name
  } else {
    puts [format "FAIL  %-22s %s" $name $figure]
    lappend failed $name
  }
}

# inputs
set results [environment RESULTS build/mcs_top]
set input_odb [environment INPUT_ODB $results/3_2_chains.odb]
set floorplan_odb [environment FLOORPLAN_ODB $results/2_floorplan.odb]
set pending [read_pending signoff/pending]

set macro_halo [flow_setting flow/floorplan.tcl macro_halo]
set macro_x_grid [flow_setting flow/floorplan.tcl macro_x_grid]
set flow_utilization [flow_setting flow/floorplan.tcl core_utilization]
set flow_aspect [flow_setting flow/floorplan.tcl aspect_ratio]
set min_routing_layer [flow_setting flow/setup.tcl min_routing_layer]
set max_routing_layer [flow_setting flow/setup.tcl max_routing_layer]
set min_clock_layer [flow_setting flow/setup.tcl min_clock_layer]

if {![file readable $input_odb]} {
  give_up "cannot read $input_odb"
}
read_db $input_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$input_odb holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check_floorplan: $input_odb"

set placed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] ni {NONE UNPLACED}} {
    incr placed_cells
  }
}

# utilization
if {$placed_cells == 0} {
  set at_floorplan [utilization $block]
  set utilization_figure [format "%.1f%% at the floorplan" $at_floorplan]
} else {
  if {![file readable $floorplan_odb]} {
    give_up "cannot read $floorplan_odb"
  }
  set floorplan_db [odb::dbDatabase_create]
  odb::read_db $floorplan_db $floorplan_odb
  set at_floorplan [utilization [[$floorplan_db getChip] getBlock]]
  odb::dbDatabase_destroy $floorplan_db
  set utilization_figure [format "%.1f%% at the floorplan, %.1f%% after placement" \
    $at_floorplan [utilization $block]]
}
set ok [expr {abs($at_floorplan - $target_utilization) <= $utilization_margin \
  && abs(100.0 * $flow_utilization - $target_utilization) <= $utilization_margin}]
record_check floorplan_utilization $ok [format "%s (target %.0f +-%.0f, flow setting %s)" \
  $utilization_figure $target_utilization $utilization_margin $flow_utilization]

# outline
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set core_ratio [expr {double([$core dx]) / [$core dy]}]
set ok [expr {abs($die_ratio / $target_aspect - 1) <= $aspect_margin \
  && abs($flow_aspect / $target_aspect - 1) <= $aspect_margin}]
record_check floorplan_outline $ok [format "die %.3f x %.3f um (%.2f:1), core %.2f:1, flow setting %s" \
  [microns [$die dx]] [microns [$die dy]] $die_ratio $core_ratio $flow_aspect]

# macros
set macros {}
set problems {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] ne $macro_master} {
    lappend problems "[$inst getName] is a [$master getName]"
    continue
  }
  lappend macros $inst
}
if {[llength $macros] != $macro_count} {
  lappend problems "[llength $macros] $macro_master"
}

set track_y [dict create]
set track_x [dict create]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  foreach y [$grid getGridY] {
    dict set track_y $layer,$y 1
  }
  foreach x [$grid getGridX] {
    dict set track_x $layer,$x 1
  }
}

set core_x0 [$core xMin]
set core_x1 [$core xMax]

# The macros share the core west and east of the match fence, four on each side, so
# their places count from the fence's edges.
set fence_x0 {}
set fence_x1 {}
foreach region [$block getRegions] {
  if {![string match match* [$region getName]]} {
    continue
  }
  foreach box [$region getBoundaries] {
    set fence_x0 [expr {$fence_x0 eq "" ? [$box xMin] : min($fence_x0, [$box xMin])}]
    set fence_x1 [expr {$fence_x1 eq "" ? [$box xMax] : max($fence_x1, [$box xMax])}]
  }
}
if {$fence_x0 eq ""} {
  lappend problems "no match_fence region"
  set fence_x0 [expr {($core_x0 + $core_x1) / 2}]
  set fence_x1 $fence_x0
}
set die_centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set grid_dbu [expr {round($macro_x_grid * $dbu)}]
set banks {}
set macro_boxes {}
set worst_offset 0.0
foreach inst $macros {
  set name [$inst getName]
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank] || $bank >= $macro_count || $bank in $banks} {
    lappend problems "$name has no bank of its own"
    continue
  }
  lappend banks $bank
  lappend macro_boxes $box

  if {$y1 != [$core yMax]} {
    lappend problems [format "bank %d top %.3f um, core top %.3f um" $bank [microns $y1] [microns [$core yMax]]]
  }
  if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin]} {
    lappend problems "bank $bank leaves the core"
  }
  set half [expr {$macro_count / 2}]
  if {$bank < $half} {
    set side_centre [expr {$core_x0 + ($bank + 0.5) * ($fence_x0 - $core_x0) / double($half)}]
  } else {
    set side_centre [expr {$core_x1 - ($macro_count - 1 - $bank + 0.5) * ($core_x1 - $fence_x1) / double($half)}]
  }
  set offset [microns [expr {($x0 + $x1) / 2.0 - $side_centre}]]
  set worst_offset [expr {max($worst_offset, abs($offset))}]
  if {abs($offset) > $centre_tolerance} {
    lappend problems [format "bank %d %.2f um off the centre of its quarter of the side" $bank $offset]
  }
  set orientation [expr {$bank < $macro_count / 2 ? "MY" : "R0"}]
  if {[$inst getOrient] ne $orientation} {
    lappend problems "bank $bank is [$inst getOrient], not $orientation"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "bank $bank is [$inst getPlacementStatus]"
  }
  if {$x0 % $grid_dbu != 0} {
    lappend problems [format "bank %d at x %.3f um, off the %s um grid" $bank [microns $x0] $macro_x_grid]
  }

  # pins towards the die centre, and on the tracks of their layers
  set sum 0.0
  set count 0
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set sum [expr {$sum + $x}]
    incr count
    set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set on_track [dict exists $track_y [$layer getName],$y]
    } else {
      set on_track [dict exists $track_x [$layer getName],$x]
    }
    if {!$on_track} {
      incr off_track
    }
  }
  if {$count == 0 || ($sum / $count - ($x0 + $x1) / 2.0) * ($die_centre - ($x0 + $x1) / 2.0) <= 0} {
    lappend problems "bank $bank pins face away from the die centre"
  }
  if {$off_track > 0} {
    lappend problems "bank $bank has $off_track pins off their tracks"
  }
}
for {set i 0} {$i < [llength $macro_boxes]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macro_boxes]} {incr j} {
    if {[overlaps [lindex $macro_boxes $i] [lindex $macro_boxes $j]]} {
      lappend problems "banks [lindex $banks $i] and [lindex $banks $j] overlap"
    }
  }
}
if {[llength $problems] == 0} {
  set figure [format "%d %s flush north, at most %.2f um from the centres of their quarters of each side, MY west and R0 east, FIRM or LOCKED, on the grid" \
    [llength $macros] $macro_master $worst_offset]
} else {
  set figure "[llength $problems] problems: [first_few $problems]"
}
record_check floorplan_macros [expr {[llength $problems] == 0}] $figure

# keep-outs
set halo_dbu [expr {round($macro_halo * $dbu)}]
set halo_boxes {}
set halo_bottom [$core yMax]
foreach box $macro_boxes {
  lassign $box x0 y0 x1 y1
  lappend halo_boxes [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] \
    [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
  set halo_bottom [expr {min($halo_bottom, $y0 - $halo_dbu)}]
}

set row_heights [dict create]
set rows_in_halo 0
foreach row [$block getRows] {
  set box [box_of [$row getBBox]]
  dict set row_heights [lindex $box 1] 1
  foreach halo $halo_boxes {
    if {[overlaps $box $halo]} {
      incr rows_in_halo
      break
    }
  }
}

# The match unit's regions: every region whose group holds match unit cells
set fence_groups {}
set fence_regions {}
set fence_boxes {}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      if {[string match u_match.* [$inst getName]]} {
        lappend fence_groups [$group getId]
        lappend fence_regions $region
        foreach box [$region getBoundaries] {
          lappend fence_boxes [box_of $box]
        }
        break
      }
    }
  }
}
set fence [expr {[llength $fence_groups] > 0 ? "found" : "NULL"}]

set match_cells 0
set not_members {}
set strangers {}
set fence_buffers 0
set on_rows 0
set in_halo {}
set match_outside {}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set member [expr {[$inst getGroup] ne "NULL" && [[$inst getGroup] getId] in $fence_groups}]
  if {[string match u_match.* $name]} {
    incr match_cells
    if {!$member} {
      lappend not_members $name
    }
  } elseif {$member && [regexp {^(u_\w+\.|g_\w+\\?\[)} $name]} {
    lappend strangers $name
  } elseif {$member} {
    incr fence_buffers
  }

  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [box_of [$inst getBBox]]
  if {[dict exists $row_heights [lindex $box 1]]} {
    incr on_rows
  }
  if {[lindex $box 3] > $halo_bottom} {
    foreach halo $halo_boxes {
      if {[overlaps $box $halo]} {
        lappend in_halo $name
        break
      }
    }
  }
  if {$member} {
    if {![inside_union $box $fence_boxes]} {
      lappend match_outside $name
    }
  } elseif {![physical_only $master]} {
    foreach fence_box $fence_boxes {
      if {[overlaps $box $fence_box]} {
        lappend intruders $name
        break
      }
    }
  }
}

# Global placement leaves cells off the rows, where only the rows cut back by the halo
# and the fence group can be judged. Cell positions count once legalization has put
# nearly every cell on a row.
set legal [expr {$placed_cells > 0 && $on_rows >= 0.99 * $placed_cells}]
if {$legal} {
  set stage "legalized"
} elseif {$placed_cells == 0} {
  set stage "no cell placed yet"
} else {
  set stage "cells not legalized yet"
}

set problems {}
if {$rows_in_halo > 0} {
  lappend problems "$rows_in_halo rows enter macro halos"
}
if {$legal && [llength $in_halo] > 0} {
  lappend problems "[llength $in_halo] cells in macro halos ([first_few $in_halo])"
}
if {[llength $problems] > 0} {
  set figure [join $problems "; "]
} elseif {$legal} {
  set figure "no row and no cell in the $macro_halo um macro halos"
} elseif {$placed_cells == 0} {
  set figure "no row in the $macro_halo um macro halos, $stage"
} else {
  set figure "no row in the $macro_halo um macro halos, $stage ([llength $in_halo] cells over them)"
}
record_check floorplan_halos [expr {[llength $problems] == 0}] $figure

set problems {}
if {$fence eq "NULL"} {
  lappend problems "no region holds the u_match cells"
} else {
  foreach region $fence_regions {
    if {[$region getRegionType] ne "EXCLUSIVE"} {
      lappend problems "[$region getName] is [$region getRegionType]"
    }
  }
}
if {$match_cells == 0} {
  lappend problems "no u_match cells"
}
if {[llength $not_members] > 0} {
  lappend problems "[llength $not_members] u_match cells not in the fence group ([first_few $not_members])"
}
if {[llength $strangers] > 0} {
  lappend problems "[llength $strangers] cells of other units in the fence group ([first_few $strangers])"
}
if {$legal && [llength $match_outside] > 0} {
  lappend problems "[llength $match_outside] fence cells outside the fence ([first_few $match_outside])"
}
if {$legal && [llength $intruders] > 0} {
  lappend problems "[llength $intruders] other cells in the fence ([first_few $intruders])"
}
if {[llength $problems] > 0} {
  set figure [join $problems "; "]
} else {
  set names {}
  foreach region $fence_regions {
    lappend names [$region getName]
  }
  set figure [format "EXCLUSIVE %s hold the %d u_match cells and %d repair buffers, %s" \
    [join $names ", "] $match_cells $fence_buffers $stage]
  if {!$legal && $placed_cells > 0} {
    append figure [format " (%d fence cells outside it, %d other cells in it)" \
      [llength $match_outside] [llength $intruders]]
  }
}
record_check floorplan_fence [expr {[llength $problems] == 0}] $figure

# pin sides
set die_x0 [$die xMin]
set die_x1 [$die xMax]
set middle_x0 [expr {$die_x0 + [$die dx] / 4.0}]
set middle_x1 [expr {$die_x1 - [$die dx] / 4.0}]
set problems {}
set sides [dict create north 0 south 0 west 0 east 0]
set output_x [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match enq_* $name]} {
    set edge north
  } elseif {[string match xbar_* $name] || [string match rel_* $name]} {
    set edge south
  } elseif {$name in $west_ports || [string match scan_in* $name] || [string match scan_out* $name]} {
    set edge west
  } else {
    lappend problems "$name has no planned edge"
    continue
  }

  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "$name is not placed"
    continue
  }
  foreach bpin $pins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
      lappend problems "$name is not placed"
      continue
    }
    set box [$bpin getBBox]
    if {[$box yMax] == [$die yMax]} {
      set side north
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
    } elseif {[$box xMin] == $die_x0} {
      set side west
    } elseif {[$box xMax] == $die_x1} {
      set side east
    } else {
      set side inside
    }
    if {$side ne "inside"} {
      dict incr sides $side
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$side ne $edge} {
      lappend problems "$name on the $side side"
    } elseif {$edge ne "west" && ($x < $middle_x0 || $x > $middle_x1)} {
      lappend problems [format "%s at %.1f um, outside the middle half" $name [microns $x]]
    }
    if {[regexp {^xbar_sel\[(\d+)\]$} $name -> bit]} {
      dict lappend output_x [expr {$bit / 6}] $x
    }
  }
}

# output order, either way along the edge
set rising 0
set falling 0
for {set output 0} {$output < 31} {incr output} {
  if {![dict exists $output_x $output] || ![dict exists $output_x [expr {$output + 1}]]} {
    continue
  }
  set here [lsort -real [dict get $output_x $output]]
  set next [lsort -real [dict get $output_x [expr {$output + 1}]]]
  if {[lindex $here end] < [lindex $next 0]} {
    incr rising
  } elseif {[lindex $here 0] > [lindex $next end]} {
    incr falling
  }
}
if {[dict size $output_x] != 32 || ($rising != 31 && $falling != 31)} {
  lappend problems "xbar_sel not in output order ([dict size $output_x] outputs, $rising steps east, $falling west)"
}
if {[llength $problems] == 0} {
  set figure [format "north %d, south %d, west %d, east %d pins, xbar_sel in output order" \
    [dict get $sides north] [dict get $sides south] [dict get $sides west] [dict get $sides east]]
} else {
  set figure "[llength $problems] problems: [first_few $problems]"
}
record_check floorplan_pins [expr {[llength $problems] == 0}] $figure

# routing layers
set problems {}
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach setting [list $min_routing_layer $max_routing_layer $min_clock_layer] {
  set layer [$tech findLayer $setting]
  if {$layer eq "NULL"} {
    lappend problems "flow layer $setting is unknown"
  }
}
if {[llength $problems] == 0} {
  set min_level [[$tech findLayer $min_routing_layer] getRoutingLevel]
  set max_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
  set clock_level [[$tech findLayer $min_clock_layer] getRoutingLevel]
  if {$min_level > 2 || $max_level != $top_level || $clock_level < $min_level || $clock_level > $max_level} {
    lappend problems "flow layers $min_routing_layer-$max_routing_layer, clock from $min_clock_layer"
  }
}

set high_shapes {}
set routed_nets 0
set decoder [odb::dbWireDecoder]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        lappend high_shapes "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
set supply [dict create]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          dict set supply [$net getName],[[$sbox getTechLayer] getName] 1
        }
      }
    }
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_shapes "special wire of [$net getName]"
      }
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      lappend high_shapes "route guide of [$net getName]"
      break
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_ITERM $odb::dbWireDecoder_BTERM $odb::dbWireDecoder_RULE]} {
      continue
    }
    set level [[$decoder getLayer] getRoutingLevel]
    if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      set level [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      set level [[[$decoder getVia] getTopLayer] getRoutingLevel]
    }
    if {$level > $top_level} {
      lappend high_shapes "wire of [$net getName]"
      break
    }
  }
}
if {[llength $high_shapes] > 0} {
  lappend problems "[llength $high_shapes] signal shapes above $top_signal_layer ([first_few $high_shapes])"
}
foreach net_name {VDD VSS} {
  foreach layer $supply_layers {
    if {![dict exists $supply $net_name,$layer]} {
      lappend problems "no $net_name strap on $layer"
    }
  }
}
if {[llength $problems] == 0} {
  set figure "signals $min_routing_layer-$max_routing_layer (clock from $min_clock_layer), none above $top_signal_layer in pins, guides and $routed_nets routed nets, VDD and VSS straps on [join $supply_layers " and "]"
} else {
  set figure [join $problems "; "]
}
record_check floorplan_layers [expr {[llength $problems] == 0}] $figure

# scan chains, traced back from each scan output
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list cell $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  return {none {}}
}

set chained [dict create]
set chain_lengths {}
set heads {}
set breaks {}
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set end ""
  set steps 0
  while {$end eq ""} {
    if {$net eq "NULL" || [incr steps] > 100000} {
      set end "an open net"
      break
    }
    lassign [driver_of $net] kind driver
    if {$kind eq "none"} {
      set end "an undriven net"
    } elseif {$kind eq "port"} {
      set end [$driver getName]
    } else {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        if {[dict exists $chained [$inst getName]]} {
          set end "a loop at [$inst getName]"
          break
        }
        dict set chained [$inst getName] 1
        incr length
        set next SI
      } elseif {[regexp {^DFFASRHQN} $master] && [string match u_tap.* [$inst getName]]} {
        if {[dict exists $chained [$inst getName]]} {
          set end "a loop at [$inst getName]"
          break
        }
        dict set chained [$inst getName] 1
        incr length
        set next D
      } elseif {[string match u_tap.scan_mux_* [$inst getName]]} {
        set next [scan_mux_data_pin $inst]
        if {$next eq ""} {
          set end "[$inst getName] without one data pin apart from the scan select"
          break
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set next A
      } elseif {[regexp {^(DLL|DHL)} $master]} {
        set next D
      } else {
        set end "$master [$inst getName]"
        break
      }
      set net [[$inst findITerm $next] getNet]
    }
  }
  if {[string match scan_in* $end] && $end ni $heads} {
    lappend heads $end
    lappend chain_lengths $length
  } else {
    lappend breaks "[$bterm getName] from $end"
  }
}

set scan_flops 0
set off_chain 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      incr off_chain
    }
  }
}
set stitched [llength $chain_lengths]
set ok [expr {$stitched == $chain_count && [llength $breaks] == 0 && $off_chain == 0}]
if {$stitched > 0} {
  set shortest [tcl::mathfunc::min {*}$chain_lengths]
  set longest [tcl::mathfunc::max {*}$chain_lengths]
  set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
  set ok [expr {$ok && $spread <= $chain_spread}]
  set figure [format "%d of %d chains from scan_in to scan_out, %d to %d flops (%.1f%%, limit %.0f%%), %d scan flops off the chains" \
    $stitched $chain_count $shortest $longest [expr {100 * $spread}] [expr {100 * $chain_spread}] $off_chain]
} else {
  set figure "0 of $chain_count chains from scan_in to scan_out, $off_chain of $scan_flops scan flops off the chains"
}
if {[llength $breaks] > 0} {
  append figure ", [llength $breaks] outputs fed by other cells ([first_few $breaks])"
}

# scan flops
set allowed $plain_flops_for_good
if {$stitched == 0} {
  lappend allowed {*}$plain_flops_until_stitched
}
set plain_allowed 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} $master] || [string match SDFH* $master]} {
    continue
  }
  set exempt 0
  foreach pattern $allowed {
    if {[string match $pattern [$inst getName]]} {
      set exempt 1
    }
  }
  if {$exempt} {
    incr plain_allowed
  } else {
    lappend plain_flops "[$inst getName] ($master)"
  }
}
set flops_figure "$scan_flops scan flops, $plain_allowed plain flops in [join $allowed " "]"
if {[llength $plain_flops] > 0} {
  append flops_figure ", [llength $plain_flops] other plain flops: [first_few $plain_flops]"
}
record_check floorplan_scan_flops [expr {[llength $plain_flops] == 0 && $scan_flops > 0}] $flops_figure
record_check floorplan_chains $ok $figure

# verdict
if {[llength $failed] > 0} {
  puts "check_floorplan: FAIL ([llength $passed] passed, [llength $opened] open, [llength $failed] failed: [join $failed " "])"
  exit 1
}
puts "check_floorplan: PASS ([llength $passed] passed, [llength $opened] open)"
