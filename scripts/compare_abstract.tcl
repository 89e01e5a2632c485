# Timing abstract of mcs_top against flat timing of its database, one corner and mode a session
source [file join [file dirname [info script]] .. flow config.tcl]
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
suppress_message STA 1010

# sample ports
set sample_ports {
  func {
    input {enq_valid[0] enq_desc[5] tdi}
    output {enq_ready[2] enq_full[3] xbar_sel[17] rel_ptr[9] rel_valid[0] tdo}
  }
  shift {
    input {scan_in[3]}
    output {scan_out[3]}
  }
}

proc give_up {message} {
  puts "compare_abstract: FAIL, $message"
  exit 1
}

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
if {![dict exists $sample_ports $mode]} {
  give_up "no sample ports for mode $mode"
}
set kit_corner [dict get {slow SS fast FF} $corner]
set abstract_file $::env(VIEWS)/${design}_${mode}_$corner.lib
if {![file readable $abstract_file]} {
  give_up "cannot read $abstract_file"
}

# abstract
set handle [open $abstract_file]
set abstract_text [read $handle]
close $handle

# The text of a Liberty group, from its opening brace to the matching closing one
proc group_text {text start} {
  set open [string first "\{" $text $start]
  set depth 0
  for {set i $open} {$i < [string length $text]} {incr i} {
    switch -- [string index $text $i] {
      "\{" { incr depth }
      "\}" {
        incr depth -1
        if {$depth == 0} {
          return [string range $text $open $i]
        }
      }
    }
  }
  return ""
}

# {related_pin timing_type {table {index values}} ...} for every timing group of a pin
proc abstract_arcs {port} {
  global abstract_text
  set start [string first "pin(\"$port\")" $abstract_text]
  if {$start < 0} {
    return {}
  }
  set pin_text [group_text $abstract_text $start]
  set arcs {}
  set position 0
  while {[set position [string first "timing()" $pin_text $position]] >= 0} {
    set timing_text [group_text $pin_text $position]
    incr position [string length $timing_text]
    regexp {related_pin\s*:\s*"([^"]+)"} $timing_text -> related
    regexp {timing_type\s*:\s*(\w+)} $timing_text -> type
    set tables {}
    foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
      set table_start [string first "$table\(" $timing_text]
      if {$table_start < 0} {
        continue
      }
      set table_text [group_text $timing_text $table_start]
      set index {}
      regexp {index_1\s*\(\s*"([^"]*)"} $table_text -> index
      if {![regexp {values\s*\(\s*"([^"]*)"} $table_text -> values]} {
        give_up "$port: $table without values"
      }
      dict set tables $table [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
    }
    lappend arcs [list $related $type $tables]
  }
  return $arcs
}

proc pin_capacitance {port} {
  global abstract_text
  set start [string first "pin(\"$port\")" $abstract_text]
  if {$start < 0 || ![regexp {capacitance\s*:\s*([-0-9.eE]+)} [group_text $abstract_text $start] -> value]} {
    give_up "$port has no capacitance in the abstract"
  }
  return $value
}

# A one-dimensional table at a load, linear between and beyond its points
proc table_value {table load} {
  lassign $table index values
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  if {[llength $index] != [llength $values] || [llength $index] < 2} {
    return ""
  }
  set i 1
  while {$i < [llength $index] - 1 && [lindex $index $i] < $load} {
    incr i
  }
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# flat timing
read_db $results/6_final.odb
foreach lib [concat $cell_libs($kit_corner) [list $macro_lib]] {
  read_liberty $lib
}
read_spef $results/6_final_$corner.spef

# write_timing_model leaves out the SDC's derates and the driving cells are left out of
# the views, so the constraints are read with both only recorded. The flat figures are
# taken without them first, then with the derates, then with the driving cells as well.
set recorded [dict create set_driving_cell {} set_timing_derate {}]
foreach command {set_driving_cell set_timing_derate} {
  proc ::sta::apply_$command [info args ::sta::$command] [info body ::sta::$command]
  foreach name [list ::sta::$command ::$command] {
    proc $name {args} "dict lappend ::recorded $command \$args"
  }
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# The time of the clock edge that starts a path, from its start's tag
proc launch_edge {path} {
  if {![regexp {(\S+) ([v^]) clk_src} [[$path start_path] tag] -> clock mark]} {
    return ""
  }
  return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

# Setup or hold figure of an input against a clock at the endpoint that binds it. The
# delay counts from the port, so the input delay drops out.
proc input_figures {port clock check transition} {
  set path_delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths -${transition}_from [get_ports $port] -path_delay $path_delay \
    -group_path_count 100000 -endpoint_path_count 1]
  set figures {}
  foreach end $ends {
    if {[$end is_unconstrained] || [$end is_output_delay] || [$end is_path_delay]} {
      continue
    }
    set target [$end target_clk]
    if {$target eq "NULL" || [get_name $target] ne $clock} {
      continue
    }
    set path [$end path]
    set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
    set latency [$end target_clk_delay]
    if {$check eq "setup"} {
      lappend figures [ps [expr {$data - $latency + [$end margin]}]]
    } else {
      lappend figures [ps [expr {$latency - $data + [$end margin]}]]
    }
  }
  if {[llength $figures] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$figures]
}

# Latest clock-to-output of an output, from the edge that launches it
proc output_figure {port transition} {
  set ends [find_timing_paths -${transition}_to [get_ports $port] -path_delay max -group_path_count 1]
  if {[llength $ends] != 1 || [[lindex $ends 0] is_unconstrained]} {
    return ""
  }
  set path [[lindex $ends 0] path]
  set edge [launch_edge $path]
  if {$edge eq ""} {
    return ""
  }
  return [ps [expr {[$path arrival] - $edge}]]
}

# abstract figures
set rows {}
foreach port [dict get $sample_ports $mode input] {
  set arcs [abstract_arcs $port]
  if {[llength $arcs] == 0} {
    give_up "$port has no timing arc in $abstract_file"
  }
  foreach check {setup hold} {
    set found 0
    foreach arc $arcs {
      lassign $arc clock type tables
      if {![string match ${check}_* $type]} {
        continue
      }
      set found 1
      foreach transition {rise fall} {
        if {![dict exists $tables ${transition}_constraint]} {
          give_up "$port $type has no ${transition}_constraint"
        }
        set value [table_value [dict get $tables ${transition}_constraint] 0]
        if {![string is double -strict $value]} {
          give_up "$port $type ${transition}_constraint cannot be read"
        }
        lappend rows [list $port $check $transition $clock $value $value]
      }
    }
    if {!$found} {
      give_up "$port has no $check arc in $abstract_file"
    }
  }
}

foreach port [dict get $sample_ports $mode output] {
  set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e15}]
  set arcs [abstract_arcs $port]
  set own_load [pin_capacitance $port]
  set found 0
  foreach arc $arcs {
    lassign $arc clock type tables
    if {$type ni {rising_edge falling_edge}} {
      continue
    }
    set found 1
    foreach transition {rise fall} {
      if {![dict exists $tables cell_$transition]} {
        give_up "$port $type has no cell_$transition"
      }
      set value [table_value [dict get $tables cell_$transition] $load]
      set own_value [table_value [dict get $tables cell_$transition] $own_load]
      if {![string is double -strict $value] || ![string is double -strict $own_value]} {
        give_up "$port cell_$transition cannot be read"
      }
      lappend rows [list $port output $transition $clock $value $own_value]
    }
  }
  if {!$found} {
    give_up "$port has no clock-to-output arc in $abstract_file"
  }
}

# flat figures
foreach {pass command} {bare {} derated set_timing_derate flat set_driving_cell} {
  if {$command ne ""} {
    if {[llength [dict get $recorded $command]] == 0} {
      give_up "$::env(VIEW_SDC) has no $command"
    }
    foreach arguments [dict get $recorded $command] {
      sta::apply_$command {*}$arguments
    }
  }
  foreach row $rows {
    lassign $row port check transition clock
    if {$check eq "output"} {
      set flat($pass,$port,$check,$transition) [output_figure $port $transition]
    } else {
      set flat($pass,$port,$check,$transition) [input_figures $port $clock $check $transition]
    }
    if {![string is double -strict $flat($pass,$port,$check,$transition)]} {
      give_up "no flat $check path for $port ($transition) against $clock"
    }
  }
}

# table
# Without derates and driving cells an input arc must equal the flat figure of its worst
# endpoint. An output's table is read at the SDC's load, and again at the port's own
# capacitance, where it must equal the flat figure, because the model's arrival already
# holds the SDC's load.
set tolerance 2.0
set report_file $reports/abstract_${mode}_$corner.txt
set handle [open $report_file w]
puts $handle "# mcs_top abstract against flat timing, written by scripts/compare_abstract.tcl"
puts $handle "# [file tail $abstract_file] against 6_final.odb with 6_final_$corner.spef and $::env(VIEW_SDC), in ps"
puts $handle "# no driver: flat without the driving cells, no OCV: without the derates as well,"
puts $handle "# own load: the abstract's output table at the port's own capacitance"
puts $handle [format "%-13s %-5s %-13s %9s %9s %10s  %9s %9s %9s %8s" port clock arc abstract flat difference \
  "no driver" "no OCV" "own load" residual]
set mismatches {}
foreach row $rows {
  lassign $row port check transition clock abstract own_load_abstract
  set flat_figure $flat(flat,$port,$check,$transition)
  set derated $flat(derated,$port,$check,$transition)
  set bare $flat(bare,$port,$check,$transition)
  set arc [expr {$check eq "output" ? "clk-out $transition" : "$check $transition"}]
  set residual [expr {$own_load_abstract - $bare}]
  puts $handle [format "%-13s %-5s %-13s %9.1f %9.1f %10.1f  %9.1f %9.1f %9.1f %8.1f" $port $clock $arc \
    $abstract $flat_figure [expr {$abstract - $flat_figure}] $derated $bare $own_load_abstract $residual]
  if {abs($residual) > $tolerance} {
    lappend mismatches "$port $arc"
  }
}
close $handle
if {[llength $mismatches] > 0} {
  give_up "[llength $mismatches] arcs differ from flat timing by more than $tolerance ps without derates and driving cells: [join $mismatches ", "]"
}
puts "compare_abstract: PASS, [llength $rows] arcs of $mode at $corner in $report_file"
