# Skew and insertion delay of clk and tck in one mode at one corner, on the final database
# and its SPEF (openroad -no_init -exit, CLOCK_MODE and CLOCK_CORNER set)
source [file join [file dirname [info script]] check_common.tcl]

# limits of the plan's clocking section, in ps, at both corners
set skew_limit 95
set insertion_limit 600

# tck reaches the TAP registers only outside the scan modes
set mode_clocks {func {clk tck} mbist {clk tck} shift clk capture clk}

set results [environment RESULTS build/mcs_top]
set ::env(RESULTS) $results
source flow/config.tcl

set input_odb [environment INPUT_ODB $results/6_final.odb]
set mode [environment CLOCK_MODE ""]
set corner [environment CLOCK_CORNER ""]
set check_pending [read_pending check_clocks signoff/pending]

if {![dict exists $mode_clocks $mode]} {
  give_up check_clocks "CLOCK_MODE is '$mode', not one of [dict keys $mode_clocks]"
}
if {$corner ni {SS FF}} {
  give_up check_clocks "CLOCK_CORNER is '$corner', not SS or FF"
}
set spef [environment SPEF_FILE $results/6_final_[dict get {SS slow FF fast} $corner].spef]
set sdc constraints/$mode.sdc
foreach file [list $input_odb $spef $sdc] {
  if {![file readable $file]} {
    give_up check_clocks "cannot read $file"
  }
}

read_db $input_odb
if {[ord::get_db_block] eq "NULL"} {
  give_up check_clocks "$input_odb holds no block"
}
foreach lib [concat $cell_libs($corner) [list $macro_lib]] {
  read_liberty $lib
}
if {[catch {read_spef $spef} message]} {
  give_up check_clocks "cannot read $spef: $message"
}

# The SDC takes the port budgets from the propagated tree once this is set.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up check_clocks "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# Skew is the tree's own here, so the OCV derates are taken off. The timing sign-off
# applies them to every path.
unset_timing_derate
puts "check_clocks: $input_odb, $spef, mode $mode, corner $corner"

# rising-edge latency at a macro clock pin, early and late, in ps
proc macro_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string first " $clock ^ (clock prop) " [$path tag]] >= 0} {
        lappend times [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $times
}

# SRAM clock pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach port {rclk wclk} {
      lappend macro_clock_pins [get_pins "[$inst getName]/$port"]
    }
  }
}

# The path queries need arrivals, which a timing report computes.
tee -quiet -variable slack {report_worst_slack -max}

# OpenSTA gives the latency range over the register clock pins for each pair of source
# and sink edges. The macros' write clock pins have no clock-to-output arc, so they count
# as no register, and every macro clock pin is added to the rising pair here.
foreach clock [dict get $mode_clocks $mode] {
  tee -quiet -variable text [list report_clock_latency -clocks $clock -digits 1]
  set ranges [dict create]
  set pair ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(rise|fall) -> (rise|fall)\s*$} $line -> from to]} {
      set pair "$from $to"
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> early late] && $pair ne ""} {
      dict set ranges $pair [list $early $late]
    }
  }

  set macro_sinks 0
  foreach pin $macro_clock_pins {
    set times [macro_latency $pin $clock]
    if {[llength $times] == 0} {
      continue
    }
    incr macro_sinks
    set range [concat $times [expr {[dict exists $ranges "rise rise"] ? [dict get $ranges "rise rise"] : {}}]]
    dict set ranges "rise rise" [list [tcl::mathfunc::min {*}$range] [tcl::mathfunc::max {*}$range]]
  }

  set where "${clock}_${mode}_$corner"
  if {[dict size $ranges] == 0} {
    record_check skew_$where 0 "$clock reaches no register in $mode"
    continue
  }
  set skew 0.0
  set insertion 0.0
  dict for {pair range} $ranges {
    lassign $range early late
    set skew [expr {max($skew, $late - $early)}]
    set insertion [expr {max($insertion, $late)}]
  }
  record_check skew_$where [expr {$skew <= $skew_limit}] [format \
    "%.1f ps over registers and %d macro clock pins, worst of %d edge pairs (limit %d ps)" \
    $skew $macro_sinks [dict size $ranges] $skew_limit]
  record_check insertion_$where [expr {$insertion <= $insertion_limit}] \
    [format "%.1f ps to the latest sink (limit %d ps)" $insertion $insertion_limit]
}

finish check_clocks
