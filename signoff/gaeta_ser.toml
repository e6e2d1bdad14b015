include = ["signoff/gaeta_ser.limits.toml", "signoff/gaeta_ser.power.toml", "signoff/gaeta_ser.common.toml",
  "signoff/gaeta_ser.macros.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/gaeta_ser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaeta_ser_shift.sdc"]

[files]
synth = "build/synth/gaeta_ser.v"
def = "build/final/gaeta_ser.def"
gds = "build/final/gaeta_ser.gds"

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
