# Clock tree, post-tree timing repair and detailed placement of mcs_top
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/3_2_chains.odb
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

# clock gates cloned by group of registers, and legalized before the tree
source [file join [file dirname [info script]] clock_gates.tcl]
clone_clock_gates
global_connect
detailed_placement

# SRAM clock pins off clk
# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# flops and costs hold buffers on every SRAM input. Their pins join the register tree
# once it is built.
set sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend sram_clock_pins $iterm
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
puts "SRAM clock pins taken off clk: [llength $sram_clock_pins]"

# clock tree
# The platform estimates clock wires at 51 ohm/um, and the tree is estimated on M5 at 19.
set_wire_rc -clock -layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# The trunk (clock_trunk.tcl) is drawn by hand unless CLOCK_TRUNK is 0, which leaves the
# whole tree to the builder as in runs 7 to 14.
if {![info exists ::env(CLOCK_TRUNK)] || $::env(CLOCK_TRUNK) ne "0"} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}
source [file join [file dirname [info script]] clock_tree.tcl]
set_propagated_clock [all_clocks]

# SRAM clock pins onto the register tree
# The tree is walked from the clk port through its buffers, without entering a clock
# gate, and every net that clocks a register is a leaf. Each macro's clock pins go on
# the leaf whose buffer is nearest to them, so that the macro is clocked with the flops
# around it.
set tree_nets [list $clock_net]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
      }
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      incr registers
    }
  }
  # A net behind one of clock_tree.tcl's BUFx4f delay buffers is no place for 50 fF of
  # macro pins: in the first trial of the trunk every macro went on one, 80 ps late.
  set driver [$net getFirstOutput]
  if {$registers > 0 && $net ne $clock_net &&
      !($driver ne "NULL" && [string match clkbuf_delay_* [[$driver getInst] getName]])} {
    lappend leaves $net
  }
}
puts "register tree: [llength $tree_nets] nets, [llength $leaves] leaves"

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The leaves of the macros' own buffers (clock_tree.tcl) come first.
set sram_leaves {}
foreach net $leaves {
  if {[string match clkbuf_sram_* [[[$net getFirstOutput] getInst] getName]]} {
    lappend sram_leaves $net
  }
}
foreach iterm $sram_clock_pins {
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set nearest_distance 1e12
  foreach net [expr {[llength $sram_leaves] > 0 ? $sram_leaves : $leaves}] {
    foreach driver [$net getITerms] {
      if {[$driver getIoType] eq "OUTPUT"} {
        lassign [centre [[$driver getInst] getBBox]] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $nearest_distance} {
          set nearest $net
          set nearest_distance $distance
        }
      }
    }
  }
  $iterm connect $nearest
  puts [format "%s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}

join_fence
detailed_placement
estimate_parasitics -placement

# scan lockups by measured skew
set lockups [file join [file dirname [info script]] lockups.tcl]
if {[file exists $lockups]} {
  source $lockups
}

# constraints on the built tree
# read_constraints clears the tree flag for the stages before the tree, so the SDC is
# read here directly. Its names were checked when the stage was loaded. The timer's graph
# is dropped first, because a second set_load on the supply ports crashes it.
set ::clock_tree_built 1
sta::network_changed
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# timing repair at both corners
# Unbounded, setup repair worked through every endpoint for over half an hour while the
# worst one stayed at -132 ps, so it covers the worst half of the endpoints with a
# bounded number of moves.
repair_timing -setup -repair_tns 50 -max_iterations 800 -verbose

set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold [$inst getName] 1
}
# The 10 ps of hold margin is kept for the step from estimated to extracted wires.
repair_timing -hold -hold_margin 10 -verbose

join_fence
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 4_cts

estimate_parasitics -placement

# hold buffers against cell area
set hold_buffers 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $before_hold [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}

# clock report
set clock_report $reports/4_cts_clock.txt
set handle [open $clock_report w]
puts $handle [format "hold buffers           %d, %.1f um2, %.2f%% of %.1f um2 of cells (limit 8%%)" \
  $hold_buffers $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
foreach corner {slow fast} {
  set mean_arrival($corner) [mean_clock_arrival clk $corner]
  puts $handle [format "clk mean arrival %-5s %.1f ps" $corner $mean_arrival($corner)]
}
close $handle
foreach corner {slow fast} {
  tee -file $clock_report -append -quiet [list report_clock_skew -scenes $corner -digits 1]
  tee -file $clock_report -append -quiet [list report_clock_latency -scenes $corner -digits 1]
}

# SRAM clock pins against the mean arrival of the flops
set handle [open $clock_report a]
puts $handle "\nSRAM clock pins, arrival less the flops' mean arrival (ps)"
foreach iterm $sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set line [format "%-44s" [get_full_name $pin]]
  foreach corner {slow fast} {
    set time [sta::time_sta_ui [dict get $arrival clk $corner]]
    append line [format "  %s %6.1f" $corner [expr {$time - $mean_arrival($corner)}]]
  }
  puts $handle $line
}
close $handle
puts [exec cat $clock_report]

set stage 4_cts
source [file join [file dirname [info script]] reports.tcl]
