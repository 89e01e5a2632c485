# Scan chain targets of mcs_top, checked on a stitched database (openroad -no_init -exit)

# specification's targets
set chain_count 16
set chain_spread 0.02

proc give_up {message} {
  puts "check_chains: FAIL, $message"
  exit 1
}

proc environment {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc first_few {names} {
  set shown [lrange $names 0 2]
  if {[llength $names] > 3} {
    lappend shown "and [expr {[llength $names] - 3}] more"
  }
  return [join $shown ", "]
}

set failed {}
set passed {}

proc record_check {name ok figure} {
  global failed passed
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $figure]
    lappend passed $name
  } else {
    puts [format "FAIL  %-16s %s" $name $figure]
    lappend failed $name
  }
}

# inputs
set results [environment RESULTS build/mcs_top]
set input_odb [environment INPUT_ODB $results/6_final.odb]
set chain_file [environment CHAINS_FILE $results/mcs_top.chains]
foreach file [list $input_odb $chain_file] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
read_db $input_odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "$input_odb holds no block"
}
set die_x0 [[$block getDieArea] xMin]
puts "check_chains: $input_odb"

source [file join [file dirname [info script]] scan_mux.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A chain is traced from its scan output back to a scan input. Each element is
# {instance kind inverts}, where inverts covers the path up to the next element.
proc trace_chain {bterm} {
  set elements {}
  set inverting 0
  set net [$bterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return [list $elements "an unconnected pin"]
    }
    if {[llength $elements] > 100000} {
      return [list $elements "a loop"]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          return [list $elements [$port getName]]
        }
      }
      return [list $elements "the undriven net [$net getName]"]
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
    } elseif {[regexp {^DFFASRHQN} $master] && [string match u_tap.* [$inst getName]]} {
      set elements [linsert $elements 0 [list [$inst getName] flop [expr {!$inverting}]]]
      set inverting 0
      set mux [driver_of [[$inst findITerm D] getNet]]
      while {$mux ne "NULL" && [regexp {^(BUF|HB)} [[[$mux getInst] getMaster] getName]]} {
        set mux [driver_of [[[$mux getInst] findITerm A] getNet]]
      }
      if {$mux eq "NULL" || ![string match AO22* [[[$mux getInst] getMaster] getName]]} {
        return [list $elements "[$inst getName] without a scan mux"]
      }
      set inst [$mux getInst]
      set next [scan_mux_data_pin $inst]
      if {$next eq ""} {
        return [list $elements "[$inst getName] without one data pin apart from the scan select"]
      }
    } else {
      return [list $elements "$master [$inst getName]"]
    }
    set net [[$inst findITerm $next] getNet]
  }
}

proc on_west_edge {bterm} {
  global die_x0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED} && [[$bpin getBBox] xMin] == $die_x0} {
      return 1
    }
  }
  return 0
}

# tracing
set chains [dict create]
set visits [dict create]
set port_problems {}
set tail_problems {}
for {set k 0} {$k < $chain_count} {incr k} {
  set tail [$block findBTerm "scan_out\[$k\]"]
  if {$tail eq "NULL"} {
    lappend port_problems "no port scan_out\[$k\]"
    continue
  }
  lassign [trace_chain $tail] elements start
  if {$start ne "scan_in\[$k\]"} {
    lappend port_problems "scan_out\[$k\] reaches $start"
    continue
  }
  if {![on_west_edge $tail] || ![on_west_edge [$block findBTerm $start]]} {
    lappend port_problems "chain $k has a port off the west edge"
  }
  dict set chains $k $elements
  foreach element $elements {
    dict incr visits [lindex $element 0]
  }
  set last [lindex $elements end 0]
  if {[string match *.first_stage* $last]} {
    lappend tail_problems "chain $k ends on $last"
  }
}
set figure "[dict size $chains] of $chain_count chains from scan_in\[k\] to scan_out\[k\] on the west edge"
if {[llength $port_problems] > 0} {
  append figure ", [llength $port_problems] problems: [first_few $port_problems]"
}
record_check chains_ports [expr {[dict size $chains] == $chain_count && [llength $port_problems] == 0}] $figure

# balance
set lengths {}
dict for {k elements} $chains {
  set length 0
  foreach element $elements {
    if {[lindex $element 1] eq "flop"} {
      incr length
    }
  }
  lappend lengths $length
}
if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? double($longest - $shortest) / $shortest : 1.0}]
  record_check chains_balance [expr {[llength $lengths] == $chain_count && $spread <= $chain_spread}] \
    [format "%d to %d flops a chain over %d chains (%.2f%%, limit %.0f%%)" \
      $shortest $longest [llength $lengths] [expr {100 * $spread}] [expr {100 * $chain_spread}]]
} else {
  record_check chains_balance 0 "no chain traced"
}

# scan flops
set scan_flops 0
set off_chain {}
set twice {}
set tap_on_chain 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $visits $name]} {
      lappend off_chain $name
    } elseif {[dict get $visits $name] > 1} {
      lappend twice $name
    }
  } elseif {[dict exists $visits $name] && [string match u_tap.* $name]} {
    incr tap_on_chain
  }
}
set figure [format "%d scan flops, %d off the chains, %d on more than one, %d TAP flops on the chains" \
  $scan_flops [llength $off_chain] [llength $twice] $tap_on_chain]
if {[llength $off_chain] > 0} {
  append figure " (off: [first_few $off_chain])"
}
record_check chains_flops [expr {$scan_flops > 0 && [llength $off_chain] == 0 && [llength $twice] == 0}] $figure
record_check chains_tails [expr {[llength $tail_problems] == 0}] \
  [expr {[llength $tail_problems] == 0 ? "no chain ends on a synchronizer's first stage" : [first_few $tail_problems]}]

# east turns
# The chain turns inside its last 20 um step at the east end, so a latch must sit on a link
# from or to a flop within that reach of the chain's easternmost flop.
set turn_reach [expr {20 * [$block getDbUnitsPerMicron]}]
set missing {}
set lockups 0
dict for {k elements} $chains {
  set east_x -1
  set positions {}
  foreach element $elements {
    lassign $element name kind
    if {$kind eq "lockup"} {
      incr lockups
      lappend positions {}
      continue
    }
    set box [[$block findInst $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend positions $x
    set east_x [expr {max($east_x, $x)}]
  }
  set turned 0
  for {set i 1} {$i < [llength $elements] - 1} {incr i} {
    set before [lindex $positions [expr {$i - 1}]]
    set after [lindex $positions [expr {$i + 1}]]
    if {[lindex $elements $i 1] eq "lockup" && $before ne "" && $after ne "" \
        && max($before, $after) >= $east_x - $turn_reach} {
      set turned 1
    }
  }
  if {!$turned} {
    lappend missing $k
  }
}
if {[llength $missing] == 0} {
  set figure "a lockup latch at the east turn of each of [dict size $chains] chains, $lockups latches in all"
} else {
  set figure "no lockup latch at the east turn of chain [join $missing ", "]"
}
record_check chains_lockups [expr {[dict size $chains] > 0 && [llength $missing] == 0}] $figure

# chain-order file
set handle [open $chain_file]
set listed [dict create]
set bad_lines {}
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  # split on blanks only, since the names carry backslashes
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 || ![string is integer [lindex $fields 0]] || [lindex $fields 3] ni {flop lockup}} {
    lappend bad_lines $line
    continue
  }
  lassign $fields k position name kind inverts
  dict lappend listed $k [list $name $kind $inverts]
}
close $handle
set differ {}
dict for {k elements} $chains {
  if {![dict exists $listed $k] || [dict get $listed $k] ne $elements} {
    lappend differ $k
  }
}
set ok [expr {[llength $bad_lines] == 0 && [llength $differ] == 0 && [dict size $listed] == [dict size $chains]}]
if {$ok} {
  set figure "$chain_file lists the traced chains element by element"
} else {
  set figure "$chain_file: [llength $bad_lines] unreadable lines, [dict size $listed] chains listed, chains [join $differ ", "] differ from the database"
}
record_check chains_file $ok $figure

# verdict
if {[llength $failed] > 0} {
  puts "check_chains: FAIL ([llength $passed] passed, [llength $failed] failed: [join $failed " "])"
  exit 1
}
puts "check_chains: PASS ([llength $passed] passed)"
