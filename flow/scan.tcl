# Scan replacement of the core flops in the synthesized netlist
source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_verilog $results/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]

# tie cells
# Synthesis leaves one tie cell of each kind for the whole block, so each constant load
# gets its own before anything else is added.
foreach tie [list $tie_low $tie_high] {
  set cell [lindex [get_lib_cells [lindex $tie 0]] 0]
  set library [get_name [get_property $cell library]]
  repair_tie_fanout $library/[lindex $tie 0]/[lindex $tie 1]
}

# The QN of SDFH is the inverse of D when SE is low, as for DFFHQN, so a flop is swapped
# pin for pin and SE and SI are added.
set scan_net [[$block findBTerm $scan_enable_port] getNet]
set tie_master [$db findMaster [lindex $tie_low 0]]
set tie_pin [lindex $tie_low 1]

proc skipped {name} {
  global scan_skip
  foreach pattern $scan_skip {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each group of flops of one unit shares one tie for its scan inputs until the chains
# are stitched.
proc scan_tie {unit} {
  global block tie_master tie_pin tie_count
  if {![info exists tie_count($unit)]} {
    set tie_count($unit) 0
  }
  set name $unit.scan_tie_[incr tie_count($unit)]
  set cell [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block $name]
  [$cell findITerm $tie_pin] connect $net
  return $net
}

set swapped 0
set kept 0
set others {}
set unit_flops [dict create]

foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![skipped $name]} {
      lappend others "$name ($master)"
    }
    continue
  }
  if {[skipped $name]} {
    incr kept
    continue
  }
  if {![regexp {^((?:g_\w+\\?\[\d+\\?\]\.)?u_\w+)\.} $name -> unit]} {
    set unit top
  }
  dict lappend unit_flops $unit $inst
}

dict for {unit flops} $unit_flops {
  set count 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    if {$count % $scan_ties_per_cell == 0} {
      set tie_net [scan_tie $unit]
    }
    incr count

    set name [$inst getName]
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}_scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_net
    [$scan_inst findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }
}

set report [open $reports/scan.txt w]
puts $report "scan flops        $swapped"
puts $report "flops left alone  $kept"
puts $report "other registers   [llength $others]"
foreach line $others {
  puts $report "  $line"
}
close $report
puts "scan replacement: $swapped flops swapped, $kept left alone, [llength $others] other registers"

# Any other register outside the reset synchronizer and the TAP will be missing from the
# chains, so each is listed in the report and the log.
foreach line $others {
  puts "WARNING: no scan twin for $line"
}

save_stage 2_1_scan
