# CI checks on the globally placed mcs_top: constraints, macros and supplies
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/3_1_place_gp.odb
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures {}

# macros
# Each macro is fixed inside the core, overlaps no other, sits on the manufacturing grid
# and the site grid, and has its pins facing the centre of the die.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 8} {
  lappend failures "[llength $macros] macros instead of 8"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "$name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "$name is off the manufacturing grid"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "$name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
  set pin_sum 0
  set pin_count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      incr pin_sum [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      incr pin_count
    }
  }
  set macro_centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {($pin_sum / $pin_count - $macro_centre) * ($die_centre - $macro_centre) <= 0} {
    lappend failures "the pins of $name face away from the centre"
  }
}

# supplies
# Cells are not yet legal after global placement, so the grid is checked with the
# macros, taps and pins that are fixed.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net: $message"
  }
}

# central quarter
set width [$core dx]
set span_x0 [expr {[$core xMin] + [lindex $central_span 0] * $width}]
set span_x1 [expr {[$core xMin] + [lindex $central_span 1] * $width}]
set cells 0.0
set blocked 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set overlap [expr {min([$box xMax], $span_x1) - max([$box xMin], $span_x0)}]
    if {$overlap > 0} {
      set blocked [expr {$blocked + double($overlap) * [$box getDY]}]
    }
  } elseif {([$box xMin] + [$box xMax]) / 2 >= $span_x0 && ([$box xMin] + [$box xMax]) / 2 < $span_x1} {
    set cells [expr {$cells + double([$box getDX]) * [$box getDY]}]
  }
}
set free [expr {double($span_x1 - $span_x0) * [$core dy] - $blocked}]
puts [format "central quarter utilization after global placement: %.1f%%" [expr {100 * $cells / $free}]]

if {[llength $failures] > 0} {
  error "flow checks failed:\n[join $failures \n]"
}
puts "flow checks passed"
