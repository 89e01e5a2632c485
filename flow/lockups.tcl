# Lockup latches on scan links that cross clock-tree branches, sourced by the CTS stage

# The SDFHx1 at FF gives at least 30 ps from CLK to QN after the 5% early derate, and SI
# needs up to 7 ps of hold. Less the 8 ps hold uncertainty, a link holds with 15 ps of skew.
set shift_hold_margin 15

set block [ord::get_db_block]
set db [ord::get_db]

proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# scan inputs: SI of the scan flops, and the select-high input of the TAP's scan muxes
set links {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set capture $inst
    set scan_pin [$inst findITerm SI]
  } elseif {[regexp {^u_tap\.scan_mux_\d+$} [$inst getName]]} {
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "D"} {
        set capture [$iterm getInst]
      }
    }
    set scan_pin [$inst findITerm A2]
  } else {
    continue
  }
  set source [scan_source $scan_pin]
  if {$source eq "NULL"} {
    continue
  }
  set launch [$source getInst]
  if {[regexp {^(DLL|DHL)} [[$launch getMaster] getName]] || [[$source getMTerm] getName] ne "QN"} {
    continue
  }
  lappend links [list $launch $capture $scan_pin]
}

# The TAP runs on clk in test mode, so tck is taken off its flops while the skew is measured.
set_case_analysis 1 [get_ports test_mode]

proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Skew is the capture clock's late arrival, with the reconvergence credit, against the launch
# clock's early arrival, both at the fast corner. The capture arrival is read off the hold
# check of the link's path.
proc capture_arrival {path_end} {
  return [expr {1e12 * ([$path_end data_required_time] - [sta::PathEnd_margin $path_end]) - 8.0}]
}

# The scan flops' links come from one search, whose path ends live only until the next one.
# The TAP's muxes are few, so each gets its own search through the mux.
set arrivals [dict create]
set flop_pins {}
foreach link $links {
  set scan_pin [lindex $link 2]
  if {[[$scan_pin getMTerm] getName] eq "SI"} {
    lappend flop_pins [pin_of $scan_pin]
  }
}
foreach path_end [find_timing_paths -path_delay min -corner fast -to $flop_pins \
    -group_path_count [llength $flop_pins] -endpoint_path_count 1] {
  dict set arrivals [get_full_name [$path_end pin]] [capture_arrival $path_end]
}
foreach link $links {
  lassign $link launch capture scan_pin
  if {[[$scan_pin getMTerm] getName] ne "SI"} {
    set path_end [lindex [find_timing_paths -path_delay min -corner fast \
      -from [pin_of [$launch findITerm CLK]] -through [pin_of $scan_pin]] 0]
    if {$path_end ne ""} {
      dict set arrivals [get_full_name [pin_of $scan_pin]] [capture_arrival $path_end]
    }
  }
}

set crossings {}
set measured 0
set worst_skew -1e9
foreach link $links {
  lassign $link launch capture scan_pin
  set name [get_full_name [pin_of $scan_pin]]
  if {![dict exists $arrivals $name]} {
    error "no timing path from [$launch getName] to [$capture getName]"
  }
  set skew [expr {[dict get $arrivals $name] - [get_property [pin_of [$launch findITerm CLK]] arrival_min_rise]}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  incr measured
  # A synchronizer's first stage feeds its second stage alone, so that link keeps no
  # lockup and its hold is left to hold repair.
  if {$skew > $shift_hold_margin && ![string match *.first_stage* [$launch getName]]} {
    lappend crossings [list $launch $capture $scan_pin $skew]
  }
}

unset_case_analysis [get_ports test_mode]

# insertion
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set count 0
set number 0
set added {}
foreach crossing $crossings {
  lassign $crossing launch capture scan_pin skew
  while {[$block findInst scan_lockup_branch_$number] ne "NULL"} {
    incr number
  }
  set name scan_lockup_branch_$number
  set latch [odb::dbInst_create $block $latch_master $name]
  # The latch stands by the launching flop, on that flop's clock leaf, so that the leaf
  # keeps its extent; the data wire to the capturing flop takes the distance.
  set box [$launch getBBox]
  $latch setLocation [$box xMin] [$box yMin]
  $latch setPlacementStatus PLACED
  set net [$scan_pin getNet]
  $scan_pin disconnect
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  $scan_pin connect $output
  lappend added [list $name [$launch getName] [$capture getName] $skew]
  incr count
}
if {$count > 0} {
  join_fence
  detailed_placement
}

# chain-order file, traced again from the scan outputs
proc trace_chain {bterm} {
  set elements {}
  set inverting 0
  set net [$bterm getNet]
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[string match scan_in* [$port getName]]} {
          return $elements
        }
      }
      error "the chain to [$bterm getName] is open at [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set next A
    } elseif {[regexp {^INV} $master]} {
      set inverting [expr {!$inverting}]
      set next A
    } elseif {[regexp {^DLL} $master]} {
      set elements [linsert $elements 0 [list [$inst getName] lockup $inverting]]
      set inverting 0
      set next D
    } elseif {[string match SDFH* $master]} {
      set elements [linsert $elements 0 [list [$inst getName] flop [expr {!$inverting}]]]
      set inverting 0
      set next SI
    } elseif {[regexp {^DFFASRHQN} $master]} {
      set elements [linsert $elements 0 [list [$inst getName] flop [expr {!$inverting}]]]
      set inverting 0
      set mux [scan_source [$inst findITerm D]]
      if {$mux eq "NULL" || ![string match AO22* [[[$mux getInst] getMaster] getName]]} {
        error "[lindex $elements 0 0] on the chain to [$bterm getName] has no scan mux"
      }
      set inst [$mux getInst]
      set next A2
    } else {
      error "the chain to [$bterm getName] reaches $master [$inst getName]"
    }
    set net [[$inst findITerm $next] getNet]
  }
}

set chain_file [open $results/$design.chains w]
puts $chain_file "# chain position instance kind inverts"
for {set k 0} {$k < 16} {incr k} {
  set position 0
  foreach element [trace_chain [$block findBTerm "scan_out\[$k\]"]] {
    puts $chain_file "$k $position [join $element]"
    incr position
  }
}
close $chain_file

set report [open $reports/lockups.txt w]
puts $report [format "shift hold margin   %d ps" $shift_hold_margin]
puts $report [format "links measured      %d" $measured]
puts $report [format "worst skew          %.1f ps" $worst_skew]
puts $report [format "lockups added       %d" $count]
if {$count > 0} {
  puts $report ""
  puts $report [format "%-26s %8s  %s" latch "skew ps" "launch -> capture"]
  foreach row $added {
    lassign $row name launch capture skew
    puts $report [format "%-26s %8.1f  %s -> %s" $name $skew $launch $capture]
  }
}
close $report
puts "lockups: $measured links measured, worst skew [format %.1f $worst_skew] ps, $count lockups added"
