# Scan chain order of mcs_top, traced from scan_in to scan_out in a database (openroad -no_init -exit)

set chain_count 16

source [file join [file dirname [info script]] scan_mux.tcl]

proc give_up {message} {
  puts "write_chain_order: FAIL, $message"
  exit 1
}

foreach name {INPUT_ODB CHAINS_FILE OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set input_odb $::env(INPUT_ODB)
set chain_file $::env(CHAINS_FILE)
set order_file $::env(OUTPUT)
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

proc pin_name {iterm} {
  return [[$iterm getMTerm] getName]
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_pin $inst]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

# Scan inputs reached from a net through buffers and inverters, each as {kind object
# inverted}. Functional loads of the same net, output ports among them, are passed over.
proc scan_sinks {net inverted} {
  set sinks {}
  if {$net eq "NULL"} {
    return $sinks
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_name $inst]
    set pin [pin_name $iterm]
    if {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
      lappend sinks {*}[scan_sinks [output_net $inst] $inverted]
    } elseif {[regexp {^INV} $master] && $pin eq "A"} {
      lappend sinks {*}[scan_sinks [output_net $inst] [expr {!$inverted}]]
    } elseif {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst $inverted]
    } elseif {[string match DLL* $master] && $pin eq "D"} {
      lappend sinks [list lockup $inst $inverted]
    } elseif {[string match AO22* $master] && [string match u_tap.scan_mux_* [$inst getName]]
              && $pin eq [scan_mux_data_pin $inst]} {
      lappend sinks [list mux $inst $inverted]
    }
  }
  return $sinks
}

# The TAP flop behind a scan mux, through buffers only
proc mux_flop {mux} {
  set net [output_net $mux]
  while {$net ne "NULL"} {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [master_name $inst]
      if {[string match DFFASRHQN* $master] && [pin_name $iterm] eq "D"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} $master] && [pin_name $iterm] eq "A"} {
        set next [output_net $inst]
      }
    }
    set net $next
  }
  return NULL
}

# The port at the root of a pin's buffer tree, and whether it arrives inverted
proc source_port {iterm} {
  set inverted 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [master_name $driver]
    if {[regexp {^INV} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^(BUF|HB)} $master]} {
      return [list "$master [$driver getName]" $inverted]
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# tracing
# Each element is {instance kind cell inverts}, where inverts covers the path from its
# output to the next element's scan input, as in the stitching's chain file.
set chains [dict create]
set seen [dict create]
set enable_problems {}
for {set k 0} {$k < $chain_count} {incr k} {
  set head [$block findBTerm "scan_in\[$k\]"]
  set tail_name "scan_out\[$k\]"
  if {$head eq "NULL" || [$block findBTerm $tail_name] eq "NULL"} {
    give_up "chain $k has no scan_in\[$k\] or $tail_name port"
  }
  set elements {}
  set net [$head getNet]
  set inverted 0
  while {1} {
    set sinks [scan_sinks $net $inverted]
    if {[llength $sinks] != 1} {
      set last [expr {[llength $elements] ? [lindex $elements end 0] : "scan_in\[$k\]"}]
      give_up "chain $k breaks after $last, which reaches [llength $sinks] scan inputs"
    }
    lassign [lindex $sinks 0] kind object inverted
    if {[llength $elements] > 0} {
      lset elements end 3 [expr {[lindex $elements end 3] ^ $inverted}]
    } else {
      set entry_inverted($k) $inverted
    }
    if {$kind eq "port"} {
      if {[$object getName] ne $tail_name} {
        give_up "chain $k from scan_in\[$k\] ends on [$object getName]"
      }
      break
    }
    if {$kind eq "mux"} {
      set inst [mux_flop $object]
      if {$inst eq "NULL" || ![string match u_tap.* [$inst getName]]} {
        give_up "chain $k: scan mux [$object getName] feeds no TAP flop"
      }
      set kind flop
      set select [$object findITerm [dict get {A1 A2 A2 A1} [scan_mux_data_pin $object]]]
    } else {
      set inst $object
      set select [$inst findITerm SE]
    }
    set name [$inst getName]
    set cell [master_name $inst]
    if {$kind eq "lockup"} {
      if {![string match scan_lockup_* $name] || ![string match DLLx1_* $cell]} {
        give_up "chain $k passes the latch $name ($cell), which is no DLLx1 scan_lockup_* instance"
      }
    } elseif {[source_port $select] ne {scan_en 0}} {
      lappend enable_problems "$name [pin_name $select] from [lindex [source_port $select] 0]"
    }
    if {[dict exists $seen $name]} {
      give_up "chain $k reaches $name a second time, first seen on chain [dict get $seen $name]"
    }
    dict set seen $name $k
    set output [output_pin $inst]
    if {$output eq "NULL"} {
      give_up "chain $k: $name has no output"
    }
    lappend elements [list $name $kind $cell [expr {[pin_name $output] eq "QN"}]]
    set net [output_net $inst]
    set inverted 0
  }
  dict set chains $k $elements
}
if {[llength $enable_problems] > 0} {
  give_up "[llength $enable_problems] scan enables are not driven from scan_en through buffers, such as [lindex $enable_problems 0]"
}

# scan flops off the chains
set off_chain {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [master_name $inst]] && ![dict exists $seen [$inst getName]]} {
    lappend off_chain [$inst getName]
  }
}
if {[llength $off_chain] > 0} {
  give_up "[llength $off_chain] scan flops are on no chain, such as [lindex $off_chain 0]"
}

# stitching's chain file
set handle [open $chain_file]
set listed [dict create]
set line_number 0
foreach line [split [read $handle] \n] {
  incr line_number
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  # split on blanks only, since the names carry backslashes
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 5 || ![string is integer [lindex $fields 0]] || [lindex $fields 3] ni {flop lockup}} {
    give_up "$chain_file line $line_number cannot be read: $line"
  }
  lassign $fields k position name kind inverts
  dict lappend listed $k [list $name $kind $inverts]
}
close $handle
if {[lsort -integer [dict keys $listed]] ne [lsort -integer [dict keys $chains]]} {
  give_up "$chain_file lists chains [lsort -integer [dict keys $listed]], the database has [lsort -integer [dict keys $chains]]"
}
dict for {k elements} $chains {
  set traced [lmap element $elements {list [lindex $element 0] [lindex $element 1] [lindex $element 3]}]
  set expected [dict get $listed $k]
  if {$traced ne $expected} {
    for {set i 0} {$i < max([llength $traced], [llength $expected])} {incr i} {
      if {[lindex $traced $i] ne [lindex $expected $i]} {
        break
      }
    }
    give_up "chain $k differs from $chain_file at position $i: traced {[lindex $traced $i]}, listed {[lindex $expected $i]}"
  }
}

# order file
set summary {}
dict for {k elements} $chains {
  set flops 0
  set lockups 0
  foreach element $elements {
    if {[lindex $element 1] eq "flop"} {
      incr flops
    } else {
      incr lockups
    }
  }
  lappend summary [list $k $flops $lockups]
}

set handle [open $order_file.new w]
puts $handle "# mcs_top scan chain order, written by scripts/write_chain_order.tcl from [file tail $input_odb]"
puts $handle "#"
puts $handle [format "# %5s  %-12s  %-12s  %6s  %7s" chain scan_in scan_out length lockups]
foreach row $summary {
  lassign $row k flops lockups
  puts $handle [format "# %5d  %-12s  %-12s  %6d  %7d" $k "scan_in\[$k\]" "scan_out\[$k\]" $flops $lockups]
}
puts $handle "#"
puts $handle "# Stage counts flops from scan_in. A lockup latch is no shift stage. Inverts is 1 where"
puts $handle "# the value reaches the next element inverted."
dict for {k elements} $chains {
  lassign [lindex $summary $k] k flops lockups
  puts $handle ""
  set entry [expr {$entry_inverted($k) ? ", entered inverted" : ""}]
  puts $handle "chain $k: scan_in\[$k\] to scan_out\[$k\], $flops flops, $lockups lockup latches$entry"
  puts $handle [format "%8s  %5s  %-6s  %-24s  %7s  %s" position stage kind cell inverts instance]
  set stage 0
  set position 0
  foreach element $elements {
    lassign $element name kind cell inverts
    if {$kind eq "flop"} {
      set shown $stage
      incr stage
    } else {
      set shown -
    }
    puts $handle [format "%8d  %5s  %-6s  %-24s  %7d  %s" $position $shown $kind $cell $inverts $name]
    incr position
  }
}
close $handle
file rename -force $order_file.new $order_file

puts [format "%5s  %-12s  %-12s  %6s  %7s" chain scan_in scan_out length lockups]
foreach row $summary {
  lassign $row k flops lockups
  puts [format "%5d  %-12s  %-12s  %6d  %7d" $k "scan_in\[$k\]" "scan_out\[$k\]" $flops $lockups]
}
puts "write_chain_order: PASS, $chain_count chains traced and equal to $chain_file, written to $order_file"
