include = ["signoff/gaeta_ser.limits.toml", "signoff/gaeta_ser.power.toml", "signoff/gaeta_ser.common.toml",
  "signoff/gaeta_ser.macros.toml"]
name = "gaeta_ser_eco"
design = "eco/design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/gaeta_ser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaeta_ser_shift.sdc"]

# Revision B: the patched RTL resynthesized, and the routed database after the metal-only change
[files]
synth = "build/eco/synth/gaeta_ser.v"
def = "build/eco/final/gaeta_ser.def"
gds = "build/eco/final/gaeta_ser.gds"

# Revision B keeps every cell, place and fill of revision A and its masks from V5 up
[frozen]
start = "build/final/gaeta_ser.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "revision B is a metal-only change made with the spare gates of revision A, so the base layers and the masks from V5 up are those of revision A"

# Area and power recovery of release 1.1
# Release 1.0 measured 11,508 um2 of cells, 89.5 mW on the workload and 74,877 placed instances, and
# release 1.2 keeps these bounds with the spare gates counted. The scan-only hold buffers are counted
# by make check-hold-buffers, which the sign-off command does not see.
[[goal]]
figure = "cell_area_um2"
max = 11200

[[goal]]
figure = "power_mw"
max = 89.49

[[goal]]
figure = "placed_cells"
max = 70000

# Targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
