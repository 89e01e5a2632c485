# Fill, final views and extraction of mcs_top
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_4_vt"}].odb

# The platform gives M8 and M9 no resistance, which stops any power analysis (PSM-0021).
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set block [ord::get_db_block]

# routed database
set unrouted 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] + [$net getBTermCount] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  } else {
    incr routed
  }
}
if {$routed == 0 || $unrouted > 0} {
  error "the ECO database is not routed: $routed nets with wires, $unrouted without"
}

# fill
# Every gap gets a filler of its neighbours' threshold voltage, the largest decap first,
# and the taps stay.
set fill_masters {}
foreach tag $vt_tags {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$tag
  }
  lappend fill_masters FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fill_masters
check_placement -verbose

global_connect
save_stage 6_final

# views
# Fill, decap and tap cells carry no logic and stay out of the simulation netlist.
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_def $results/6_final.def
write_verilog -remove_cells $physical_masters $results/6_final.v

# load_stage reads the SDC as before the tree, so it is read again with port budgets from
# the registers' mean clock arrival. The timer's graph is dropped first, because a second
# set_load on the supply ports crashes it.
set ::clock_tree_built 1
sta::network_changed
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/6_final.sdc

# extraction
# The kit has one set of extraction rules, so both corners get the same parasitics.
# Without the rules file the parasitics are estimated from the global route instead, and
# the report says so.
set extraction_rules $platform/rcx_patterns.rules
set handle [open $reports/6_final_parasitics.txt w]
if {[file exists $extraction_rules]} {
  puts $handle "extracted by OpenRCX with $extraction_rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules
  foreach corner {slow fast} {
    write_spef $results/6_final_$corner.spef
  }
} else {
  puts $handle "estimated from the global route, because $extraction_rules is missing"
  # The estimate writes one file for each corner, named with the corner.
  estimate_parasitics -global_routing -spef_file $results/6_final.spef
}
close $handle
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final_$corner.spef
}

# final reports
set stage 6_final
source [file join [file dirname [info script]] reports.tcl]

file delete $reports/6_final_corners.txt
foreach corner {slow fast} {
  foreach path_delay {max min} {
    tee -file $reports/6_final_corners.txt -append -quiet \
      [list report_checks -path_delay $path_delay -scenes $corner -group_path_count 10 -format end]
  }
}
tee -file $reports/6_final_power.txt -quiet {report_power -scene slow}
