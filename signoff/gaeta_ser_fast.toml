include = ["signoff/gaeta_ser_fast.limits.toml", "signoff/gaeta_ser.power.toml", "signoff/gaeta_ser.common.toml",
  "signoff/gaeta_ser.macros.toml"]
design = "signoff/gaeta_ser_fast.design.json"
patience = 4

# The 1.2 GHz grade: revision B's function implemented again for clk at 833 ps
[[mode]]
name = "func"
sdc = ["constraints/gaeta_ser_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaeta_ser_fast_shift.sdc"]

[files]
synth = "build/fast/synth/gaeta_ser.v"
def = "build/fast/final/gaeta_ser.def"
gds = "build/fast/final/gaeta_ser.gds"

# The chip takes either part in the same place, so the grade keeps revision A's ports, pin shapes,
# pin order and outline.
[frozen]
start = "build/final/gaeta_ser.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade must fit revision A's place in the chip: the same outline, port names, pin shapes and pin order"

# Goals of the grade
# Power keeps the energy per output byte of release 1.1's goal, 89.49 mW x 909 / 833 = 97.65 mW at
# 1.2 GHz, with 1.9% more for the faster implementation.
# Cell area and placed instances leave room for the sizing, SLVT and buffering that the shorter
# period takes.
[[goal]]
figure = "power_mw"
max = 99.5

[[goal]]
figure = "cell_area_um2"
max = 11700

[[goal]]
figure = "placed_cells"
max = 74000
