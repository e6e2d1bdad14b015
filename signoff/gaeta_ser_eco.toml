include = ["signoff/gaeta_ser.limits.toml", "signoff/gaeta_ser.power.toml", "signoff/gaeta_ser.common.toml"]
name = "gaeta_ser_eco"
design = "eco/design.json"
patience = 4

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
