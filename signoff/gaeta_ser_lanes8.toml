include = ["signoff/gaeta_ser_lanes8.limits.toml", "signoff/gaeta_ser_lanes8.power.toml", "signoff/gaeta_ser.common.toml",
  "signoff/gaeta_ser.macros.toml"]
design = "signoff/gaeta_ser_lanes8.design.json"
patience = 4

# The eight-lane derivative: revision B's function with eight encoder lanes, implemented again for clk
# at 909 ps in an outline of its own
[[mode]]
name = "func"
sdc = ["constraints/gaeta_ser_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaeta_ser_shift.sdc"]

[files]
synth = "build/lanes8/synth/gaeta_ser.v"
def = "build/lanes8/final/gaeta_ser.def"
gds = "build/lanes8/final/gaeta_ser.gds"
