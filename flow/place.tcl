# Electrical repair and detailed placement of mcs_top
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/3_1_place_gp.odb
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

buffer_ports

# lane reset synchronizers beside their enq_ready pins
# Global placement pulls them towards rst_n on the west edge. The gating term must start
# within about 60 um of the pin, so each pair of flops, and the gates from them to the
# pin's buffer, are put just inside the core below the lane's pin and legalized with
# the rest.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [[$block getCoreArea] yMax]

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

for {set lane 0} {$lane < 4} {incr lane} {
  set port [$block findBTerm "enq_ready\[$lane\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {$core_top - 3 * $dbu}]

  # gates from the pin back to the first flops
  # Run 9 stopped this walk at four levels, one short of the synchronizer's output gate,
  # which stayed beside the test_mode pin on the west edge (-325 ps routed on enq_ready[3]).
  # The walk now ends only at flops and input ports, and fails if the cone is larger than
  # the few gates that it should hold.
  set gates {}
  set nets [list [$port getNet]]
  for {set level 0} {[llength $nets] > 0} {incr level} {
    if {$level >= 10} {
      error "lane $lane: the cone of enq_ready\[$lane\] is deeper than 10 levels"
    }
    set inputs {}
    foreach net $nets {
      set inst [driver_inst $net]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || $inst in $gates} {
        continue
      }
      # an input port's buffer stays at its own pin
      if {[string match input* [$inst getName]]} {
        continue
      }
      lappend gates $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    set nets $inputs
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_enqueue\\.g_lane_reset\\\\?\\\[$lane\\\\?\\\]\\.u_reset_sync\\." [$inst getName]]
        && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 2} {
    error "lane $lane: found [llength $flops] reset synchronizer flops, expected 2"
  }
  foreach inst [concat $gates $flops] {
    $inst setLocation $x $y
  }
  puts "lane $lane: [llength $gates] gates and 2 flops moved below enq_ready\[$lane\]"
}

# bank choice registers at the centre of the enqueue's span
# Each bank's choice register drives the select of its 66 write bits, which pulls it
# towards its bank in global placement (trial 8b: a write stage beside bank 6 at
# x = 380 um, -129 ps), and the choice itself would then carry the long wire. The 40 flops
# go to the middle of the span of the enqueue pins, in the north band, where the lane heads
# are compared.
set enqueue_x0 1e12
set enqueue_x1 0
foreach bterm [$block getBTerms] {
  if {[regexp {^enq_} [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set enqueue_x0 [expr {min($enqueue_x0, [$box xMin])}]
    set enqueue_x1 [expr {max($enqueue_x1, [$box xMax])}]
  }
}
set choice_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^u_enqueue\.g_bank_port\\?\[[0-7]\\?\]\.(pick_q|valid_q)} [$inst getName]]} {
    lappend choice_flops $inst
  }
}
if {[llength $choice_flops] != 40} {
  error "found [llength $choice_flops] bank choice flops, expected 40"
}
set x [expr {($enqueue_x0 + $enqueue_x1) / 2}]
set y [expr {$core_top - 6 * $dbu}]
foreach inst $choice_flops {
  $inst setLocation $x $y
}
puts [format "bank choice flops: %d moved to x = %.1f um" [llength $choice_flops] [expr {double($x) / $dbu}]]

estimate_parasitics -placement
# Run 5 ended with 3,210 pins over the slew limit at SS, on nets that were routed longer
# than placement estimated them, so repair keeps a fifth of each limit in hand.
repair_design -slew_margin 20 -cap_margin 20

# A first setup repair, so that placement is judged with the sizing that the tree stage
# would give anyway, and the worst half of the endpoints are already treated there.
repair_timing -setup -repair_tns 50 -max_iterations 400
join_fence

# Global placement leaves a few cells of other units inside the match regions, up to half
# the fence width from its edge, so legalization may move a cell that far.
detailed_placement -max_displacement {1300 100}
optimize_mirroring
check_placement -verbose

save_stage 3_place

estimate_parasitics -placement
set stage 3_place
source [file join [file dirname [info script]] reports.tcl]
