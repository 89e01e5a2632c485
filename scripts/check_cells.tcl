# SLVT share and hold-buffer area of mcs_top, on the final database (openroad -no_init -exit)
source [file join [file dirname [info script]] check_common.tcl]

# specification's targets
set slvt_limit 35.0
set hold_limit 8.0

# repair_timing -hold names every buffer that it inserts hold<N>, in every mode that
# the flow repairs, and no other command of the flow uses that prefix.
set hold_prefix hold

set results [environment RESULTS build/mcs_top]
set input_odb [environment INPUT_ODB $results/6_final.odb]
set check_pending [read_pending check_cells signoff/pending]

if {![file readable $input_odb]} {
  give_up check_cells "cannot read $input_odb"
}
read_db $input_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up check_cells "$input_odb holds no block"
}
set dbu [$block getDbUnitsPerMicron]
puts "check_cells: $input_odb"

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]}]
}

# standard cells without taps, fill and decap
set cells 0
set slvt 0
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set strangers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp "^${hold_prefix}\\d+$" [$inst getName]]} {
    if {![regexp {^(BUF|HB)} $name]} {
      lappend strangers "[$inst getName] ($name)"
    }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  give_up check_cells "$input_odb holds no standard cells"
}

# SLVT share
set share [expr {100.0 * $slvt / $cells}]
record_check slvt_share [expr {$share <= $slvt_limit}] [format \
  "%d of %d standard-cell instances are SLVT (%.1f%%, limit %.0f%%), taps, fill and decap left out" \
  $slvt $cells $share $slvt_limit]

# hold buffers
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d buffers named %s<N>, %.1f of %.1f um2 of standard cells (%.2f%%, limit %.0f%%), macros, taps, fill and decap left out" \
  $hold_count $hold_prefix $hold_area $cell_area $hold_share $hold_limit]
if {[llength $strangers] > 0} {
  append figure ", but [llength $strangers] of them are no buffers: [join [lrange $strangers 0 2] ", "]"
}
record_check hold_buffer_area [expr {$hold_share < $hold_limit && [llength $strangers] == 0}] $figure

finish check_cells
