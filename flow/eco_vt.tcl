# Threshold-voltage ECO on the routed mcs_top: cells change threshold voltage and nothing else
source [file join [file dirname [info script]] setup.tcl]

# The kit's three threshold voltages give each cell the same size, pins and routing
# obstructions; their LEF views differ only in the implant layer that an obstruction names.
# A cell that changes threshold voltage keeps every wire of the route, so the extraction of
# the route stays exact and nothing is placed or routed again. The ECO stage's new route of
# every net lost 160 to 300 ps of what its repair reached in runs 12 to 15, as each route
# gave the nets that repair had not touched new wires; this stage moves no wire.
set vt_input 5_3_eco
set vt_stage 5_4_vt
# The specification allows SLVT on 35% of the instances; the stage stops short of it.
set slvt_ceiling 0.30
set summary $reports/${vt_stage}_summary.txt
set changes_file $reports/${vt_stage}_changes.txt

load_stage $results/$vt_input.odb
set block [ord::get_db_block]

# The tree's constraints, with port budgets from the registers' mean clock arrival, as
# in the ECO stage. The timer's graph is dropped first, because a second set_load on the
# supply ports crashes it.
set ::clock_tree_built 1
sta::network_changed
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extraction of the route: the ECO stage's route session writes it from the same wires,
# with the kit's rules, the same for both corners. Extracting here instead would leave the
# extractor's ordering of every net's wires in the saved database: on a first run of this
# stage the GDS writer then joined short M2 segments of that ordering and left 22 shapes out
# of the GDS, and sign-off's LVS check failed on them.
proc read_extraction {} {
  global results vt_input
  foreach corner {slow fast} {
    read_spef -corner $corner -reduce $results/${vt_input}.spef
  }
}
read_extraction

# cells that may change: combinational cells of the three threshold voltages. Flops,
# latches, clock gates, ties and the clock tree keep theirs, so the clock arrivals, the
# scan chains' hold and the constant pins stay as they were.
proc vt_parts {master_name} {
  if {[regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $master_name -> base vt]} {
    return [list $base $vt]
  }
  return {}
}

proc swappable {inst} {
  set master_name [[$inst getMaster] getName]
  if {[vt_parts $master_name] eq {}
      || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|DECAP|FILL|TAP)} $master_name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

# Cells that drive a pin of the worst path to each endpoint with less slack than the
# limit, at the given corners, without the paths' start and end points. Each corner's paths
# are read before the next search, which frees them, and before any cell changes, since a
# change rebuilds the timing arcs of its cell and a path found before it can no longer be
# walked.
proc path_cells {min_max scenes {slack_max 0}} {
  set insts [dict create]
  foreach scene $scenes {
    foreach path [slack_paths $min_max $scene $slack_max] {
      foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm in {"" NULL}} {
          continue
        }
        dict set insts [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  return [dict values $insts]
}

# Every change is kept with the cell's first master, so that a change can be undone.
set first_master [dict create]
proc change_vt {inst vt} {
  global first_master
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  lassign [vt_parts $master_name] base old
  if {$old eq $vt} {
    return 0
  }
  if {![dict exists $first_master $name]} {
    dict set first_master $name $master_name
  }
  # The database's own swap, which the timer follows. The resizer's repair_timing, whose
  # moves include this swap, stopped in the global router's callback on this database.
  $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  return 1
}

# faster threshold voltages rank higher
proc vt_rank {master_name} {
  return [dict get {R 0 L 1 SL 2} [lindex [vt_parts $master_name] 1]]
}

proc slvt_share {} {
  set slvt 0
  set all 0
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [vt_parts [[$inst getMaster] getName]] base vt
    if {$vt ne ""} {
      incr all
      if {$vt eq "SL"} {
        incr slvt
      }
    }
  }
  return [expr {double($slvt) / $all}]
}

proc slack_paths {min_max scene {slack_max 0}} {
  return [find_timing_paths -path_delay $min_max -scenes $scene -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $slack_max]
}

# Setup, hold and electrical figures of each corner, in ps and pins
proc figures {} {
  set result [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set result $corner $check wns \
        [expr {1e12 * min(0, [sta::worst_slack_scene $scene $min_max])}]
      dict set result $corner $check tns \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
      dict set result $corner $check endpoints [llength [slack_paths $min_max $corner]]
    }
    tee -variable text -quiet \
      [list report_check_types -scenes $corner -violators -max_slew -max_capacitance]
    dict set result $corner slew 0
    dict set result $corner capacitance 0
    set check ""
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance)} $line -> check]} {
        continue
      }
      if {$check ne "" && [regexp {\(VIOLATED\)} $line]} {
        dict set result $corner $check [expr {[dict get $result $corner $check] + 1}]
      }
    }
  }
  return $result
}

# Pins over the slew or capacitance limit at a corner, as database pins. The timer's report
# names a pin without the escapes that the database keeps in its names.
proc violating_pins {check corner} {
  tee -variable text -quiet [list report_check_types -scenes $corner -violators -max_$check]
  set iterms {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> pin]} {
      set iterm [[ord::get_db_block] findITerm [string map {[ \\[ ] \\]} $pin]]
      if {$iterm eq "NULL"} {
        error "no database pin for $pin in the $check report"
      }
      lappend iterms $iterm
    }
  }
  return $iterms
}

set figures(before) [figures]
set share(before) [slvt_share]
set moves [dict create setup 0 slew 0 capacitance_undone 0 hold_undone 0 hold_slower 0]

# setup
# Each pass gives SLVT to every cell of every path at the slow corner with less than the
# margin of slack, and the passes end when no such path has a cell left to change or the
# SLVT share reaches its ceiling. The timer drops the parasitics of a changed cell's nets
# (a first trial timed the block at 0.0 ps after its swaps and at -120.2 ps on the same
# extraction read again), so each pass ends by reading the extraction again, and the next
# pass sees the routed delays of every net. The margin (in ps, the SDC's unit) is kept for
# the hold passes below, which may slow cells that share a path with a setup path.
set setup_margin 10
set stage_start [clock seconds]
for {set pass 1} {$pass <= 16} {incr pass} {
  set changed 0
  foreach inst [path_cells max slow $setup_margin] {
    if {[swappable $inst] && [change_vt $inst SL]} {
      incr changed
    }
  }
  read_extraction
  puts [format "setup pass %d: %d cells to SLVT, worst slack %.1f ps, SLVT %.1f%%, %d s" $pass \
    $changed [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {100 * [slvt_share]}] [expr {[clock seconds] - $stage_start}]]
  dict incr moves setup $changed
  if {$changed == 0 || [slvt_share] > $slvt_ceiling} {
    break
  }
}

# slew
# A faster driver also gives a sharper edge, so the drivers of the pins over the slew
# limit at the slow corner get SLVT too.
foreach iterm [violating_pins slew slow] {
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal] && [swappable [$driver getInst]] && [change_vt [$driver getInst] SL]} {
      dict incr moves slew
    }
  }
}

# capacitance
# A faster cell has larger input pins. A load that this stage made faster on a net whose
# driver is over its capacitance limit at either corner gets its first threshold voltage
# back, so that the stage adds no pin over the limit.
foreach corner {slow fast} {
  foreach iterm [violating_pins capacitance $corner] {
    foreach load [[$iterm getNet] getITerms] {
      set inst [$load getInst]
      set name [$inst getName]
      if {[$load isInputSignal] && [dict exists $first_master $name]
          && [vt_rank [[$inst getMaster] getName]] > [vt_rank [dict get $first_master $name]]} {
        change_vt $inst [lindex [vt_parts [dict get $first_master $name]] 1]
        dict incr moves capacitance_undone
      }
    }
  }
}
read_extraction

# hold
# A cell that this stage made faster than it was and that lies on a path that misses hold
# at either corner gets its first threshold voltage back. A path that still misses has its
# cells slowed by one step (SLVT to LVT, LVT to RVT) where the worst setup slack through
# the cell keeps a margin (in ps).
set hold_setup_margin 60
for {set pass 1} {$pass <= 4} {incr pass} {
  set undone 0
  set slower 0
  foreach inst [path_cells min {fast slow}] {
    set name [$inst getName]
    if {[dict exists $first_master $name]
        && [vt_rank [[$inst getMaster] getName]] > [vt_rank [dict get $first_master $name]]} {
      lassign [vt_parts [dict get $first_master $name]] base vt
      change_vt $inst $vt
      incr undone
    }
  }
  if {$undone == 0} {
    foreach inst [path_cells min {fast slow}] {
      if {![swappable $inst]} {
        continue
      }
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
      if {$output eq "" || [get_property $output slack_max] < $hold_setup_margin} {
        continue
      }
      lassign [vt_parts [[$inst getMaster] getName]] base vt
      if {[change_vt $inst [dict get {SL L L R R R} $vt]]} {
        incr slower
      }
    }
  }
  read_extraction
  puts "hold pass $pass: $undone cells back to their first threshold voltage, $slower slowed"
  dict incr moves hold_undone $undone
  dict incr moves hold_slower $slower
  if {$undone + $slower == 0} {
    break
  }
}

set figures(after) [figures]

# The same figures on the extraction read once more: both columns must agree, which shows
# that the figures above rest on the extraction of every net.
read_extraction
set figures(extraction) [figures]
set share(after) [slvt_share]

save_stage $vt_stage

# changes and summary
set counts [dict create]
set handle [open $changes_file w]
foreach name [lsort -dictionary [dict keys $first_master]] {
  set now [[[$block findInst $name] getMaster] getName]
  set first [dict get $first_master $name]
  if {$now ne $first} {
    puts $handle "$name $first $now"
    dict incr counts "[lindex [vt_parts $first] 1] to [lindex [vt_parts $now] 1]"
  }
}
close $handle

set handle [open $summary w]
puts $handle "Threshold-voltage ECO on $vt_input: no cell moved, resized, added or removed, no wire changed"
puts $handle ""
puts $handle [format "cells changed           %d (%s)" [llength [split [string trim \
  [exec cat $changes_file]] \n]] [join [lmap {key value} $counts {format "%s %d" $key $value}] ", "]]
puts $handle [format "moves                   setup %d, slew %d, undone for capacitance %d, undone for hold %d, slowed for hold %d" \
  {*}[dict values $moves]]
puts $handle [format "SLVT share              %.1f%% before, %.1f%% after (limit 35%%)" \
  [expr {100 * $share(before)}] [expr {100 * $share(after)}]]
puts $handle ""
puts $handle [format "%-6s %-30s %12s %12s %12s" corner figure before after "read again"]
foreach corner {slow fast} {
  foreach {key label} {
    {setup wns} "setup WNS (ps)" {setup tns} "setup TNS (ps)" {setup endpoints} "setup failing endpoints"
    {hold wns} "hold WNS (ps)" {hold tns} "hold TNS (ps)" {hold endpoints} "hold failing endpoints"
    slew "pins over slew limit" capacitance "pins over capacitance limit"
  } {
    set line [format "%-6s %-30s" $corner $label]
    foreach column {before after extraction} {
      append line [format " %12.1f" [dict get $figures($column) $corner {*}$key]]
    }
    puts $handle $line
  }
}
close $handle
puts [exec cat $summary]
