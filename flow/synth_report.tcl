# Cell, flop and area count of a synthesized netlist, with core flops counted as scan flops
source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $results/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set cells 0
set macros 0
set flops 0
set core_flops 0
set slvt 0
set area 0.0
set scan_area 0.0
set macro_area 0.0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  incr cells
  set cell_area [master_area $master]
  set area [expr {$area + $cell_area}]
  if {[string match *_SL $name]} {
    incr slvt
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  set skip 0
  foreach pattern $scan_skip {
    if {[string match $pattern [$inst getName]]} {
      set skip 1
    }
  }
  if {!$skip && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    incr core_flops
    set cell_area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  }
  set scan_area [expr {$scan_area + $cell_area}]
}

set handle [open $reports/synth_area.txt w]
foreach {label value} [list \
    "window depth" $::env(WINDOW_DEPTH) \
    "cells" $cells \
    "flops" $flops \
    "core flops" $core_flops \
    "area um2" [format %.1f $area] \
    "area with scan um2" [format %.1f $scan_area] \
    "SLVT share %" [format %.1f [expr {100.0 * $slvt / $cells}]] \
    "macros" $macros \
    "macro area um2" [format %.1f $macro_area]] {
  set line [format "%-20s %s" $label $value]
  puts $handle $line
  puts $line
}
close $handle
