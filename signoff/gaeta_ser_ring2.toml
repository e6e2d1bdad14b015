include = ["signoff/gaeta_ser_ring2.limits.toml", "signoff/gaeta_ser.power.toml", "signoff/gaeta_ser.common.toml"]
design = "signoff/gaeta_ser_ring2.design.json"
patience = 4

# The derivative with two ring RAMs: revision B's function with each ring bank in one 256x256 RAM,
# implemented again for clk at 909 ps
[[mode]]
name = "func"
sdc = ["constraints/gaeta_ser_ring2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gaeta_ser_ring2_shift.sdc"]

[files]
synth = "build/ring2/synth/gaeta_ser.v"
def = "build/ring2/final/gaeta_ser.def"
gds = "build/ring2/final/gaeta_ser.gds"

# Both RAMs are simulated by our own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["ring2/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.v"]

# Revision A's routed DEF, the start of the footprint comparison below, holds the narrow ring RAMs, so
# their kit view is named too, though the derivative has none of them.
[[macro]]
name = "fakeram_256x64"

# The chip takes either part in the same place, so the derivative keeps revision A's ports, pin shapes,
# pin order and outline.
[frozen]
start = "build/final/gaeta_ser.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative must fit revision A's place in the chip: the same outline, port names, pin shapes and pin order"

# Goals of the derivative
# Power is revision B's workload power in run signoff-twelfth (88.709 mW) less six ring RAMs' share of
# its power report (18.702 mW), plus 2% for the channel's wiring and buffers: 71.406 mW, rounded down.
# Cell area and placed instances are revision B's goals.
[[goal]]
figure = "power_mw"
max = 71.4

[[goal]]
figure = "cell_area_um2"
max = 11200

[[goal]]
figure = "placed_cells"
max = 70000
