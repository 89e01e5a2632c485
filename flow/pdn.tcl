# Power grid of mcs_top, sourced by the floorplan once macros and taps are in place

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The bumps feed M9 at a 50 um pitch per rail, VDD and VSS interleaved, so every 25 um
# along the length carries one M9 strap of each rail, 12.5 um apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

set m6_pitch 5.4
set m6_offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset

set m7_pitch 25.0
set m7_offset 6.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset

# extra M7 over the middle half
# M6 is thinned out over the middle half (below), so the cells' current runs along the
# remaining M6 straps to the next M7 pair. A second pair halfway between the others halves
# that run. M7 is already at the widest entry of its width table and carries few signals.
set m7_middle [expr {$m7_offset + $m7_pitch / 2}]
set first [expr {int(ceil(($core_width / 4 - $m7_middle) / $m7_pitch))}]
set last [expr {int(floor((3 * $core_width / 4 - $m7_middle) / $m7_pitch))}]
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch \
  -offset [expr {$m7_middle + $first * $m7_pitch}] -number_of_straps [expr {$last - $first + 1}]

# M8 has no signals, so its straps are packed to the wide-metal spacing.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 10.9 -pitch 25.0 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the stacked power vias within the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# The macro's supply pins are horizontal M4 bars across its width. M5 straps cross them
# and reach the core grid's M6.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]

# A macro draws about 2.6 mW on 8.4 um of width, ten times the power density of the
# cells, and in the middle half only two M6 straps of each rail cross it. Each M5 to M6
# crossing there has one via, so the M5 straps go at 1.08 um to double those vias, all
# within the ends of the pin bars. Two M7 pairs over the macro then take the current up
# to M8 straight from those M6 straps, instead of along M6 to the core's M7.
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.33
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.096 -pitch 4.18 -offset 1.77 \
  -number_of_straps 2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# sparse M6 over the middle half
# Over the middle half only every fourth M6 strap pair stays, because the long east-west
# nets have M6 as their only horizontal layer beside the macros. The others are cut back
# to the outer columns, with their vias. The third pair of each four stays, so that two
# pairs cross the macro row and the top cell rows beside the macros are 6 um from one
# (16.5 um with the first pair of each four).
set sparse_every 4
set sparse_keep 2
set sparse_x0 [expr {round(($core_x0 + $core_width / 4) * $dbu)}]
set sparse_x1 [expr {round(($core_x1 - $core_width / 4) * $dbu)}]
set m6 [[ord::get_db_tech] findLayer M6]

proc touches_m6 {sbox} {
  global m6
  if {[$sbox isVia]} {
    set via [$sbox getBlockVia]
    if {$via eq "NULL"} {
      set via [$sbox getTechVia]
    }
    return [expr {[$via getBottomLayer] eq $m6 || [$via getTopLayer] eq $m6}]
  }
  return [expr {[$sbox getTechLayer] eq $m6}]
}

set removed 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    set cut_straps {}
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $m6} {
        continue
      }
      set centre [microns [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      set strap [expr {int(floor(($centre - $core_y0 - $m6_offset + 0.5) / $m6_pitch))}]
      if {$strap % $sparse_every == $sparse_keep || [$sbox xMax] <= $sparse_x0 || [$sbox xMin] >= $sparse_x1} {
        continue
      }
      lappend cut_straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      set shape [$sbox getWireShapeType]
      if {[$sbox xMin] < $sparse_x0} {
        odb::dbSBox_create $swire $m6 [$sbox xMin] [$sbox yMin] $sparse_x0 [$sbox yMax] $shape
      }
      if {[$sbox xMax] > $sparse_x1} {
        odb::dbSBox_create $swire $m6 $sparse_x1 [$sbox yMin] [$sbox xMax] [$sbox yMax] $shape
      }
      odb::dbSBox_destroy $sbox
      incr removed
    }
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || ![touches_m6 $sbox]} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x <= $sparse_x0 || $x >= $sparse_x1} {
        continue
      }
      foreach box $cut_straps {
        lassign $box x0 y0 x1 y1
        if {$y >= $y0 && $y <= $y1} {
          odb::dbSBox_destroy $sbox
          break
        }
      }
    }
  }
}
puts "M6 straps cut back over the middle half: $removed"
