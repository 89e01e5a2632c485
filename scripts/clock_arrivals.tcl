# Rising arrival of clk at every register and SRAM clock pin of mcs_top, by unit, with the
# earliest and latest sinks and the tree path to each of them. It traces where the skew
# comes from and judges nothing; the skew check is check_clocks.tcl.
# (openroad -no_init -exit; INPUT_ODB, CORNER SS or FF, MODE, and SPEF_FILE, or none for
# the placement estimate of a database without routes, or "guides" for the estimate from
# a global route saved in the database; SINKS_LISTED and TRACE_SINKS)
source [file join [file dirname [info script]] check_common.tcl]

set results [environment RESULTS build/mcs_top]
set ::env(RESULTS) $results
source flow/config.tcl

set input_odb [environment INPUT_ODB $results/6_final.odb]
set corner [environment CORNER SS]
set mode [environment MODE func]
set spef [environment SPEF_FILE ""]
set sdc constraints/$mode.sdc
foreach file [concat [list $input_odb $sdc] [expr {$spef in {"" guides} ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    give_up clock_arrivals "cannot read $file"
  }
}

read_db $input_odb
foreach lib [concat $cell_libs($corner) [list $macro_lib]] {
  read_liberty $lib
}
source $platform/setRC.tcl
# The estimate needs the timer's graph, and the SDC's loads on a built graph crash the
# timer, so the SDC comes first there; the SPEF is read before it, as check_clocks does.
set ::clock_tree_built 1
if {$spef eq "guides"} {
  # a global route saved in the database: every net estimated from its guides
  read_sdc $sdc
  estimate_parasitics -global_routing
  set parasitics "global-route estimate"
} elseif {$spef eq ""} {
  read_sdc $sdc
  estimate_parasitics -placement
  set parasitics "placement estimate"
} else {
  read_spef $spef
  read_sdc $sdc
  set parasitics $spef
}
set_propagated_clock [all_clocks]
unset_timing_derate
tee -quiet -variable slack {report_worst_slack -max}
puts "clock_arrivals: $input_odb, $parasitics, mode $mode, corner $corner, derates off"

# latest rising arrival of clk at a pin in ps, or "" where clk does not reach it rising
proc clk_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string first " clk ^ (clock prop) " [$path tag]] >= 0} {
      set time [expr {[$path arrival] * 1e12}]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
  }
  $paths finish
  return $latest
}

# the unit of an instance: its first level, with the bank number kept
proc unit_of {name} {
  if {[regexp {^(g_bank\[\d+\]|u_[a-z_]+)\.} $name -> unit]} {
    return $unit
  }
  return top
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  set time [clk_arrival $pin]
  if {$time ne ""} {
    lappend sinks [list $time [get_full_name $pin]]
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach port {rclk wclk} {
      set time [clk_arrival [get_pins "[$inst getName]/$port"]]
      if {$time ne ""} {
        lappend sinks [list $time "[$inst getName]/$port"]
      }
    }
  }
}
if {[llength $sinks] == 0} {
  give_up clock_arrivals "clk reaches no sink rising"
}
set sinks [lsort -real -index 0 $sinks]

set units [dict create]
foreach sink $sinks {
  lassign $sink time name
  dict lappend units [unit_of $name] $time
}
puts [format "%-14s %7s %9s %9s %9s %9s" unit sinks earliest mean latest spread]
dict for {unit times} $units {
  set sum 0.0
  foreach time $times {
    set sum [expr {$sum + $time}]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "%-14s %7d %9.1f %9.1f %9.1f %9.1f" $unit [llength $times] $low \
    [expr {$sum / [llength $times]}] $high [expr {$high - $low}]]
}
set low [lindex $sinks 0 0]
set high [lindex $sinks end 0]
puts [format "%-14s %7d %9.1f %9s %9.1f %9.1f" all [llength $sinks] $low "" $high [expr {$high - $low}]]

# arrivals by 10 ps bins
puts "\nsinks by arrival (10 ps bins)"
set bins [dict create]
foreach sink $sinks {
  set bin [expr {int(floor([lindex $sink 0] / 10.0)) * 10}]
  dict incr bins $bin
}
dict for {bin count} $bins {
  puts [format "%6d ps %6d" $bin $count]
}

set count [environment SINKS_LISTED 10]
puts "\nearliest sinks"
foreach sink [lrange $sinks 0 [expr {$count - 1}]] {
  puts [format "%9.1f  %s" {*}$sink]
}
puts "\nlatest sinks"
foreach sink [lrange $sinks end-[expr {$count - 1}] end] {
  puts [format "%9.1f  %s" {*}$sink]
}

# tree path to a sink: from the sink back to the clk port, each stage's driver with its
# master, location and the arrival at its output
proc tree_path {pin_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # the database escapes the brackets of flattened names, the timer's names do not
  regexp {^(.*)/([^/]+)$} $pin_name -> inst_name port
  set iterm [$block findITerm "[string map {[ \\[ ] \\]} $inst_name]/$port"]
  if {$iterm eq "NULL"} {
    set iterm [$block findITerm $pin_name]
  }
  if {$iterm eq "NULL"} {
    return [list "no pin $pin_name in the database"]
  }
  set stages {}
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      lappend stages [format "%9s  %s (port)" "" [[lindex [$net getBTerms] 0] getName]]
      break
    }
    set inst [$driver getInst]
    set output "[$inst getName]/[[$driver getMTerm] getName]"
    lassign [$inst getLocation] x y
    lappend stages [format "%9.1f  %-60s %-22s (%.1f, %.1f)" [clk_arrival [get_pins $output]] \
      $output [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    # follow the input that clk reaches
    set next "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
        set name "[$inst getName]/[[$candidate getMTerm] getName]"
        if {[clk_arrival [get_pins $name]] ne ""} {
          set next $candidate
          break
        }
      }
    }
    set iterm $next
  }
  return $stages
}

# TRACE_SINKS adds clock pins by name, to follow the same sinks in another database.
set traced [list [lindex $sinks 0] [lindex $sinks end]]
foreach name [environment TRACE_SINKS ""] {
  lappend traced [list [clk_arrival [get_pins $name]] $name]
}
foreach sink $traced {
  lassign $sink time name
  puts [format "\ntree path to %s (%.1f ps)" $name $time]
  foreach stage [tree_path $name] {
    puts $stage
  }
}
