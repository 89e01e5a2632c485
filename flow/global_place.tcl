# Timing-driven global placement of mcs_top
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/2_floorplan.odb
check_constraints
set_dont_use $dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

# The target density of 0.50 lies just above the cells' share of the free core, so the
# banks spread over their pockets and the match unit over its fence, which it fills to
# about the same density. One timing-driven pass at 30% overflow is kept, because each
# pass repairs the whole block and takes about ten minutes. Placement stops at 15%
# overflow, because below that the top level has diverged after the match group
# converged, and legalization takes the rest.
global_placement -timing_driven -density 0.50 -timing_driven_net_reweight_overflow {30} \
  -overflow 0.15
join_fence

save_stage 3_1_place_gp
