# Gaeta-SER build: synthesis, floorplan, power grid, scan swap and placement

FLOW_HOME ?= /opt/orfs/flow

# Build folder: VARIANT=fast builds the 1.2 GHz grade, VARIANT=ring2 the derivative with two ring RAMs
# and VARIANT=lanes8 the eight-lane derivative, each in its own folder with the settings of flow/VARIANT.mk
VARIANT ?=
BUILD := build$(if $(VARIANT),/$(VARIANT))

# The routed design that the hand-off views and own checks read: revision A's by default, and revision
# B's when make signoff names the ECO stage's folders
FINAL ?= $(BUILD)/final
CHAIN_LIST ?= $(BUILD)/cts/scan_chains.txt
ROUTE_REPORT ?= $(BUILD)/route/route.log
SPARE_FIX ?=
START_UTILIZATION_MAX ?=
PLACED_INSTANCES_MAX ?= 70000
include flow/config.mk

# Settings of a variant that differ from revision A's, ahead of the stages that read them
ifneq ($(VARIANT),)
include flow/$(VARIANT).mk
else
include flow/revision_a.mk
endif
include tools/tools.mk
-include flow/route.mk
-include flow/handoff.mk
-include eco/eco.mk
ifeq ($(VARIANT),ring2)
include ring2/ring2.mk
endif
ifeq ($(VARIANT),lanes8)
include lanes8/lanes8.mk
endif

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC ?= constraints/gaeta_ser_func.sdc
SHIFT_SDC ?= constraints/gaeta_ser_shift.sdc
SYNTH_RTL ?= $(RTL)
SYNTH_SOURCES ?=
export SDC := $(FUNC_SDC)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place picture power-sources check-floorplan check-place check-pdn equiv test ci FORCE
synth: $(BUILD)/synth/gaeta_ser.v
floorplan: $(BUILD)/floorplan/scan.odb
place: $(BUILD)/place/gaeta_ser.odb
picture: $(BUILD)/place/gaeta_ser.png

# Stamps
# A stage reruns when the hash of its inputs' contents and settings changes, not when a date moves:
# each stamp is rewritten only if its hash differs. make signoff runs two make commands on revision A's
# folder at once, so each hash is written to a file of its own shell's.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' '$(2)'; } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

LOAD_SCRIPTS := flow/load.tcl flow/config.mk tools/tools.mk $(LAYOUT_HOOKS)
KIT := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(SLOW_LIBS)

# Synthesis
$(BUILD)/synth/inputs.sha: FORCE $(SYNTH_SOURCES)
	$(call stamp,$(SYNTH_RTL) $(FUNC_SDC) tools/synth.tcl $(LOAD_SCRIPTS) $(SLOW_LIBS),$(DONT_USE_CELLS) $(SYNTH_EFFORT))

$(BUILD)/synth/gaeta_ser.v: $(BUILD)/synth/inputs.sha
	@mkdir -p $(@D)/stages
	$(call run_synth,$@.tmp,$(@D),$(FUNC_SDC),$(SYNTH_RTL))
	mv $@.tmp $@

# Outline and rule set
$(BUILD)/floorplan/outline.sha: FORCE $(BUILD)/synth/gaeta_ser.v
	$(call stamp,$(BUILD)/synth/gaeta_ser.v flow/outline.tcl $(LOAD_SCRIPTS) $(KIT),$(CORE_UTILIZATION) $(ASPECT_RATIO) $(CORE_MARGIN) $(SITE) $(FROZEN_CORE))

$(BUILD)/floorplan/outline.tcl: $(BUILD)/floorplan/outline.sha
	NETLIST=$(BUILD)/synth/gaeta_ser.v OUTLINE=$@ $(call run_layout,flow/outline.tcl,$(@D)/outline.log)

$(BUILD)/rules/inputs.sha: FORCE $(BUILD)/floorplan/outline.tcl
	$(call stamp,flow/rules.py $(BUILD)/floorplan/outline.tcl $(TECH_LEF) $(CELL_LEFS) $(TRACKS_TCL),)

$(BUILD)/rules/rules.tcl: $(BUILD)/rules/inputs.sha
	python3 flow/rules.py --tech-lef $(TECH_LEF) $(addprefix --cell-lef ,$(CELL_LEFS)) \
	  --tracks $(TRACKS_TCL) --outline $(BUILD)/floorplan/outline.tcl --out $(@D)

# Pins copied from another floorplan, where a setting names its DEF (PIN_DEF)
PIN_PLACEMENT := $(if $(PIN_DEF),$(BUILD)/floorplan/pins.tcl)

$(BUILD)/floorplan/pins.tcl: $(PIN_DEF) scripts/pin_copy.py
	mkdir -p $(@D)
	python3 scripts/pin_copy.py --def $(PIN_DEF) --out $@.tmp
	mv $@.tmp $@

# Floorplan, power grid and scan swap, each from the stage before
$(BUILD)/floorplan/floorplan.sha: FORCE $(BUILD)/floorplan/outline.tcl $(BUILD)/rules/rules.tcl $(PIN_PLACEMENT)
	$(call stamp,$(BUILD)/synth/gaeta_ser.v $(BUILD)/floorplan/outline.tcl $(BUILD)/rules/rules.tcl flow/floorplan.tcl flow/ring_row.tcl flow/ring_pair.tcl flow/padding.tcl $(TRACKS_TCL) $(LOAD_SCRIPTS) $(KIT) $(PIN_PLACEMENT),$(MACRO_HALO) $(TAP_CELL) $(TAP_DISTANCE) $(SIGNAL_LAYERS) $(CLOCK_LAYERS)$(if $(RING_CHANNEL), $(RING_CHANNEL) $(RING_MOUTH))$(if $(WEST_PIN_TOP), $(WEST_PIN_TOP) $(PIN_MIN_TRACKS)))

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/floorplan/floorplan.sha
	NETLIST=$(BUILD)/synth/gaeta_ser.v OUTLINE=$(BUILD)/floorplan/outline.tcl RULES=$(BUILD)/rules/rules.tcl \
	PIN_PLACEMENT=$(PIN_PLACEMENT) OUT_DB=$@ OUT_DEF=$(@D)/floorplan.def $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log)

$(BUILD)/floorplan/pdn.sha: FORCE $(BUILD)/floorplan/floorplan.odb
	$(call stamp,$(BUILD)/floorplan/floorplan.odb $(BUILD)/rules/rules.tcl flow/pdn.tcl flow/strap_tabs.tcl $(LOAD_SCRIPTS) $(KIT),$(STRAP_PITCH) $(STRAP_WIDTH))

$(BUILD)/floorplan/pdn.odb: $(BUILD)/floorplan/pdn.sha
	LOAD_DB=$(BUILD)/floorplan/floorplan.odb OUTLINE=$(BUILD)/floorplan/outline.tcl RULES=$(BUILD)/rules/rules.tcl \
	OUT_DB=$@ OUT_DEF=$(@D)/pdn.def $(call run_layout,flow/pdn.tcl,$(@D)/pdn.log)

$(BUILD)/floorplan/scan.sha: FORCE $(BUILD)/floorplan/pdn.odb
	$(call stamp,$(BUILD)/floorplan/pdn.odb flow/scan.tcl $(LOAD_SCRIPTS) $(KIT),)

$(BUILD)/floorplan/scan.odb: $(BUILD)/floorplan/scan.sha
	LOAD_DB=$(BUILD)/floorplan/pdn.odb OUT_DB=$@ OUT_DEF=$(@D)/scan.def $(call run_layout,flow/scan.tcl,$(@D)/scan.log)

# Placement: global, scan stitch, repair, spare gates, detailed, each from the stage before
PLACE_SCRIPTS := flow/timing.tcl flow/padding.tcl $(FUNC_SDC) $(RC_TCL) $(LOAD_SCRIPTS) $(KIT)

$(BUILD)/place/global.sha: FORCE $(BUILD)/floorplan/scan.odb
	$(call stamp,$(BUILD)/floorplan/scan.odb $(BUILD)/rules/rules.tcl flow/place_global.tcl $(PLACE_SCRIPTS),$(PLACE_DENSITY) $(DONT_USE_CELLS)$(if $(PLACE_ROUTABILITY), $(PLACE_ROUTABILITY)))

$(BUILD)/place/global.odb: $(BUILD)/place/global.sha
	LOAD_DB=$(BUILD)/floorplan/scan.odb RULES=$(BUILD)/rules/rules.tcl \
	OUT_DB=$@ OUT_DEF=$(@D)/global.def $(call run_layout,flow/place_global.tcl,$(@D)/global.log)

$(BUILD)/place/stitch.sha: FORCE $(BUILD)/place/global.odb
	$(call stamp,$(BUILD)/place/global.odb flow/scan_stitch.tcl flow/scan_procs.tcl $(LOAD_SCRIPTS) $(KIT),)

$(BUILD)/place/stitch.odb: $(BUILD)/place/stitch.sha
	LOAD_DB=$(BUILD)/place/global.odb CHAIN_FILE=$(@D)/scan_chains.txt \
	OUT_DB=$@ OUT_DEF=$(@D)/stitch.def $(call run_layout,flow/scan_stitch.tcl,$(@D)/stitch.log)

$(BUILD)/place/repair.sha: FORCE $(BUILD)/place/stitch.odb
	$(call stamp,$(BUILD)/place/stitch.odb flow/place_repair.tcl $(PLACE_SCRIPTS),$(DONT_USE_CELLS))

$(BUILD)/place/repair.odb: $(BUILD)/place/repair.sha
	LOAD_DB=$(BUILD)/place/stitch.odb OUT_DB=$@ OUT_DEF=$(@D)/repair.def $(call run_layout,flow/place_repair.tcl,$(@D)/repair.log)

$(BUILD)/place/spares.sha: FORCE $(BUILD)/place/repair.odb
	$(call stamp,$(BUILD)/place/repair.odb flow/spares.tcl $(SPARE_MIX) $(LOAD_SCRIPTS) $(KIT),$(SPARE_SETTINGS))

$(BUILD)/place/spares.odb: $(BUILD)/place/spares.sha
	LOAD_DB=$(BUILD)/place/repair.odb OUT_DB=$@ OUT_DEF=$(@D)/spares.def $(call run_layout,flow/spares.tcl,$(@D)/spares.log)

$(BUILD)/place/detail.sha: FORCE $(BUILD)/place/spares.odb
	$(call stamp,$(BUILD)/place/spares.odb $(BUILD)/rules/rules.tcl flow/place_detail.tcl $(PLACE_SCRIPTS),$(DONT_USE_CELLS))

$(BUILD)/place/gaeta_ser.odb: $(BUILD)/place/detail.sha
	LOAD_DB=$(BUILD)/place/spares.odb RULES=$(BUILD)/rules/rules.tcl \
	OUT_DB=$@ OUT_DEF=$(@D)/gaeta_ser.def $(call run_layout,flow/place_detail.tcl,$(@D)/detail.log)

# Placed netlist, with the scan flops
$(BUILD)/place/gaeta_ser.v: $(BUILD)/place/gaeta_ser.odb flow/netlist.tcl $(LOAD_SCRIPTS)
	LOAD_DB=$< OUT_NETLIST=$@ $(call run_layout,flow/netlist.tcl,$(@D)/netlist.log)

# Picture of the placed layout
$(BUILD)/place/picture.sha: FORCE $(BUILD)/place/gaeta_ser.odb
	$(call stamp,$(BUILD)/place/gaeta_ser.odb flow/picture.tcl,)

$(BUILD)/place/gaeta_ser.png: $(BUILD)/place/picture.sha
	PICTURE_DEF=$(BUILD)/place/gaeta_ser.def PICTURE=$@ $(call run_picture,flow/picture.tcl,$(@D)/picture.log)

# Feed points of the IR analysis, from the power grid
# The chip's bumps are taken 40 um apart for each net, VSS staggered from VDD by half that in x and y, each
# with a 16 um pad over its nearest M9 strap. The fragment is committed, so rerun this after a grid change.
BUMP_PITCH := 40
BUMP_PAD := 16
POWER_SOURCES ?= signoff/gaeta_ser.power.toml
power-sources: $(BUILD)/floorplan/pdn.odb
	python3 scripts/power_sources.py --def $(BUILD)/floorplan/pdn.def --pitch $(BUMP_PITCH) --pad $(BUMP_PAD) \
	  --out $(POWER_SOURCES)

# Checks
check-floorplan: $(BUILD)/place/gaeta_ser.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/gaeta_ser.def --rules $(BUILD)/rules/rules.json \
	  --outline $(BUILD)/floorplan/outline.tcl --config flow/config.mk $(if $(VARIANT),--config flow/$(VARIANT).mk) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

test:
	python3 -m pytest -q tests

# Stack pads on M8 against their own net's straps, in any saved database (PDN_DB)
PDN_DB ?= $(BUILD)/floorplan/pdn.odb
check-pdn:
	LOAD_DB=$(PDN_DB) PAD_CLEARANCE=120 $(call run_layout,flow/check_pdn.tcl,$(BUILD)/floorplan/check_pdn.log)

# Placement checks in each mode: clean constraints, every endpoint timed, legal cells and macros, whole supplies
check-place: $(BUILD)/place/gaeta_ser.odb
	LOAD_DB=$< SDC=$(FUNC_SDC) $(call run_layout,flow/check_place.tcl,$(BUILD)/place/check_func.log)
	LOAD_DB=$< SDC=$(SHIFT_SDC) $(call run_layout,flow/check_place.tcl,$(BUILD)/place/check_shift.log)

# Hold paths after the tree and before repair, for reading: HOLD_MODE func or shift, RESTITCH 1 for the
# chains in tree order or 0 for the placement's
HOLD_MODE ?= func
RESTITCH ?= 1
HOLD_PATHS = $(BUILD)/hold_paths/$(HOLD_MODE)_$(RESTITCH)
.PHONY: hold-paths
hold-paths: $(BUILD)/place/gaeta_ser.odb
	mkdir -p $(HOLD_PATHS)
	LOAD_DB=$(BUILD)/place/gaeta_ser.odb RULES=$(BUILD)/rules/rules.tcl SDC=$(if $(filter shift,$(HOLD_MODE)),$(SHIFT_SDC),$(FUNC_SDC)) \
	RESTITCH=$(RESTITCH) PLACE_CHAIN_FILE=$(BUILD)/place/scan_chains.txt CHAIN_FILE=$(HOLD_PATHS)/scan_chains.txt \
	REPORTS=$(HOLD_PATHS) $(call run_layout,flow/hold_paths.tcl,$(HOLD_PATHS)/hold_paths.log)
	python3 scripts/hold_paths.py --reports $(HOLD_PATHS) --margin $(HOLD_MARGIN) | tee $(HOLD_PATHS)/summary.txt

# Equivalence of the placed netlist with the RTL
include tools/equiv.mk

# Scan shift through every chain of the placed netlist
include tools/scan_sim.mk

# Four-state reset simulation of the RTL and the routed netlist
include tools/fourstate.mk

# Lock-step simulation of revision B's ring against the derivative's
include tools/lockstep.mk

# Where full output rate ends for a large outermost submessage, simulated at the RTL
include tools/rate_sim.mk

# Power estimates for the chip's budget
include flow/power.mk

# Targets of the routed layout that the sign-off command does not measure
.PHONY: own-checks check-utilization check-slvt check-insertion check-instances check-hold-buffers check-spares \
  check-decap check-chains signoff
own-checks: check-utilization check-slvt check-insertion check-instances check-hold-buffers check-spares check-decap \
  check-chains

check-utilization: $(FINAL)/gaeta_ser.odb
	python3 scripts/own_checks.py utilization --start-def $(BUILD)/floorplan/scan.def --def $(FINAL)/gaeta_ser.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(if $(START_UTILIZATION_MAX),--start-max $(START_UTILIZATION_MAX))

check-slvt: $(FINAL)/gaeta_ser.odb
	python3 scripts/own_checks.py slvt --def $(FINAL)/gaeta_ser.def

check-insertion: $(FINAL)/gaeta_ser.odb
	python3 scripts/own_checks.py insertion --log $(ROUTE_REPORT)

check-instances: $(FINAL)/gaeta_ser.odb
	python3 scripts/own_checks.py instances --def $(FINAL)/gaeta_ser.def --max $(PLACED_INSTANCES_MAX)

# Hold buffers by what they serve, on the routed netlist
check-hold-buffers: $(FINAL)/gaeta_ser.v
	python3 scripts/own_checks.py hold-buffers --netlist $(FINAL)/gaeta_ser.v $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

# Spare groups: mix, places kept since the spare stage, distance from every logic cell to a whole group
check-spares: $(FINAL)/gaeta_ser.odb
	python3 scripts/own_checks.py spares --def $(FINAL)/gaeta_ser.def --start-def $(BUILD)/place/spares.def \
	  --mix $(SPARE_MIX) $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(if $(SPARE_FIX),--fix $(SPARE_FIX))

# Decap area against the free row area
check-decap: $(FINAL)/gaeta_ser.odb
	python3 scripts/own_checks.py decap --def $(FINAL)/gaeta_ser.def --cap-table flow/decap_cells.txt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))

# Capacitance and leakage of the kit's decap cells, estimated by circuit simulation; the table is committed
.PHONY: decap-table
decap-table:
	python3 scripts/decap_estimate.py --out flow/decap_cells.txt

# Chains as routed, traced from port to port against the chain list of the stitch after the tree
check-chains: $(FINAL)/gaeta_ser.v
	python3 scripts/own_checks.py chains --netlist $(FINAL)/gaeta_ser.v --chains $(CHAIN_LIST) $(if $(SPARE_FIX),--fix $(SPARE_FIX)) \
	  $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS)) --clock-ports clk=0-13 --clock-ports hclk=14-15

# Footprint of a level against revision A's hand-off: the abstract's outline, pins, supply pins and
# obstruction layers, and the mean clk arrival at SS and FF. FOOTPRINT_LEVEL names the level in the messages.
REFERENCE_HANDOFF ?= build/handoff
.PHONY: check-footprint check-footprint-lef check-footprint-arrival
check-footprint: check-footprint-lef check-footprint-arrival

check-footprint-lef: $(HANDOFF)/gaeta_ser.lef
	python3 scripts/footprint.py lef $(if $(FOOTPRINT_LEVEL),--level $(FOOTPRINT_LEVEL)) \
	  --reference $(REFERENCE_HANDOFF)/gaeta_ser.lef --abstract $(HANDOFF)/gaeta_ser.lef

check-footprint-arrival: $(HANDOFF)/gaeta_ser_func_ss.sdc $(HANDOFF)/gaeta_ser_func_ff.sdc
	python3 scripts/footprint.py arrival $(if $(FOOTPRINT_LEVEL),--level $(FOOTPRINT_LEVEL)) \
	  --sdc $(HANDOFF)/gaeta_ser_func_ss.sdc clk=$(CLOCK_ARRIVAL_SS) \
	  --sdc $(HANDOFF)/gaeta_ser_func_ff.sdc clk=$(CLOCK_ARRIVAL_FF) --bar $(CLOCK_ARRIVAL_BAR)

# Whole sign-off from a clean build folder: the layout to GDS, the own checks and the sign-off command
signoff:
	BUILD=$(BUILD) bash scripts/signoff.sh

# Continuous integration: tests, sign-off of the sources, placement, equivalence, early sign-off, floorplan
CI_SIGNOFF_CHECKS ?= lock,design,bench,coverage,mutants
ci:
	BUILD=$(BUILD) CI_SIGNOFF_CHECKS=$(CI_SIGNOFF_CHECKS) bash scripts/ci.sh

# Routing demand against capacity from the first global route of the clock tree stage's database, by
# layer for the die and the regions that CONGESTION_REGIONS names (NAME:X0,Y0,X1,Y1 in um), with a picture
CONGESTION_REGIONS ?=
.PHONY: congestion-map
congestion-map: $(BUILD)/cts/gaeta_ser.odb
	mkdir -p $(BUILD)/reports
	LOAD_DB=$< RULES=$(BUILD)/rules/rules.tcl OUT_GUIDES=$(BUILD)/reports/route.guide \
	  $(call run_layout,flow/route_guides.tcl,$(BUILD)/reports/route_guides.log)
	python3 scripts/congestion_map.py --guides $(BUILD)/reports/route.guide --def $(BUILD)/cts/gaeta_ser.def \
	  --tech-lef $(TECH_LEF) $(addprefix --lef ,$(MACRO_LEFS)) --adjustment $(ROUTE_ADJUSTMENT) \
	  $(addprefix --region ,$(CONGESTION_REGIONS)) --picture $(BUILD)/reports/congestion.png | tee $(BUILD)/reports/congestion.txt

# Worst setup paths by class on a saved stage, for reading: PATH_DB and PATH_STAGE name the stage
PATH_STAGE ?= place
PATH_DB ?= $(BUILD)/place/gaeta_ser.odb
PATH_COUNT ?= 10
.PHONY: path-classes
path-classes: $(PATH_DB)
	mkdir -p $(BUILD)/reports
	LOAD_DB=$(PATH_DB) PATH_COUNT=$(PATH_COUNT) CLOCK_TREE_BUILT=$(if $(filter place,$(PATH_STAGE)),0,1) \
	  $(call run_layout,flow/path_classes.tcl,$(BUILD)/reports/path_classes_$(PATH_STAGE).log)
	grep -E '^(class:|  )' $(BUILD)/reports/path_classes_$(PATH_STAGE).log > $(BUILD)/reports/path_classes_$(PATH_STAGE).txt
	cat $(BUILD)/reports/path_classes_$(PATH_STAGE).txt
