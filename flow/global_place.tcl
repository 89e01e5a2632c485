# Timing-driven global placement of mcs_top
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/2_floorplan.odb
check_constraints
set_dont_use $dont_use

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

global_placement -timing_driven -density 0.70
join_fence

save_stage 3_1_place_gp
