# GDS of the routed block: its wiring with the kit's cell layouts as instances, by the platform's layer map
# The RAMs have no layout in the kit, so they stay empty cells.

source flow/load.tcl

write_gds -tech $::env(PLATFORM_DIR)/KLayout/asap7.lyt -cells $::env(CELL_GDS) -allow_empty {^fakeram} $::env(OUT_GDS)
