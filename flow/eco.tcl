# Timing repair of the routed mcs_top, and a new global and detailed route of every net
source [file join [file dirname [info script]] setup.tcl]

# The stage runs in three sessions: ECO_STEP=repair (flow's SDC), ECO_STEP=shift (hold in
# the scan shift mode) and ECO_STEP=route. The router alone needs up to 43 GB, so its
# session carries neither the timer nor the parasitics of the repair.
set eco_step $::env(ECO_STEP)
# The flow runs one round (5_3_eco) on the detailed route's database. A second round
# (ECO_INPUT=5_3_eco ECO_STAGE=5_4_eco) repairs the first round's route with every net
# extracted from its wires; run 14 ran it by hand, and its route lost what its repair
# reached as the first round's did, so the flow leaves it out.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_2_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_3_eco"}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 15}]
set flow_dir [file dirname [file normalize [info script]]]
set steps_report $reports/${eco_stage}_steps_$eco_step.txt
set step_start [clock seconds]
file delete $steps_report

proc step_done {name} {
  global steps_report step_start
  set peak 0
  set handle [open /proc/self/status]
  regexp -line {^VmHWM:\s+(\d+)} [read $handle] -> peak
  close $handle
  set now [clock seconds]
  set handle [open $steps_report a]
  puts $handle [format "%-28s %6d s   peak %5.1f GB" $name [expr {$now - $step_start}] \
    [expr {$peak / 1048576.0}]]
  close $handle
  set step_start $now
}

# load_stage reads the SDC as before the tree, so it is read again with port budgets from
# the registers' mean clock arrival. The timer's graph is dropped first, because a second
# set_load on the supply ports crashes it.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  sta::network_changed
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
}

# The kit has one set of extraction rules, so both corners get the same parasitics. The
# timer keeps them reduced, and the extractor's own network is dropped from the database
# once written, so that it is not saved with the database.
proc extract_routes {} {
  global platform results eco_stage
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/${eco_stage}.spef
  foreach net [[ord::get_db_block] getNets] {
    $net destroyParasitics
  }
  foreach corner {slow fast} {
    read_spef -corner $corner -reduce $results/${eco_stage}.spef
  }
}

# Setup and hold of each corner in ps, and the pins over their slew or capacitance limit
proc timing_figures {} {
  set figures [dict create]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      dict set figures $corner $check wns [expr {1e12 * min(0, [sta::worst_slack_scene $scene $min_max])}]
      dict set figures $corner $check tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
      dict set figures $corner $check endpoints [llength [find_timing_paths -path_delay $min_max \
        -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]]
    }
    tee -variable text -quiet [list report_check_types -scenes $corner -violators -max_slew -max_capacitance]
    foreach check {slew capacitance} {
      dict set figures $corner $check pins 0
      dict set figures $corner $check worst 0.0
    }
    set check ""
    foreach line [split $text \n] {
      if {[regexp {^max (slew|capacitance)} $line -> check]} {
        continue
      }
      if {$check ne "" && [regexp {^\S+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)} $line -> limit value]} {
        dict with figures $corner $check {
          incr pins
          set worst [expr {max($worst, $value)}]
        }
      }
    }
  }
  return $figures
}

# Worst hold slack over both corners in ps
proc worst_hold {} {
  set worst 1
  foreach corner {slow fast} {
    set worst [expr {min($worst, [sta::worst_slack_scene [sta::find_scene $corner] min])}]
  }
  return [expr {1e12 * $worst}]
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Added, resized and removed cells between two snapshots
proc cell_changes {before after} {
  set added 0
  set resized 0
  dict for {name master} $after {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne $master} {
      incr resized
    }
  }
  set removed 0
  dict for {name master} $before {
    if {![dict exists $after $name]} {
      incr removed
    }
  }
  return [list $added $resized $removed]
}

proc pin_list {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Master, location and orientation of every cell
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Pins of every signal and clock net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins [$net getName] [pin_list $net]
    }
  }
  return $pins
}

# Legalization of new and resized cells. Unchanged cells are locked so that the placer
# leaves their routes alone, and placed again afterwards.
proc legalize_changed {original_cells} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $original_cells $name]
        && [lindex [dict get $original_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_fence
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of changed nets. A net loses its wires when its pins changed, or when one of its
# cells moved or was resized. New nets have none. Returns the number of nets that lost
# their wires and the number of new nets.
proc clear_changed_wires {original_cells original_pins} {
  set block [ord::get_db_block]
  set changed_cells [dict create]
  dict for {name state} [cell_states] {
    if {![dict exists $original_cells $name] || [dict get $original_cells $name] ne $state} {
      dict set changed_cells $name 1
    }
  }
  set rerouted 0
  set new_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $original_pins $name]} {
      incr new_nets
      continue
    }
    set changed [expr {[dict get $original_pins $name] ne [pin_list $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
    if {$changed} {
      incr rerouted [destroy_wire $net]
    }
  }
  return [list $rerouted $new_nets]
}

# Start of a repair session: the database with the tree's constraints, the cells that
# repair may not use, and the routing layers of the incremental global route
proc open_for_repair {odb} {
  global dont_use min_routing_layer max_routing_layer min_clock_layer
  load_stage $odb
  set_dont_use $dont_use
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  read_tree_constraints
}

# End of a repair session: new and resized cells are legalized, the changed nets lose
# their wires, the global route gives them guides, and the database is saved. An
# incremental route fits the changed nets into what the other nets' guides leave. A full
# route takes every wire off first, since the global router leaves a net with wires as
# it is and counts its wires as used, and routes every net again, as the route stage
# does. Returns the number of nets that lost their wires for a change and the number of
# new nets.
proc place_and_guide_changes {original_cells original_pins congestion_report route} {
  global platform min_routing_layer max_routing_layer min_clock_layer eco_stage
  legalize_changed $original_cells
  step_done "detailed placement"
  lassign [clear_changed_wires $original_cells $original_pins] rerouted new_nets
  puts "wires removed from $rerouted changed nets, $new_nets new nets"
  step_done "changed nets"
  if {$route eq "incremental"} {
    global_route -end_incremental -congestion_report_file $congestion_report
    step_done "incremental global route"
  } else {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK}} {
        destroy_wire $net
      }
    }
    step_done "all wires removed"
    source [file join $::flow_dir grt_layers.tcl]
    global_route -congestion_report_file $congestion_report -congestion_iterations 15 \
      -allow_congestion -verbose -critical_nets_percentage 10 -resistance_aware
    step_done "global route"
  }
  save_stage ${eco_stage}_repair
  step_done save
  return [list $rerouted $new_nets]
}

set figures_file $results/${eco_stage}_repair.figures

# repair session
if {$eco_step eq "repair"} {
  open_for_repair $results/${eco_input}.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  step_done load

  # cells and net pins before repair
  set original_cells [cell_states]
  set original_pins [net_pins]

  # Tie cells beside their loads. The scan stage makes one tie per constant pin before
  # placement, and the placer left some of them far from the pin they hold: on run 13's
  # final database the ties of the four lane reset synchronizers sat within 45 um of the
  # west edge, up to 221 um from their RESETN pins, and lane 3's pin had 836 ps of slew at
  # SS, the worst of the block. Repair of slew leaves constant nets alone, so every tie is
  # made again beside its load, and the new ties are legalized with the other new cells.
  # This runs before the parasitics are made, since after them it left the estimator
  # inconsistent (EST-0104), so the timing before repair already has the new ties.
  set ties_moved 0
  foreach tie [list $tie_low $tie_high] {
    set cell [lindex [get_lib_cells [lindex $tie 0]] 0]
    set library [get_name [get_property $cell library]]
    set before [llength [get_cells -hierarchical -filter "ref_name == [lindex $tie 0]"]]
    repair_tie_fanout -separation 1 $library/[lindex $tie 0]/[lindex $tie 1]
    incr ties_moved $before
  }
  # A new tie joins the fence group of the cell that it holds: the legalizer moves a cell
  # of no group out of a fence, and the match fence is wider than its reach (run 14's
  # first try stopped on DPL-0036 for two ties of u_match).
  set ties_joined 0
  foreach inst [$block getInsts] {
    if {[dict exists $original_cells [$inst getName]]
        || ![regexp {^TIE} [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set group [[$load getInst] getGroup]
        if {[$load getInst] ne $inst && $group ne "NULL"} {
          $group addInst $inst
          incr ties_joined
          break
        }
      }
    }
  }
  puts "tie cells made again: $ties_moved; joining their load's fence group: $ties_joined"
  step_done "tie cells"

  # Nets that repair creates or changes have no extracted parasitics, and with no estimate
  # behind them the timer saw them as bare pins: on run 10 the slew repair chose a BUFx2
  # for a 134 um net of the release bus, which then gave -603 ps at SS once routed. The
  # placement estimate is made first, so that repair estimates each net it touches from
  # its Steiner tree, and the extraction then replaces it on every routed net.
  estimate_parasitics -placement
  extract_routes
  step_done extraction
  set before_repair [timing_figures]
  step_done "timing before repair"

  # repair at both corners
  # Slew and capacitance come first, since the long routed nets are most of the setup miss.
  set masters(start) [cell_masters]
  repair_design -verbose
  set masters(design) [cell_masters]
  step_done "slew and capacitance repair"

  # Every move on a routed database costs a reroute, so setup repair is held to the worst
  # half of the endpoints and half the moves of the tree stage. It keeps the buffers: at
  # run 10's global route each removed buffer let a long net be rerouted and cost 40 to
  # 80 ps at once, and the incremental router later stopped on a corrupt edge usage.
  # A second round may repair with a margin, for the step from its extraction to the new
  # route (run 13: -20.2 ps after repair, -182.5 ps after the route; run 14 with 20 ps:
  # -5.6 ps after repair, -170.5 ps after the route).
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 50 \
    -max_iterations 400 -verbose
  set masters(setup) [cell_masters]
  step_done "setup repair"

  # The margin covers the step from the reduced parasitics of the old wires to the new route.
  repair_timing -hold -hold_margin $hold_margin -verbose
  set masters(hold) [cell_masters]
  step_done "hold repair"

  set after_repair [timing_figures]
  step_done "timing after repair"

  # The changed nets are routed with all others in a new global route. On run 12 the
  # incremental global route fitted them into what the other nets' guides left, round the
  # crowded middle band: repair had reached -20.2 ps at SS with the changed nets estimated
  # from their placement, and the route gave -318.3 ps. On its worst path the slew buffer
  # wire24098 drove u_output 134 um away over guides of 479 pieces that climbed from M2 to
  # M7 and back; the net was routed at 345 um, with 262 ps of wire delay and 786 ps of
  # slew at its load (the net it replaced had been routed at 175 um). A global route of
  # the changed nets alone, with the other nets' wires in place, left 536 overflow and
  # -280.9 ps at SS on the guides (run 13's first try).
  lassign [place_and_guide_changes $original_cells $original_pins \
    $reports/${eco_stage}_congestion.rpt full] rerouted new_nets

  # Timing on the new guides, every net estimated from its global route. It reads more
  # pessimistic than the extraction of the routed nets: on run 12's repaired database,
  # -578.0 ps at SS against -318.3 ps after its route.
  estimate_parasitics -global_routing
  set on_guides [timing_figures]
  step_done "timing on the global route"

  # repair report
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  set stage_hold_area 0.0
  set stage_hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {[regexp {^hold\d+$} $name]} {
      incr hold_count
      set hold_area [expr {$hold_area + $area}]
    }
    if {[dict exists $masters(hold) $name] && ![dict exists $masters(setup) $name]} {
      incr stage_hold_count
      set stage_hold_area [expr {$stage_hold_area + $area}]
    }
  }

  set handle [open $reports/${eco_stage}_repair.txt w]
  puts $handle [format "%-24s %8s %8s %8s" repair added resized removed]
  foreach {label from to} {"slew and capacitance" start design setup design setup hold setup hold} {
    puts $handle [format "%-24s %8d %8d %8d" $label {*}[cell_changes $masters($from) $masters($to)]]
  }
  puts $handle ""
  puts $handle [format "hold buffers added      %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
    $stage_hold_count $stage_hold_area [expr {100 * $stage_hold_area / $cell_area}] $cell_area]
  puts $handle [format "hold buffers in all     %d, %.1f um2, %.2f%% of cells (limit 8%%)" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}]]
  puts $handle [format "nets to route           %d changed, %d new" $rerouted $new_nets]
  puts $handle [format "tie cells made again    %d, %d of them in a fence group" $ties_moved $ties_joined]
  puts $handle [format "margins                 setup %s ps, hold %s ps" $setup_margin $hold_margin]
  close $handle
  puts [exec cat $reports/${eco_stage}_repair.txt]

  set handle [open $figures_file w]
  puts $handle [list $before_repair $after_repair $on_guides]
  close $handle
} elseif {$eco_step eq "shift"} {
  # shift session
  # Hold in scan shift. The flow's SDC leaves test_mode and scan_en free, and its port
  # budgets count from the register nearest the mean clock arrival of that view. The
  # shift mode picks another register: on run 10's final database scan_in[15] into
  # u_tap.data_shift[11] held by 20.8 ps at SS in the flow's view and missed by 52 ps in
  # sign-off's shift mode. A port delay with a reference pin cannot be replaced once set,
  # so the shift mode's SDC is read in a session of its own, on the repaired database.
  set ::env(SDC_FILE) [file join [file dirname $::env(SDC_FILE)] shift.sdc]
  open_for_repair $results/${eco_stage}_repair.odb
  set block [ord::get_db_block]
  step_done load

  # Every chain flop must be timed in shift, those behind the clock gates too, or this
  # session repairs no hold into them.
  tee -variable text {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
  set handle [open $reports/${eco_stage}_shift_check_setup.txt w]
  puts $handle $text
  close $handle
  if {[regexp {unconstrained endpoint|unclocked|combinational loop} $text]} {
    error "check_setup in the shift mode found unconstrained or unclocked pins, see\
      $reports/${eco_stage}_shift_check_setup.txt"
  }

  # Routed nets keep the repair session's extraction; the nets that the repair changed or
  # added are estimated from their placement.
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner -reduce $results/${eco_stage}.spef
  }
  step_done parasitics

  set original_cells [cell_states]
  set original_pins [net_pins]
  set masters(start) [cell_masters]
  set shift_before [worst_hold]
  global_route -start_incremental

  # The flow's view gave every path it times 15 ps of hold margin, so the smaller margin
  # here leaves those paths alone and repairs what only scan shift sees. Setup cannot
  # bind at the shift period, which is why the flow's view is not left to this session.
  repair_timing -hold -hold_margin 5 -verbose
  set masters(hold) [cell_masters]
  set shift_after [worst_hold]
  step_done "hold repair"

  lassign [place_and_guide_changes $original_cells $original_pins \
    $reports/${eco_stage}_shift_congestion.rpt incremental] rerouted new_nets

  set handle [open $reports/${eco_stage}_repair.txt a]
  puts $handle ""
  puts $handle [format "shift mode hold         %.1f ps before, %.1f ps after (both corners)" \
    $shift_before $shift_after]
  puts $handle [format "shift hold repair       %d added, %d resized, %d removed" \
    {*}[cell_changes $masters(start) $masters(hold)]]
  puts $handle [format "shift nets to route     %d changed, %d new" $rerouted $new_nets]
  close $handle
  puts [exec cat $reports/${eco_stage}_repair.txt]
} else {
  # route session
  read_db $results/${eco_stage}_repair.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer
  step_done load

  # Every net is routed again from its guides. With the old wires loaded, the router's
  # first pass on run 10 had done track assignment for all nets and held 45 GB at 12
  # threads by a fifth of the pass (a route from the guides: 24 GB there, 40.5 GB at its
  # peak), so it was stopped before the machine ran out of memory.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      incr cleared [destroy_wire $net]
    }
  }
  puts "wires removed from $cleared nets; the guides stay"
  step_done "wires removed"

  # The clock trunk's nets come from the tree stage with a rule of double width and
  # spacing, which the global route keeps. Where such a wire of two tracks meets a via or
  # a pin of one track, their union on the layer is no rectangle, and the router's
  # checker marks it (Rect Only). On run 15 the route with that rule left 110 to 226
  # markers after each of its passes 10 to 25, 108 to 177 of them Rect Only on these
  # nets, and was stopped. The nets are routed with double spacing at the layers' own
  # width instead.
  set narrowed {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
      continue
    }
    foreach layer [[ord::get_db_tech] getLayers] {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
        lappend narrowed [$net getName]
        break
      }
    }
  }
  if {[llength $narrowed] > 0} {
    create_ndr -name clock_trunk_spacing -spacing *2
    foreach name $narrowed {
      assign_ndr -ndr clock_trunk_spacing -net $name
    }
  }
  puts "double spacing at the layers' width on [llength $narrowed] nets: [lsort -dictionary $narrowed]"

  # The router can stop with DRT-1231, a pin without an access point, on a net that repair
  # did not touch. That net loses its wires too and the route is run once more.
  set route_options [list -output_drc $reports/${eco_stage}_drc.rpt -drc_report_iter_step 5 -verbose 1]
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    lappend route_options -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
  }
  set route_log $reports/${eco_stage}_route.log
  if {[catch {tee -file $route_log [list detailed_route {*}$route_options]} message]} {
    set handle [open $route_log]
    set lines [regexp -all -inline -line {^.*DRT-1231.*$} [read $handle]]
    close $handle
    set stranded 0
    foreach line $lines {
      foreach word [regexp -all -inline {[^\s(),]+/[^\s(),]+} $line] {
        set iterm [$block findITerm $word]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          incr stranded [destroy_wire [$iterm getNet]]
        }
      }
    }
    if {$stranded == 0} {
      error "detailed route failed: $message"
    }
    puts "DRT-1231: wires removed from $stranded more nets"
    tee -file $route_log [list detailed_route {*}$route_options]
  }
  step_done "detailed route"

  save_stage $eco_stage
  file delete $results/${eco_stage}_repair.odb
  step_done save

  read_constraints
  source $platform/setRC.tcl
  read_tree_constraints
  extract_routes
  set after_route [timing_figures]
  step_done "timing after route"

  # summary
  set markers 0
  if {[file exists $reports/${eco_stage}_drc.rpt]} {
    set handle [open $reports/${eco_stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
      incr unrouted
    }
  }
  set handle [open $figures_file]
  lassign [read $handle] before_repair after_repair on_guides
  close $handle

  set summary $reports/${eco_stage}_summary.txt
  set handle [open $summary w]
  puts $handle [format "router markers          %d" $markers]
  puts $handle [format "unrouted nets           %d" $unrouted]
  if {[info exists ::env(ECO_ROUTE_ITERATIONS)] && $::env(ECO_ROUTE_ITERATIONS) ne ""} {
    puts $handle [format "router passes           %d (bounded)" [expr {$::env(ECO_ROUTE_ITERATIONS) + 1}]]
  }
  puts $handle ""
  puts $handle "Parasitics are extracted with the kit's rules before repair and after the route. After"
  puts $handle "repair, the nets that repair changed or added are estimated from their placement and the"
  puts $handle "others keep the old extraction; on the global route, every net is estimated from its guides."
  puts $handle ""
  puts $handle [format "%-6s %-30s %12s %12s %12s %12s" corner figure before "after repair" \
    "global route" "after route"]
  foreach corner {slow fast} {
    foreach {check key label} {
      setup wns "setup WNS (ps)" setup tns "setup TNS (ps)" setup endpoints "setup failing endpoints"
      hold wns "hold WNS (ps)" hold tns "hold TNS (ps)" hold endpoints "hold failing endpoints"
      slew pins "pins over slew limit" slew worst "worst slew (ps)"
      capacitance pins "pins over capacitance limit" capacitance worst "worst capacitance (fF)"
    } {
      set line [format "%-6s %-30s" $corner $label]
      set style [expr {$key in {endpoints pins} ? " %12.0f" : " %12.1f"}]
      foreach figures [list $before_repair $after_repair $on_guides $after_route] {
        append line [format $style [dict get $figures $corner $check $key]]
      }
      puts $handle $line
    }
  }
  close $handle
  puts [exec cat $summary]
}
