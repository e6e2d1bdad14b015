# Global route of the clock tree stage as the route stage starts it, for its guides

source flow/corners.tcl
source $::env(RULES)
set ::clock_tree_built 1
source flow/timing.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
hold_clock_layers [clock_trunk_nets]
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -verbose
write_guides $::env(OUT_GUIDES)
