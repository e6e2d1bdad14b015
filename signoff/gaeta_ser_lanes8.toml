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

# Goals of the derivative
# From the trial's synthesis pair (make VARIANT=lanes8 synth-pair): revision B's sources at six lanes and
# the derivative's at eight, one script, growth the eight-lane figure over the six-lane one. Power is
# revision B's workload power in run signoff-thirteenth (88.709 mW), plus each unit's share of its power
# report times that unit's cell growth less one (2.134 mW; units that do not grow add nothing), plus 2%:
# 92.660 mW, rounded down. Cell area is revision B's goal times the growth of the synthesized
# standard-cell area without the ten RAMs (9,997.9 / 9,264.2 um2 = 1.07919): the figure counts standard
# cells alone and the RAMs do not grow, so 11,200 x 1.07919 = 12,086.9 um2, rounded down (design review
# row L6; until release 1.7 it took the growth with the RAMs, 1.04918, and read 11,750). Placed instances
# are revision B's goal times the growth of the cell count (1.07813). The die is the outline fixed at the
# trial.
[[goal]]
figure = "power_mw"
max = 92.6

[[goal]]
figure = "cell_area_um2"
max = 12086

[[goal]]
figure = "placed_cells"
max = 75400

[[goal]]
figure = "die_area_um2"
max = 34669
