# Floorplan of mcs_top
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/2_1_scan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set core_utilization 0.46
set aspect_ratio 5.0
set core_margin 2.16
set site asap7sc7p5t
set site_width 0.054
set macro_halo 2.16

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc snap {value grid} {
  return [expr {round(round($value / $grid) * $grid * 1000) / 1000.0}]
}

# outline
# The core holds the scan netlist and the macros at the starting utilization, in a 5:1
# rectangle. Its height is a whole number of 2.16 um steps (eight rows), so that a macro
# flush with the north edge has its pins on M4 tracks.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
    set macro_width [microns [$master getWidth]]
    set macro_height [microns [$master getHeight]]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "expected 8 $macro_master macros, found [llength $macros]"
}

# The outline was sized at RTL freeze (commit fde062e), from that netlist's area at the
# starting utilization, as the 5:1 rectangle whose height is a whole number of 2.16 um
# steps (eight rows), so that a macro flush with the north edge has its pins on M4
# tracks. It stays fixed for later RTL. The enqueue write stage took the reopened RTL to
# 47.1%, which the floorplan check reports against its bar of 46 +-1; the flow itself
# stops only beyond two points.
set core_width 428.544
set macro_x_grid 0.432
set core_height 82.08
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) > 0.02} {
  error [format "the netlist fills %.1f%% of the fixed core, against %.0f%%" \
    [expr {100 * $utilization}] [expr {100 * $core_utilization}]]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_x1 $die_y1 $core_width $core_height]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# match unit fence
# The match unit's pairwise request overlap joins every input's request to every other's.
# Only the full core height has the east-west tracks for the nets that cross it, so the
# fence spans the centre from a band for the enqueue registers along the north edge to a
# band for the output registers along the south edge, and the macros move out of the
# centre to make room. The fence is wide enough for the unit's synthesized cells to fill
# 40% of it, which leaves room for the buffers that placement adds and keeps the unit at
# the placer's target density.
#
# Inside the fence the unit's output slices 0 and 1 sit west of its accept logic and
# slices 2 and 3 east of it, each in a region of its own sized by its cells, in the order
# in which the slices pass their overlap terms towards the centre.
set part_names {slice_0 slice_1 core slice_2 slice_3}
foreach part $part_names {
  set part_area($part) 0.0
  set part_cells($part) {}
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_match.* $name]} {
    continue
  }
  if {[regexp {^u_match\.g_slice\\?\[(\d)\\?\]\.} $name -> slice]} {
    set part slice_$slice
  } else {
    set part core
  }
  lappend part_cells($part) $inst
  set master [$inst getMaster]
  set part_area($part) [expr {$part_area($part) + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set match_area 0.0
foreach part $part_names {
  if {[llength $part_cells($part)] == 0} {
    error "no match unit cells for $part"
  }
  set match_area [expr {$match_area + $part_area($part)}]
}

set match_fill 0.40
set edge_band 6.48
set middle [expr {$core_x0 + $core_width / 2}]
set fence_y0 [expr {$core_y0 + $edge_band}]
set fence_y1 [expr {$core_y1 - $edge_band}]
set fence_width [expr {$match_area / $match_fill / ($fence_y1 - $fence_y0)}]
set fence_x0 [snap [expr {$middle - $fence_width / 2}] $site_width]
set fence_x1 [snap [expr {$middle + $fence_width / 2}] $site_width]

set fence_area [expr {($fence_x1 - $fence_x0) * ($fence_y1 - $fence_y0)}]
set x0 $fence_x0
set used 0.0
foreach part $part_names {
  set used [expr {$used + $part_area($part)}]
  set x1 [snap [expr {$fence_x0 + ($fence_x1 - $fence_x0) * $used / $match_area}] $site_width]
  set region [odb::dbRegion_create $block match_$part]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($fence_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($fence_y1 * $dbu)}]
  set group [odb::dbGroup_create $region match_$part]
  foreach inst $part_cells($part) {
    $group addInst $inst
  }
  set part_x0($part) $x0
  set part_x1($part) $x1
  set x0 $x1
}
puts [format "match fence %.1f um2 for %.1f um2 of cells (%.1f%%)" $fence_area $match_area \
  [expr {100 * $match_area / $fence_area}]]

# macros
# Macro b serves bank b. The four west macros sit at the centres of the quarters of the
# core west of the fence, and the four east ones likewise east of it, flush with the
# north edge, with x on a common multiple of the site width and the M5 pitch. Its pins
# are on its left edge in R0, so the west four are mirrored to face the centre of the die.
set macro_y [expr {$core_y1 - $macro_height}]
set side_width [expr {$fence_x0 - $core_x0}]
foreach inst $macros {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "cannot tell the bank of macro [$inst getName]"
  }
  if {$bank < 4} {
    set centre [expr {$core_x0 + ($bank + 0.5) * $side_width / 4}]
  } else {
    set centre [expr {$core_x1 - (7 - $bank + 0.5) * $side_width / 4}]
  }
  set x [snap [expr {$centre - $macro_width / 2}] $macro_x_grid]
  set orientation [expr {$bank < 4 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set macro_of_bank($bank) $inst
}

# pin side check
set die_centre [expr {$die_x1 / 2}]
foreach inst $macros {
  set box [$inst getBBox]
  set macro_centre [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set sum [expr {$sum + [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]}]
    incr count
  }
  set pin_x [expr {$sum / $count}]
  if {($pin_x - $macro_centre) * ($die_centre - $macro_centre) <= 0} {
    error "the pins of [$inst getName] face away from the centre of the die"
  }
}

# pins
set pin_depth 0.096
set track_offset 0.012
set track_pitch 0.048

proc bits {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      regexp {\[(\d+)\]$} [$bterm getName] -> index
      if {![info exists index]} {
        set index 0
      }
      lappend found [list $index [$bterm getName]]
      unset index
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

# Pins go on the tracks of free stretches of an edge, spread evenly, in the order given.
proc place_edge {names edge layer stretches} {
  global track_offset track_pitch pin_depth die_x1 die_y1
  set length 0.0
  foreach stretch $stretches {
    set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
  }
  set tracks [expr {int($length / $track_pitch / [llength $names])}]
  if {$tracks < 2} {
    error "$edge edge: [llength $names] pins do not fit in [format %.1f $length] um"
  }
  set pitch [expr {$tracks * $track_pitch}]
  set index 0
  foreach stretch $stretches {
    lassign $stretch start end
    set position [expr {$track_offset + ceil(($start - $track_offset) / $track_pitch) * $track_pitch}]
    while {$position <= $end && $index < [llength $names]} {
      set name [lindex $names $index]
      switch $edge {
        north { place_pin -pin_name $name -layer $layer -location [list $position $die_y1] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary }
        south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size [list 0.024 $pin_depth] -force_to_die_boundary }
        west { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list $pin_depth 0.024] -force_to_die_boundary }
      }
      set position [expr {$position + $pitch}]
      incr index
    }
  }
  if {$index < [llength $names]} {
    error "$edge edge: only $index of [llength $names] pins placed"
  }
}

# north: the enqueue lanes one after the other, on the middle half between the macros
set north {}
foreach lane {0 1 2 3} {
  lappend north enq_valid\[$lane\] enq_ready\[$lane\]
  if {$lane == 0} {
    lappend north enq_type
  }
  foreach name [bits enq_input*] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit / 5 == $lane} {
      lappend north $name
    }
  }
  foreach name [bits enq_desc*] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit / 64 == $lane} {
      lappend north $name
    }
  }
  foreach name [bits enq_full*] {
    regexp {\[(\d+)\]} $name -> bit
    if {$bit / 8 == $lane} {
      lappend north $name
    }
  }
}

set quarter [expr {$core_width / 4}]
set stretches {}
set start [expr {$core_x0 + $quarter}]
set end [expr {$core_x1 - $quarter}]
foreach bank {0 1 2 3 4 5 6 7} {
  set box $macro_of_bank($bank)
  set box [$box getBBox]
  set x0 [expr {[microns [$box xMin]] - $macro_halo}]
  set x1 [expr {[microns [$box xMax]] + $macro_halo}]
  if {$x1 <= $start || $x0 >= $end} {
    continue
  }
  if {$x0 > $start} {
    lappend stretches [list $start $x0]
  }
  set start $x1
}
lappend stretches [list $start $end]
place_edge $north north M5 $stretches

# south: crossbar selects in output order, then the release stream lane by lane
set south [concat xbar_valid [bits xbar_sel*]]
foreach lane {0 1 2 3} {
  lappend south rel_valid\[$lane\]
  if {$lane == 0} {
    lappend south rel_type
  }
  foreach {field width} {rel_input 5 rel_ptr 16 rel_fanout 32 rel_seq 8} {
    foreach name [bits $field*] {
      regexp {\[(\d+)\]} $name -> bit
      if {$bit / $width == $lane} {
        lappend south $name
      }
    }
  }
}
place_edge $south south M5 [list [list [expr {$core_x0 + $quarter}] [expr {$core_x1 - $quarter}]]]

# west: scan inputs, clocks, resets and TAP, scan outputs, around the middle of the edge
set west [concat [bits scan_in*] test_mode scan_en rst_n clk tck trst_n tms tdi tdo [bits scan_out*]]
set span [expr {[llength $west] * 1.0}]
set west_start [expr {$die_y1 / 2 - $span / 2}]
place_edge $west west M4 [list [list $west_start [expr {$west_start + $span}]]]

foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {PLACED FIRM FIXED LOCKED COVER}} {
      error "pin [$bterm getName] has no edge"
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pin [$bterm getName] has no edge"
  }
}

# taps
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform/openRoad/tapcell.tcl

# power grid
source [file join [file dirname [info script]] pdn.tcl]

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

set handle [open $reports/floorplan.txt w]
puts $handle [format "die           %.3f x %.3f um" $die_x1 $die_y1]
puts $handle [format "core          %.3f x %.3f um (%.2f:1)" $core_width $core_height [expr {$core_width / $core_height}]]
puts $handle [format "cells         %.1f um2" $cell_area]
puts $handle [format "macros        %.1f um2" $macro_area]
puts $handle [format "utilization   %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $handle [format "match fence   %.1f um wide, %.1f um2, %.1f%% filled" \
  [expr {$fence_x1 - $fence_x0}] $fence_area [expr {100 * $match_area / $fence_area}]]
foreach part $part_names {
  puts $handle [format "  %-10s  x %.3f to %.3f um, %.1f um2 of cells" $part $part_x0($part) \
    $part_x1($part) $part_area($part)]
}
foreach bank [lsort -integer [array names macro_of_bank]] {
  set inst $macro_of_bank($bank)
  set box [$inst getBBox]
  puts $handle [format "macro %d       %s at %.3f %.3f %s" $bank [$inst getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}
close $handle

save_stage 2_floorplan

# pin order
source [file join [file dirname [info script]] pin_order.tcl]
