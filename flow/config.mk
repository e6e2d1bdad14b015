# Kit and settings of the layout flow, by stage

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# Libraries, LVT first so that times are in ps, then SLVT, then the macros' typical views
VTS := LVT SLVT
SS_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
FF_LIBS := $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeram7_64x28.lib
export SLOW_LIBS := $(SS_LIBS) $(MACRO_LIBS)
export FAST_LIBS := $(FF_LIBS) $(MACRO_LIBS)

export TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RC_TCL     := $(PLATFORM_DIR)/setRC.tcl

# Cells kept out of synthesis and repair
# The platform bars the weakest sizes to ease congestion. Scan flops and clock gates come only from the
# scan swap and the RTL, DFFHQx4 and DFFLQx4 have no scan twin with a Q output, and no latch is wanted.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# Synthesis effort
SYNTH_EFFORT := medium

# Floorplan
export CORE_UTILIZATION := 50
export ASPECT_RATIO     := 1.6
export CORE_MARGIN      := 1.08
# Core fixed at RTL freeze (commit 4e279bf): 227.610 x 141.480 um, die 229.770 x 143.640 um
export FROZEN_CORE      := 227.610 141.480
export MACRO_HALO       := 1.08
export SITE             := asap7sc7p5t
export TAP_CELL         := TAPCELL_ASAP7_75t_L
export TAP_DISTANCE     := 25
export SIGNAL_LAYERS    := M2-M7
export CLOCK_LAYERS     := M5-M7

# Power grid
export STRAP_PITCH := 19.968
export STRAP_WIDTH := 1.6

# Placement
export PLACE_DENSITY := 0.62

# Spare gates
# An 8 by 4 grid below the RAM ring puts every site within 19 um of a grid point, and the rows of the
# grid that continue into the ring give each channel between its RAMs two groups.
export SPARE_MIX         := flow/spare_mix.txt
export SPARE_COLUMNS     := 8
export SPARE_GRID_ROWS   := 4
export SPARE_GROUP_ROWS  := 4
export SPARE_EDGE_MARGIN := 5
SPARE_SETTINGS := $(SPARE_COLUMNS) $(SPARE_GRID_ROWS) $(SPARE_GROUP_ROWS) $(SPARE_EDGE_MARGIN) $(MACRO_HALO)
