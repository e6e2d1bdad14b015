# Layout steps that use the layout tool's own commands and options, called by name from flow/

# Clock nets held to the clock layers
proc hold_clock_layers {nets} {
  foreach net $nets {
    set_net_routing -layers $::env(CLOCK_LAYERS) [get_nets [$net getName]]
  }
}

# Clock tree
# No inverters keep every register on the clock's own phase. The skew bound stops the builder from
# trading skew for timing beyond the port registers' bar.
proc build_clock_tree {} {
  clock_tree_synthesis -no_inverters -max_skew $::env(CTS_MAX_SKEW)
}

# Setup repair, then hold repair on the endpoints that miss only
proc repair_setup_and_missed_hold {} {
  repair_timing -setup -hold -hold_margin $::env(HOLD_MARGIN) -hold_missed_only
}

# Electrical repair, nets of ports under case analysis included
proc repair_design_with_case_ports {} {
  repair_design -case_ports
}

# Detailed route with the given nets first
proc route_nets_first {nets args} {
  detailed_route {*}$args -first_nets $nets
}

# Repair on extracted wires, which routes its own changes
proc repair_on_extracted_wires {} {
  repair_routed_timing -setup_margin 0 -hold_margin $::env(HOLD_MARGIN) -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
}

# Extraction that the timer uses from then on
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}
