# Settings of the 1.2 GHz grade that differ from revision A's, read after flow/config.mk and ahead of
# the stage rules

# Function and constraints
# The grade implements revision B's function, so synthesis reads the RTL with the revision B patches
# applied to copies in the grade's own build folder.
SYNTH_SOURCES = $(ECO_SRC)/patched.txt
SYNTH_RTL = $(ECO_RTL)
FUNC_SDC := constraints/gaeta_ser_fast_func.sdc
SHIFT_SDC := constraints/gaeta_ser_fast_shift.sdc

# Clock tree
# Left to choose, the tree builder took SLVT buffers for this netlist, and the mean clk arrival came
# out 30 ps earlier than revision A's. The grade must keep revision A's arrival at both corners, so it
# builds its tree from the LVT buffers that revision A's tree holds.
export CTS_BUFFERS := $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)

# Footprint
# The chip balances its neighbours to revision A's mean clk arrival, 232.8 ps at SS and 140.4 ps at FF
# in release 1.4 (run signoff-eleventh), and the grade stays within 5 ps of both.
CLOCK_ARRIVAL_SS := 232.8
CLOCK_ARRIVAL_FF := 140.4
CLOCK_ARRIVAL_BAR := 5
FOOTPRINT_LEVEL := gaeta_ser_fast

# Own checks of the grade's goals
START_UTILIZATION_MAX := 53
PLACED_INSTANCES_MAX := 74000

# Useful skew
# The descriptor table and splice paths into the level tracker's step registers (e1_steps) missed by
# up to 6.8 ps at sign-off, with their launch clock 34 ps later than their capture clock, while the
# paths out of those registers keep about 400 ps. With one buffer on their clock they still read
# -1.8 ps on the router's extraction, so they get two, about 35 ps. None of them is a port register.
export SKEW_REGISTERS := u_level_track.e1_steps*
export SKEW_BUFFERS := BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L

# Pins
# The chip takes either part in the same place, so the grade copies every signal pin of revision A's
# floorplan, which must be built first in REFERENCE_BUILD.
REFERENCE_BUILD ?= build
PIN_DEF := $(REFERENCE_BUILD)/floorplan/floorplan.def

# Clock arrival
# The tree builder's mean clk arrival moved by up to 30 ps between netlists and placements of the grade,
# and with the buffer distance and leaf size in no steady direction (run fast-closure). Candidate trees
# are built on the placed design, the one that the root trim can bring nearest revision A's arrival is
# kept, and the trim then resizes the root buffer or adds buffers ahead of it. The targets are revision
# A's means right after its tree, on the same placement estimates (run signoff-eleventh, 241.0 ps slow
# and 144.4 ps fast). One LVT buffer ahead of the root added 17.4 ps slow and 9.7 ps fast, hence the
# ratio.
CTS_VARIANTS := $(foreach distance,default 80 100,$(foreach size,default 16 24 32 48,$(distance)_$(size)))
export ARRIVAL_TARGET_SLOW := 241.0
export ARRIVAL_TARGET_FAST := 144.4
ARRIVAL_TRIM_RATIO := 0.56
