# OpenROAD session setup for mcs_top
source [file join [file dirname [info script]] config.tcl]
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
suppress_message STA 1111

set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# The central quarter of the length, where the match unit and banks 3 and 4 meet
set central_span {0.375 0.625}

# iteration part A, from the free mask to the request registers
set part_a_from {u_match.*free*}
set part_a_to {u_match.*request*}

define_corners slow fast
foreach lib [concat $cell_libs(SS) [list $macro_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $cell_libs(FF) [list $macro_lib]] {
  read_liberty -corner fast $lib
}

# A name in the SDC that matches nothing is only a warning to the timer, so the SDC's
# messages are caught and such a warning stops the flow.
proc read_constraints {} {
  global reports
  set ::clock_tree_built 0
  tee -variable text [list read_sdc $::env(SDC_FILE)]
  set misses [regexp -all -inline -line {^.*STA-0\d+.*(?:not found|no valid objects).*$} $text]
  if {[llength $misses] > 0} {
    error "the SDC names objects that do not exist:\n[join $misses \n]"
  }
}

# Unconstrained endpoints, unclocked registers and loops stop the flow. Inputs without a
# delay, such as the asynchronous resets, are only listed.
proc check_constraints {} {
  global reports
  tee -variable text {check_setup -verbose}
  set handle [open $reports/check_setup.txt w]
  puts $handle $text
  close $handle
  foreach pattern {{unconstrained endpoint} {unclocked} {combinational loop}} {
    if {[string match "*$pattern*" $text]} {
      error "check_setup found $pattern problems, see $reports/check_setup.txt"
    }
  }
}

# Cells that the repair commands add inside one of the match unit's regions join its
# group, because the legalizer would otherwise have to push every one of them out.
proc join_fence {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend regions [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }

    # Only cells that repair added join; a unit's own cell that strayed into a region is
    # moved out by legalization instead.
    if {[regexp {^(u_|g_bank)} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach entry $regions {
      lassign $entry group x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "cells joining the match regions: $joined"
}

proc load_stage {odb} {
  global platform
  read_db $odb
  read_constraints
  source $platform/setRC.tcl
}

proc save_stage {name} {
  global results
  write_db $results/$name.odb
}
