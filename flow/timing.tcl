# Timing set-up for the layout stages: slow corner, functional constraints, wire values

read_sdc $::env(SDC)
source $::env(RC_TCL)

# The platform leaves M8 and M9 without resistance, which stops drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are estimated on M5, where their trunks run.
set_wire_rc -clock -layer M5

set_dont_use $::env(DONT_USE_CELLS)
