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
set scan_group_size 16
set scan_net [[$block findBTerm scan_en] getNet]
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
# are stitched, and one buffer for its scan enable. Their output nets take a suffix,
# because a Verilog netlist cannot give a cell and a net one name (run 9's netlist had
# both for every tie and scan enable buffer, and Yosys refused it).
proc scan_tie {unit} {
  global block tie_master tie_pin tie_count
  if {![info exists tie_count($unit)]} {
    set tie_count($unit) 0
  }
  set name $unit.scan_tie_[incr tie_count($unit)]
  set cell [odb::dbInst_create $block $tie_master $name]
  set net [odb::dbNet_create $block ${name}_y]
  [$cell findITerm $tie_pin] connect $net
  return $net
}

# A scan enable buffer of the given tree level, with its output net
set buffer_master [$db findMaster BUFx4_ASAP7_75t_L]
proc scan_enable_buffer {unit level} {
  global block buffer_master buffer_count
  set name $unit.scan_enable_${level}_[incr buffer_count($unit/$level)]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block ${name}_y]
  [$buffer findITerm Y] connect $net
  return [list [$buffer findITerm A] $net]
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
  set enable_inputs {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $flops] {
    if {$count % $scan_group_size == 0} {
      set tie_net [scan_tie $unit]
      lassign [scan_enable_buffer $unit 0] input enable_net
      lappend enable_inputs $input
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
    [$scan_inst findITerm SE] connect $enable_net
    [$scan_inst findITerm SI] connect $tie_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  }

  # The group buffers of a unit form a tree of the same fanout, whose root inputs
  # join the scan enable port. Without it the port would drive every flop, and the
  # placer's repair makes a long chain of buffers of such a net.
  set level 1
  while {[llength $enable_inputs] > $scan_group_size} {
    set next {}
    set count 0
    foreach input $enable_inputs {
      if {$count % $scan_group_size == 0} {
        lassign [scan_enable_buffer $unit $level] buffer_input enable_net
        lappend next $buffer_input
      }
      incr count
      $input connect $enable_net
    }
    set enable_inputs $next
    incr level
  }
  foreach input $enable_inputs {
    $input connect $scan_net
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
