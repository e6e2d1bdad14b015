# One candidate clk tree on the placed design, for the choice of tree: its mean clk arrival at both
# corners on placement estimates, before any repair

source flow/corners.tcl
source $::env(RULES)
source flow/timing.tcl
source flow/padding.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/clock_tree.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
set found [::clock_arrival::sinks clk]
set out [open $::env(OUT_VARIANT) w]
puts $out [format "variant %s slow %.2f fast %.2f" $::env(CTS_VARIANT) \
  [::clock_arrival::mean [dict get $found slow]] [::clock_arrival::mean [dict get $found fast]]]
close $out
