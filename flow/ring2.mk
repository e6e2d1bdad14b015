# Settings of the derivative with two ring RAMs that differ from revision A's, read after flow/config.mk
# and ahead of the stage rules

# Function and constraints
# The derivative implements revision B's function with each ring bank in one 256x256 RAM, so synthesis
# reads revision B's patched sources with the ring patch applied, in the derivative's own build folder.
SYNTH_SOURCES = $(RING2_SRC)/patched.txt
SYNTH_RTL = $(RING2_RTL)
FUNC_SDC := constraints/gaeta_ser_ring2_func.sdc
SHIFT_SDC := constraints/gaeta_ser_ring2_shift.sdc

# Kit views of the RAMs
MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_64x28.lib
export SLOW_LIBS := $(SS_LIBS) $(MACRO_LIBS)
export FAST_LIBS := $(FF_LIBS) $(MACRO_LIBS)
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
SIM_RAM_MODELS := ring2/fakeram7_256x256.v rtl/models/fakeram7_64x28.v

# Floorplan
# The ring pair's shared channel, from the specification's section on the derivative: the largest of
# the track need of its nets, two halos and a tapped row, and the row area of its cells. In revision
# A's routed layout the packer ends and the splice begins at about 62% of the core width from the west.
export RING_CHANNEL := 18
export RING_MOUTH := 0.62

# Regions of make congestion-map, in um: the channel between the two RAMs, and its mouth from 10 um
# beside the channel down to 18.5 um below the RAMs, where the bank and bypass multiplexer stands
CONGESTION_REGIONS := channel:133.2,58.5,151.2,142.6 mouth:123.2,40.0,161.2,58.5

# Footprint
# The chip balances its neighbours to revision A's mean clk arrival, 232.8 ps at SS and 140.4 ps at FF
# in release 1.4 (run signoff-eleventh), and the derivative stays within 5 ps of both.
CLOCK_ARRIVAL_SS := 232.8
CLOCK_ARRIVAL_FF := 140.4
CLOCK_ARRIVAL_BAR := 5
FOOTPRINT_LEVEL := gaeta_ser_ring2

# Spare gates
# The ring pair leaves the top edge free beside it, so the grid spans the whole core. With 8 by 6 cells
# of 28.5 by 23.6 um a packer register below the pair was 20.2 um from its nearest group, since the
# points on the RAMs move aside, so the grid has 7 rows of 20.2 um.
# A point on a RAM moves to the nearest end of the nearest row piece.
export SPARE_GRID_ROWS := 7
export SPARE_GRID_SPAN := core
export SPARE_SNAP := nearest
SPARE_SETTINGS := $(SPARE_COLUMNS) $(SPARE_GRID_ROWS) $(SPARE_GROUP_ROWS) $(SPARE_EDGE_MARGIN) $(MACRO_HALO) $(SPARE_GRID_SPAN) $(SPARE_SNAP)

# Own checks of the derivative's goals
START_UTILIZATION_MAX := 51
PLACED_INSTANCES_MAX := 70000

# Pins
# The chip takes either part in the same place, so the derivative copies every signal pin of revision
# A's floorplan, which must be built first in REFERENCE_BUILD.
REFERENCE_BUILD ?= build
PIN_DEF := $(REFERENCE_BUILD)/floorplan/floorplan.def

# Clock tree
# The derivative keeps revision A's mean clk arrival at both corners, so it takes the grade's way to it:
# LVT buffers as in revision A's tree, candidate trees on the placed design, the one that the root trim
# brings nearest the target right after the tree, then the trim. The first tree of the trial, left to
# choose its buffers, came 7.0 ps later than revision A's at SS and 4.7 ps at FF (run ring2-trial).
# From the end of the clock tree stage to the router's extraction, the derivative's mean arrival fell
# by 12.8 and 14.3 ps at SS and by 7.8 and 7.7 ps at FF in two layouts, against 10.3 and 5.7 ps for
# revision A (run ring2-closure). The targets are revision A's arrival after its tree (241.0 ps slow and
# 144.4 ps fast in run signoff-eleventh) plus the difference, so the routed arrivals meet.
export CTS_BUFFERS := $(foreach size,2 3 4 4f 5 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_L)
CTS_VARIANTS := $(foreach distance,default 80 100,$(foreach size,default 16 24 32 48,$(distance)_$(size)))
export ARRIVAL_TARGET_SLOW := 244.2
export ARRIVAL_TARGET_FAST := 146.4
ARRIVAL_TRIM_RATIO := 0.56

# Every candidate tree of the derivative came late, the nearest by 6.2 ps at SS and 4.3 ps at FF, and
# one more buffer ahead of the root adds 12 to 17 ps, so the trim may also give the top levels of the
# tree SLVT buffers.
export ARRIVAL_TRIM_LEVELS := 4
