# Timing, utilization and cell reports of a placed or routed stage, named by $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc registers_matching {pattern} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Register names without bit indices and the mapping suffix, to group paths by RTL signal
proc register_name {pin} {
  set name [get_full_name $pin]
  regsub {/[^/]*$} $name {} name
  regsub {\$.*$} $name {} name
  regsub -all {\\?\[\d+\\?\]} $name {} name
  return $name
}

# cells and area
set cells 0
set flops 0
set buffers 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    incr flops
  }
  if {[regexp {^(BUF|HB)} $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
  set cell_area [expr {$cell_area + $area}]
}

# central quarter
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set span_x0 [expr {[microns [$core xMin]] + [lindex $central_span 0] * $core_width}]
set span_x1 [expr {[microns [$core xMin]] + [lindex $central_span 1] * $core_width}]
set central_cells 0.0
set central_macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set x1 [microns [$box xMax]]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set overlap [expr {min($x1, $span_x1) - max($x0, $span_x0)}]
    if {$overlap > 0} {
      set central_macros [expr {$central_macros + $overlap * [microns [$box getDY]]}]
    }
  } elseif {($x0 + $x1) / 2 >= $span_x0 && ($x0 + $x1) / 2 < $span_x1} {
    set central_cells [expr {$central_cells + $area}]
  }
}
set central_free [expr {($span_x1 - $span_x0) * $core_height - $central_macros}]
set central_utilization [expr {100 * $central_cells / $central_free}]
set overall_utilization [expr {100 * $cell_area / ($core_width * $core_height - $macro_area)}]

set handle [open $reports/${stage}_summary.txt w]
puts $handle [format "cells                  %d" $cells]
puts $handle [format "flops                  %d" $flops]
puts $handle [format "buffers                %d" $buffers]
puts $handle [format "cell area              %.1f um2" $cell_area]
puts $handle [format "SLVT share             %.1f%%" [expr {100.0 * $slvt / $cells}]]
puts $handle [format "utilization            %.1f%% of the free core" $overall_utilization]
puts $handle [format "central quarter        %.1f%% (%.1f um2 of cells in %.1f um2)" \
  $central_utilization $central_cells $central_free]
puts $handle [format "setup WNS at SS        %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $handle [format "setup TNS at SS        %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
close $handle

# timing at SS
# tee takes one command
file delete $reports/${stage}_timing.txt
tee -file $reports/${stage}_timing.txt -append -quiet {report_wns}
tee -file $reports/${stage}_timing.txt -append -quiet {report_tns}
tee -file $reports/${stage}_timing.txt -append -quiet {report_checks -path_delay max -group_path_count 20 -format end}
tee -file $reports/${stage}_timing.txt -append -quiet {report_checks -path_delay max -path_group clk -group_path_count 3 -fields {slew cap fanout} -digits 1}

# iteration part A, free mask to request registers
set part_a_command [list report_checks -path_delay max -from [registers_matching $part_a_from] \
  -to [registers_matching $part_a_to] -fields {slew cap fanout} -digits 1]
tee -file $reports/${stage}_part_a.txt -quiet $part_a_command

# worst paths grouped by register, with their logic depth
set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  if {$slack > 0} {
    break
  }
  set depth 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_driver] && [get_full_name [$pin instance]] ne ""} {
      incr depth
    }
  }
  set key [list [register_name [get_property $path startpoint]] [register_name [get_property $path endpoint]]]
  if {![dict exists $groups $key]} {
    dict set groups $key [list $slack 0 $depth]
  }
  lassign [dict get $groups $key] worst count deepest
  dict set groups $key [list $worst [incr count] [expr {max($deepest, $depth)}]]
}
set handle [open $reports/${stage}_failing_paths.txt w]
puts $handle [format "%9s %6s %6s  %s" "slack ps" paths depth "from -> to"]
dict for {key value} $groups {
  lassign $value worst count deepest
  puts $handle [format "%9.1f %6d %6d  %s -> %s" $worst $count $deepest {*}$key]
}
close $handle

puts [exec cat $reports/${stage}_summary.txt]
