# Scan chain stitching of mcs_top in placement order
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/3_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

proc new_cell {master_name name x y} {
  global db block
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  global block
  return [odb::dbNet_create $block $name]
}

# internal scan enable, behind the port buffer
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set scan_enable [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# chain elements
# An element is a scan flop and its SI pin, or a TAP flop, its mux and the mux pin. The TAP
# flops keep their asynchronous reset, so they get a mux in front of D instead of a scan flop.
# The TAP's falling-edge flops (instruction, tdo and the MBIST start) stay off the chains,
# because between two rising-edge flops each would lose its predecessor's captured bit. The
# TAP's reset synchronizer is bypassed in test mode like the core's.
set elements {}
set tap_flops {}
set tap_skipped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend elements [list $inst SI]
  } elseif {[string match u_tap.* $name] && [regexp {^DFFASRHQN} $master] \
      && ![string match u_tap.u_reset_sync.* $name]} {
    set clock_driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$clock_driver ne "NULL" && [regexp {^INV} [[[$clock_driver getInst] getMaster] getName]]} {
      lappend tap_skipped $name
    } else {
      lappend tap_flops $inst
    }
  }
}

# TAP scan muxes
if {[llength $tap_flops] > 0} {
  lassign [centre [lindex $tap_flops 0]] x y
  set select [new_cell BUFx4_ASAP7_75t_L u_tap.scan_select $x $y]
  set select_n [new_cell INVx3_ASAP7_75t_L u_tap.scan_select_n $x $y]
  set select_net [new_net u_tap.scan_select_y]
  set select_n_net [new_net u_tap.scan_select_n_y]
  foreach cell [list $select $select_n] net [list $select_net $select_n_net] {
    [$cell findITerm A] connect $scan_enable
    [$cell findITerm Y] connect $net
  }

  set count 0
  foreach inst $tap_flops {
    set box [$inst getBBox]
    set mux [new_cell AO22x1_ASAP7_75t_L u_tap.scan_mux_$count [$box xMin] [$box yMin]]
    set mux_net [new_net u_tap.scan_mux_${count}_y]
    set data [$inst findITerm D]
    set data_net [$data getNet]
    $data disconnect
    $data connect $mux_net
    [$mux findITerm Y] connect $mux_net
    [$mux findITerm B2] connect $data_net
    [$mux findITerm B1] connect $select_n_net
    [$mux findITerm A1] connect $select_net
    lappend elements [list $inst $mux A2]
    incr count
  }
}

# bands
# The elements are cut into 16 horizontal bands of equal count. Chain k takes band k from
# the south, runs east along the lower half of its band and returns west along the upper
# half, so both its ends lie at the west edge.
set placed {}
foreach element $elements {
  set inst [lindex $element 0]
  lassign [centre $inst] x y
  lappend placed [list $x $y $element [[[$inst findITerm CLK] getNet] getName]]
}
set placed [lsort -integer -index 0 $placed]
set placed [lsort -integer -index 1 $placed]
set total [llength $placed]
set heads {}
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
  lappend heads [$block findBTerm "scan_in\[$k\]"]
  lappend tails [$block findBTerm "scan_out\[$k\]"]
}

proc port_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bands go to the heads in the same south-to-north order, to keep the west-edge runs short.
set head_order [lsort -command {apply {{a b} {expr {[port_y $a] - [port_y $b]}}}} $heads]

# A chain must not end on a synchronizer's first stage, because its output would then leave
# the block without the second stage.
proc first_stage {element} {
  return [string match *.first_stage* [[lindex $element 0] getName]]
}

# Along a half band the flops are taken in steps of 20 um. Inside a step, the flops of one
# clock net follow each other in turns east and west, so that the chain changes clock-tree
# branch about once a step for each gated net instead of at every other flop.
set branch_step [expr {20 * $dbu}]

proc along {entries east} {
  global branch_step
  set steps [dict create]
  foreach entry $entries {
    dict lappend steps [expr {[lindex $entry 0] / $branch_step}] $entry
  }
  set order {}
  foreach step [lsort -integer [expr {$east ? "-increasing" : "-decreasing"}] [dict keys $steps]] {
    set nets [dict create]
    foreach entry [dict get $steps $step] {
      dict lappend nets [lindex $entry 3] $entry
    }
    set groups {}
    dict for {net members} $nets {
      set sum 0
      foreach entry $members {
        incr sum [lindex $entry 0]
      }
      lappend groups [list [expr {double($sum) / [llength $members]}] $members]
    }
    set groups [lsort -real [expr {$east ? "-increasing" : "-decreasing"}] -index 0 $groups]

    # the last group of a step runs in the direction of travel
    set with_travel [expr {[llength $groups] % 2}]
    foreach group $groups {
      set members [lsort -integer -index 0 [lindex $group 1]]
      if {$with_travel != $east} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set with_travel [expr {!$with_travel}]
    }
  }
  return $order
}

set chains {}
set start 0
for {set k 0} {$k < $chain_count} {incr k} {
  set end [expr {($k + 1) * $total / $chain_count}]
  set band [lrange $placed $start [expr {$end - 1}]]
  set start $end
  set half [expr {([llength $band] + 1) / 2}]
  set outward [along [lrange $band 0 [expr {$half - 1}]] 1]
  set homeward [along [lrange $band $half end] 0]
  set order {}
  foreach entry [concat $outward $homeward] {
    lappend order [lindex $entry 2]
  }
  for {set last [expr {[llength $order] - 1}]} {[first_stage [lindex $order $last]]} {incr last -1} {}
  if {$last != [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  set head [lindex $head_order $k]
  lappend chains [list $head [lindex $tails [lsearch $heads $head]] $half $order]
}

# synchronizer pairs
# The first stage of a synchronizer must feed its own second stage and nothing else, so
# each second stage is taken out of its place and follows its first stage directly.
proc stage_prefix {element} {
  set name [[lindex $element 0] getName]
  if {[regexp {^(.*)\.first_stage} $name -> prefix]} {
    return $prefix
  }
  return ""
}

set second_stages [dict create]
foreach chain $chains {
  foreach element [lindex $chain 3] {
    set name [[lindex $element 0] getName]
    if {[regexp {^(.*)\.q(\$|$)} $name -> prefix]} {
      dict set second_stages $prefix $element
    }
  }
}
set paired {}
foreach chain $chains {
  foreach element [lindex $chain 3] {
    set prefix [stage_prefix $element]
    if {$prefix ne "" && [dict exists $second_stages $prefix]} {
      lappend paired [dict get $second_stages $prefix]
    }
  }
}
set joined {}
foreach chain $chains {
  lassign $chain head tail turn order
  set kept {}
  foreach element $order {
    if {$element in $paired} {
      continue
    }
    lappend kept $element
    set prefix [stage_prefix $element]
    if {$prefix ne "" && [dict exists $second_stages $prefix]} {
      lappend kept [dict get $second_stages $prefix]
    }
  }
  set first_home [lsearch -exact $kept [lindex $order $turn]]
  if {$first_home >= 0} {
    set turn $first_home
  } elseif {$turn >= [llength $kept]} {
    set turn [expr {[llength $kept] - 1}]
  }
  lappend joined [list $head $tail $turn $kept]
}
set chains $joined

# stitching
set lockups {}
set chain_file [open $results/$design.chains w]
puts $chain_file "# chain position instance kind inverts"
set summary {}
foreach chain $chains {
  lassign $chain head tail turn order
  regexp {\[(\d+)\]} [$head getName] -> index
  set previous_net [$head getNet]
  set previous_point [list [[[lindex [$head getBPins] 0] getBBox] xMax] [port_y $head]]
  set wire 0
  set position 0
  set flops 0
  set changes 0
  set previous_clock ""
  for {set i 0} {$i < [llength $order]} {incr i} {
    set element [lindex $order $i]
    set inst [lindex $element 0]
    set scan_inst [expr {[llength $element] == 3 ? [lindex $element 1] : $inst}]
    set scan_pin [$scan_inst findITerm [lindex $element end]]
    set point [centre $inst]

    # turn at the east end
    if {$i == $turn} {
      set launch [lindex [lindex $order [expr {$i - 1}]] 0]
      lassign [centre $launch] x1 y1
      lassign $point x2 y2
      set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_$index \
        [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous_net [new_net scan_lockup_${index}_q]
      [$latch findITerm Q] connect $previous_net
      puts $chain_file "$index $position [$latch getName] lockup 0"
      incr position
      lappend lockups [$latch getName]
    }

    if {[$scan_pin getNet] ne "NULL"} {
      $scan_pin disconnect
    }
    $scan_pin connect $previous_net
    set previous_net [output_net $inst QN]
    set clock [[[$inst findITerm CLK] getNet] getName]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      incr changes
    }
    set previous_clock $clock
    set wire [expr {$wire + abs([lindex $point 0] - [lindex $previous_point 0]) \
      + abs([lindex $point 1] - [lindex $previous_point 1])}]
    set previous_point $point
    puts $chain_file "$index $position [$inst getName] flop 1"
    incr position
    incr flops
  }

  # tail, through the RTL's output buffer in place of its tie
  set net [$tail getNet]
  set input $tail
  set driver [driver_of $net]
  while {$driver ne "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    set driver [driver_of $net]
  }
  if {$driver eq "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} {
    error "[$tail getName] is not tied low behind its buffers"
  }
  $input disconnect
  $input connect $previous_net
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  set wire [expr {$wire + [lindex $previous_point 0] + abs([lindex $previous_point 1] - [port_y $tail])}]
  lappend summary [list $index $flops [expr {double($wire) / $dbu}] $changes]
}
close $chain_file

# scan input ties
set ties 0
foreach inst [$block getInsts] {
  if {![regexp {\.scan_tie_\d+$} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm [lindex $tie_low 1]] getNet]
  if {$net ne "NULL"} {
    if {[llength [$net getITerms]] > 1} {
      error "[$net getName] still has loads after stitching"
    }
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
  incr ties
}

join_fence
detailed_placement
check_placement -verbose
global_connect

save_stage 3_2_chains

# report
set lengths {}
foreach row $summary {
  lappend lengths [lindex $row 1]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set report [open $reports/chains.txt w]
puts $report [format "chains            %d" $chain_count]
puts $report [format "flops             %d, %d to %d a chain (%.2f%% spread)" $total $shortest $longest \
  [expr {100.0 * ($longest - $shortest) / $shortest}]]
puts $report [format "TAP flops         %d with scan muxes, %d on the falling edge left off" \
  [llength $tap_flops] [llength $tap_skipped]]
puts $report [format "lockup latches    %d" [llength $lockups]]
puts $report [format "ties removed      %d" $ties]
puts $report ""
puts $report "chain  flops  lockup           scan wire (um, Manhattan)  clock net changes"
foreach row $summary {
  lassign $row index flops wire changes
  puts $report [format "%5d  %5d  %-15s  %8.1f  %17d" $index $flops scan_lockup_$index $wire $changes]
}
close $report
puts "chains: $total flops in $chain_count chains, $shortest to $longest, [llength $lockups] lockups, $ties ties removed"
