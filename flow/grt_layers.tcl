# Global-route layers and capacity adjustments, shared by the route and its repair
set ::env(MIN_ROUTING_LAYER) $min_routing_layer
set ::env(MAX_ROUTING_LAYER) $max_routing_layer
set ::env(MIN_CLK_ROUTING_LAYER) $min_clock_layer
source $platform/fastroute.tcl

# The platform holds back a quarter of every layer. Run 5's detailed route left 10,196 of
# its 18,750 markers on M2, the cells' pin-access layer, which the global route had filled
# to 65%. M2 keeps 45% back. M4 and M6, which carry few pins, keep 8%: with 15% run 7 left
# 171 overflow, nearly all horizontal at the macro 3 column and in the match core, and on
# the same tree database 8% left none, at 55% and 56% demand. M5 and M7 keep 15%.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.08
set_global_routing_layer_adjustment M6 0.08
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M7 0.15
