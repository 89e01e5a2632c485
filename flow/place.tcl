# Electrical repair and detailed placement of mcs_top
source [file join [file dirname [info script]] setup.tcl]
load_stage $results/3_1_place_gp.odb
set_dont_use $dont_use
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $min_clock_layer-$max_routing_layer

buffer_ports
estimate_parasitics -placement
# Run 5 ended with 3,210 pins over the slew limit at SS, on nets that were routed longer
# than placement estimated them, so repair keeps a fifth of each limit in hand.
repair_design -slew_margin 20 -cap_margin 20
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
