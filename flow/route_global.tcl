# Global route and repair on the global routes, timed at both corners

source flow/corners.tcl
source $::env(RULES)
set ::clock_tree_built 1
source flow/timing.tcl
source flow/padding.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_dont_use $::env(HOLD_CELLS)
hold_clock_layers [clock_trunk_nets]

# Global route
# The reserved M6 and M7 tracks are routing obstructions from the floorplan, so the router's capacity on
# those layers already leaves them out.
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORTS)/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners

# Repair on the global routes
global_route -start_incremental
repair_design
repair_setup_and_missed_hold
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_corners
report_clock_arrivals

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
