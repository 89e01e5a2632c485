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

  # gates from the pin back to the first flops, at most four levels
  set gates {}
  set nets [list [$port getNet]]
  for {set level 0} {$level < 4} {incr level} {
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

# bank write stage inside the enqueue's span
# Global placement puts each bank's stage beside its bank, which leaves the long wire in
# the selection cycle (trial run 8: -129 ps into bank 6's stage at x = 380 um). The stage
# of bank b goes to the b-th eighth of the span of the enqueue pins instead, so the wire
# to the bank runs from flop to flop. Run 8 put each stage on one point, and legalization
# piled its 67 cells into a clump in the north band, where a repair buffer of a stage
# input then found room only 60 um away. Each stage is spread instead on a grid of slots
# over its eighth and the upper 20 rows of the band, which the stage fills to about a fifth.
set enqueue_x0 1e12
set enqueue_x1 0
foreach bterm [$block getBTerms] {
  if {[regexp {^enq_} [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set enqueue_x0 [expr {min($enqueue_x0, [$box xMin])}]
    set enqueue_x1 [expr {max($enqueue_x1, [$box xMax])}]
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set band_rows 20
set eighth [expr {($enqueue_x1 - $enqueue_x0) / 8.0}]
for {set bank 0} {$bank < 8} {incr bank} {
  set stage {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_enqueue\\.g_bank_port\\\\?\\\[$bank\\\\?\\\]\\." [$inst getName]]
        && ([[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]])} {
      lappend stage $inst
    }
  }
  if {[llength $stage] < 60} {
    error "bank $bank: only [llength $stage] write stage cells found"
  }
  # slots in rows of every other row of the band, from the core's top down
  set rows [expr {$band_rows / 2}]
  set columns [expr {int(ceil(double([llength $stage]) / $rows))}]
  set step_x [expr {($eighth - 2 * $dbu) / $columns}]
  set index 0
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $stage] {
    set row [expr {$index % $rows}]
    set column [expr {$index / $rows}]
    set x [expr {round($enqueue_x0 + $bank * $eighth + $dbu + ($column + 0.5) * $step_x)}]
    set y [expr {$core_top - (2 * $row + 1) * $row_height}]
    $inst setLocation $x $y
    incr index
  }
  puts [format "bank %d: %d write stage cells spread over x = %.1f to %.1f um, %d rows" $bank \
    [llength $stage] [expr {($enqueue_x0 + $bank * $eighth) / $dbu}] \
    [expr {($enqueue_x0 + ($bank + 1) * $eighth) / $dbu}] $rows]
}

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
