# Clock tree, routing, GDS and the rule report, each stage from the database of the stage before

# The Makefile sets BUILD after this file is read, and these rules name it in their targets.
BUILD ?= build

# Clock tree
# The skew bound, in ps, leaves the stream port registers within the port bar of 30 ps around the mean
# arrival.
export CTS_MAX_SKEW := 40

# The hclk pin stands apart from the AHB slave that the tree builder centres its root on, so the root
# buffer is moved beside the pin. Left where the builder puts it, the port net's wire reaches the timing
# model only as pin capacitance, and the model read the AHB ports just over 2 ps optimistic against flat
# timing (runs lanes8-closure and signoff-sixteenth).
export ROOT_AT_PIN := hclk

# Hold repair margin, in ps
# The router's extraction reads hold about 3 ps better than sign-off, and timing the block flat in a
# chip reads it a few ps worse again, so the repair aims at 12 ps. With 5 ps, sign-off read 2.1 ps at FF.
export HOLD_MARGIN := 12

# Hold cells, free for hold repair from the clock tree on
export HOLD_CELLS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Decap
# The L cells leak less than the SL cells, by the estimate in the specification, section Decoupling.
# Bins of 10 um rank the regions by power.
export DECAP_CELLS := DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
export DECAP_BIN := 10
export DECAP_SHARE := 0.6

# Routing
export ROUTE_ADJUSTMENT := 0.25
export ROUTE_THREADS := 8
export ROUTE_ITERATIONS := 64
export FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# GDS
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

.PHONY: cts route gds rule-report
cts: $(BUILD)/cts/gaeta_ser.odb
route: $(BUILD)/final/gaeta_ser.odb
gds: $(BUILD)/final/gaeta_ser.gds
rule-report: $(FINAL)/rule_report.txt

ROUTE_SCRIPTS = flow/route.mk flow/corners.tcl flow/timing.tcl flow/padding.tcl flow/report.tcl \
  $(FUNC_SDC) $(RC_TCL) $(LOAD_SCRIPTS) $(KIT) $(FAST_LIBS)
ROUTE_SETTINGS = $(DONT_USE_CELLS) $(SIGNAL_LAYERS) $(CLOCK_LAYERS) $(HOLD_MARGIN) $(HOLD_CELLS)

# Choice of tree, where a setting lists candidate buffer distances (CTS_VARIANTS)
# Each candidate tree is built on the placed design in a session of its own, and the one whose mean clk
# arrival the root trim can bring nearest the target at both corners is chosen.
# A candidate is named DISTANCE_SIZE, the buffer distance in um and the registers on a leaf buffer, each
# a number or default.
CTS_TREE := $(if $(CTS_VARIANTS),$(BUILD)/cts/tree.txt)
variant_settings = CTS_BUFFER_DISTANCE=$(filter-out default,$(word 1,$(subst _, ,$(1)))) \
  CTS_CLUSTER_SIZE=$(filter-out default,$(word 2,$(subst _, ,$(1))))

$(BUILD)/cts/variants.sha: FORCE $(BUILD)/place/gaeta_ser.odb
	$(call stamp,$(BUILD)/place/gaeta_ser.odb $(BUILD)/rules/rules.tcl flow/clock_tree.tcl flow/cts_variant.tcl \
	  $(ROUTE_SCRIPTS),$(ROUTE_SETTINGS) $(CTS_MAX_SKEW) $(CTS_BUFFERS))

$(BUILD)/cts/variants/%.txt: $(BUILD)/cts/variants.sha
	mkdir -p $(@D)
	LOAD_DB=$(BUILD)/place/gaeta_ser.odb RULES=$(BUILD)/rules/rules.tcl CTS_VARIANT=$* $(call variant_settings,$*) \
	OUT_VARIANT=$@.tmp $(call run_layout,flow/cts_variant.tcl,$(@D)/$*.log)
	mv $@.tmp $@

$(BUILD)/cts/tree.txt: $(foreach variant,$(CTS_VARIANTS),$(BUILD)/cts/variants/$(variant).txt) scripts/cts_choose.py
	python3 scripts/cts_choose.py $(filter %.txt,$^) --target-slow $(ARRIVAL_TARGET_SLOW) \
	  --target-fast $(ARRIVAL_TARGET_FAST) --ratio $(ARRIVAL_TRIM_RATIO) > $@.tmp
	mv $@.tmp $@

# Clock tree and repair at both corners
$(BUILD)/cts/cts.sha: FORCE $(BUILD)/place/gaeta_ser.odb $(CTS_TREE)
	$(call stamp,$(BUILD)/place/gaeta_ser.odb $(BUILD)/place/scan_chains.txt $(BUILD)/rules/rules.tcl flow/cts.tcl \
	  flow/clock_tree.tcl flow/arrival_trim.tcl flow/scan_restitch.tcl flow/scan_procs.tcl $(CTS_TREE) $(ROUTE_SCRIPTS),$(ROUTE_SETTINGS) $(CTS_MAX_SKEW)$(if $(CTS_BUFFERS), $(CTS_BUFFERS))$(if $(SKEW_REGISTERS), $(SKEW_REGISTERS) $(SKEW_BUFFERS))$(if $(ARRIVAL_TARGET_SLOW), $(ARRIVAL_TARGET_SLOW) $(ARRIVAL_TARGET_FAST))$(if $(ARRIVAL_TRIM_LEVELS), $(ARRIVAL_TRIM_LEVELS))$(if $(ARRIVAL_TRIM_BUFFERS), $(ARRIVAL_TRIM_BUFFERS))$(if $(ROOT_AT_PIN), $(ROOT_AT_PIN)))

$(BUILD)/cts/gaeta_ser.odb: $(BUILD)/cts/cts.sha
	LOAD_DB=$(BUILD)/place/gaeta_ser.odb RULES=$(BUILD)/rules/rules.tcl \
	PLACE_CHAIN_FILE=$(BUILD)/place/scan_chains.txt CHAIN_FILE=$(@D)/scan_chains.txt \
	$(if $(CTS_TREE),CTS_BUFFER_DISTANCE=$$(cut -d_ -f1 $(CTS_TREE) | sed s/default//) \
	  CTS_CLUSTER_SIZE=$$(cut -d_ -f2 $(CTS_TREE) | sed s/default//)) \
	ARRIVAL_TARGET_SLOW="$(ARRIVAL_TARGET_SLOW)" ARRIVAL_TARGET_FAST="$(ARRIVAL_TARGET_FAST)" \
	ARRIVAL_TRIM_BUFFERS="$(ARRIVAL_TRIM_BUFFERS)" \
	OUT_DB=$@ OUT_DEF=$(@D)/gaeta_ser.def $(call run_layout,flow/cts.tcl,$(@D)/cts.log)

# Global route and repair on the global routes, once the clock tree stage's netlist is proved
$(BUILD)/route/global.sha: FORCE $(BUILD)/cts/gaeta_ser.odb $(BUILD)/cts/equiv/passed.txt
	$(call stamp,$(BUILD)/cts/gaeta_ser.odb $(BUILD)/rules/rules.tcl flow/route_global.tcl $(ROUTE_SCRIPTS),$(ROUTE_SETTINGS) $(ROUTE_ADJUSTMENT))

$(BUILD)/route/global.odb: $(BUILD)/route/global.sha
	LOAD_DB=$(BUILD)/cts/gaeta_ser.odb RULES=$(BUILD)/rules/rules.tcl REPORTS=$(@D) \
	OUT_DB=$@ OUT_DEF=$(@D)/global.def $(call run_layout,flow/route_global.tcl,$(@D)/global.log)

# Decap in the free sites
$(BUILD)/route/decap.sha: FORCE $(BUILD)/route/global.odb
	$(call stamp,$(BUILD)/route/global.odb $(BUILD)/rules/rules.tcl flow/decap.tcl flow/route.mk flow/timing.tcl \
	  $(FUNC_SDC) $(RC_TCL) $(LOAD_SCRIPTS) $(KIT),$(DECAP_CELLS) $(DECAP_BIN) $(DECAP_SHARE) $(FILL_CELLS))

$(BUILD)/route/decap.odb: $(BUILD)/route/decap.sha
	LOAD_DB=$(BUILD)/route/global.odb RULES=$(BUILD)/rules/rules.tcl \
	OUT_DB=$@ OUT_DEF=$(@D)/decap.def $(call run_layout,flow/decap.tcl,$(@D)/decap.log)

# Detailed route and fillers, the final database and DEF
$(BUILD)/final/route.sha: FORCE $(BUILD)/route/decap.odb
	$(call stamp,$(BUILD)/route/decap.odb $(BUILD)/rules/rules.tcl flow/route.tcl $(ROUTE_SCRIPTS),$(ROUTE_SETTINGS) $(ROUTE_ITERATIONS) $(FILL_CELLS))

$(BUILD)/final/gaeta_ser.odb: $(BUILD)/final/route.sha
	LOAD_DB=$(BUILD)/route/decap.odb RULES=$(BUILD)/rules/rules.tcl REPORTS=$(BUILD)/route \
	OUT_DB=$@ OUT_DEF=$(@D)/gaeta_ser.def $(call run_layout,flow/route.tcl,$(BUILD)/route/route.log)

# GDS with the kit's cell layouts
$(BUILD)/final/gds.sha: FORCE $(BUILD)/final/gaeta_ser.odb
	$(call stamp,$(BUILD)/final/gaeta_ser.odb tools/gds.tcl $(CELL_GDS) $(GDS_TECH) $(LOAD_SCRIPTS),)

$(BUILD)/final/gaeta_ser.gds: $(BUILD)/final/gds.sha
	LOAD_DB=$(BUILD)/final/gaeta_ser.odb CELL_GDS="$(CELL_GDS)" OUT_GDS=$@ \
	$(call run_layout,tools/gds.tcl,$(@D)/gds.log)

# Rule report on the final DEF
$(FINAL)/rule_report.sha: FORCE $(FINAL)/gaeta_ser.odb
	$(call stamp,$(FINAL)/gaeta_ser.def $(BUILD)/rules/rules.json scripts/rule_report.py $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),)

$(FINAL)/rule_report.txt: $(FINAL)/rule_report.sha
	python3 scripts/rule_report.py --def $(FINAL)/gaeta_ser.def --rules $(BUILD)/rules/rules.json \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --json $(@D)/rule_report.json > $@.tmp \
	  || (cat $@.tmp; rm -f $@.tmp; false)
	mv $@.tmp $@
	cat $@

# Picture of the routed layout, cells coloured by unit
.PHONY: picture-routed
picture-routed: $(BUILD)/final/gaeta_ser.png

# The viewer blends the highlight of every cell into its neighbours, which leaves some 24,000 shades
# and a 700 KB file, so the picture is cut to a small palette.
PICTURE_COLOURS := 32

$(BUILD)/final/picture.sha: FORCE $(BUILD)/final/gaeta_ser.odb
	$(call stamp,$(BUILD)/final/gaeta_ser.def flow/picture_units.tcl flow/route.mk,$(PICTURE_COLOURS))

$(BUILD)/final/gaeta_ser.png: $(BUILD)/final/picture.sha
	PICTURE_DEF=$(BUILD)/final/gaeta_ser.def PICTURE=$(@D)/units.png \
	$(call run_picture,flow/picture_units.tcl,$(@D)/picture.log)
	magick $(@D)/units.png +dither -colors $(PICTURE_COLOURS) -strip -define png:exclude-chunks=date,time PNG8:$@
	rm $(@D)/units.png

# Picture of the routed layout with the spare groups and the decap cells
.PHONY: picture-spares
picture-spares: $(BUILD)/final/spares.png

$(BUILD)/final/picture_spares.sha: FORCE $(BUILD)/final/gaeta_ser.odb
	$(call stamp,$(BUILD)/final/gaeta_ser.def flow/picture_spares.tcl flow/route.mk,$(PICTURE_COLOURS))

$(BUILD)/final/spares.png: $(BUILD)/final/picture_spares.sha
	PICTURE_DEF=$(BUILD)/final/gaeta_ser.def PICTURE=$(@D)/spares_full.png \
	$(call run_picture,flow/picture_spares.tcl,$(@D)/picture_spares.log)
	magick $(@D)/spares_full.png +dither -colors $(PICTURE_COLOURS) -strip -define png:exclude-chunks=date,time PNG8:$@
	rm $(@D)/spares_full.png
