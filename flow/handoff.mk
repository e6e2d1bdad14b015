# Hand-off views of the routed block, each written from the final database and read back

# The Makefile sets BUILD after this file is read, and these rules name it in their targets.
BUILD ?= build
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work

# Corners and modes
# Each corner is loaded alone in its sessions. The RAMs have a typical view only, which both corners use.
# Timing sessions read the kit's sequential libraries as run-time copies whose clock-gate arcs hold no
# condition (scripts/icg_liberty.py), so that registers behind a gate held open stay timed.
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_LIBERTY := $(BUILD)/liberty
icg_copies = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(notdir $(lib))),$(HANDOFF_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_LIBS_ss = $(call icg_copies,$(SLOW_LIBS))
HANDOFF_LIBS_ff = $(call icg_copies,$(FAST_LIBS))
HANDOFF_ICG_LIBS = $(filter $(HANDOFF_LIBERTY)/%,$(HANDOFF_LIBS_ss) $(HANDOFF_LIBS_ff))
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Open tools of the timing views: openroad extracts the wires as sign-off does, and the static timer
# measures the models and times the context of the model comparison.
OPENROAD_EXE ?= openroad
STA_EXE ?= sta

# run_openroad SCRIPT LOG and run_sta SCRIPT LOG: the script reads its settings from the environment
define run_openroad
$(OPENROAD_EXE) -exit -no_init -no_splash -threads 4 -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); false)
endef
define run_sta
$(STA_EXE) -no_init -no_splash -exit $(1) > $(2) 2>&1 || (tail -30 $(2); false)
endef

# Timing models
# Points of the models' tables: clock slew and input slew in ps, output load in fF. The shift model
# times scan_en and test_mode, which the shift-mode constraints hold at 1.
MODEL_CLOCK_SLEWS := 5 20 40 80
MODEL_INPUT_SLEWS := 5 20 40 80 160
MODEL_OUTPUT_LOADS := 0.5 1 2 4 8 16 32
MODEL_FREE_func :=
MODEL_FREE_shift := scan_en,test_mode

# Model comparison: the context's launching clock of each input that the constraints give no delay, and
# the variants of its wire loads (name, input wire load, output wire load in fF)
CONTEXT_LAUNCH := --launch-clock rst_n=clk+hclk --launch-clock hresetn=hclk+clk --launch-clock scan_en=clk+hclk \
  --launch-clock test_mode=clk+hclk
CONTEXT_VARIANTS := low high
CONTEXT_VARIANT_low := 2 2
CONTEXT_VARIANT_high := 12 12

close := )

# mode and corner of a stem such as func_ss
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

HANDOFF_STEMS := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_CORNER_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/gaeta_ser_$(corner).spef)
HANDOFF_VIEWS := $(HANDOFF)/gaeta_ser.gds $(HANDOFF)/gaeta_ser.lef $(HANDOFF)/gaeta_ser_pins.csv $(HANDOFF)/gaeta_ser.v \
  $(HANDOFF)/gaeta_ser_physical.v $(HANDOFF)/gaeta_ser_scan.txt $(HANDOFF)/gaeta_ser_spares.csv $(HANDOFF_CORNER_VIEWS) \
  $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF)/gaeta_ser_$(stem).sdc $(HANDOFF)/gaeta_ser_$(stem).lib)
HANDOFF_VIEWS += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/leakage_$(corner).txt)
HANDOFF_CHECKS := $(HANDOFF_WORK)/check_gds.txt $(HANDOFF_WORK)/check_netlist.txt \
  $(foreach stem,$(HANDOFF_STEMS),$(addprefix $(HANDOFF_WORK)/,check_abstract_$(stem).txt check_timing_$(stem).txt \
    check_compare_$(stem).txt))

# Stamps and figures that only pattern rules name would be removed as intermediate files.
.SECONDARY: $(HANDOFF_WORK)/extract.sha $(HANDOFF_WORK)/outputs.spef \
  $(foreach stem,$(HANDOFF_STEMS),$(addprefix $(HANDOFF_WORK)/,sdc_$(stem).sha $(stem).figures check_timing_$(stem).sha \
    check_abstract_$(stem).sha model_$(stem).sha model_$(stem).inputs model_$(stem).outputs compare_$(stem).sha))

HANDOFF_SCRIPTS = flow/handoff.mk flow/handoff_load.tcl flow/handoff_report.tcl flow/config.mk tools/tools.mk
CELL_VIEWS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@cat $(HANDOFF_CHECKS)

# GDS
# The file that sign-off reads, byte for byte. The kit has no metal fill rules, so there is no fill step.
$(HANDOFF_WORK)/gds.sha: FORCE $(FINAL)/gaeta_ser.gds
	$(call stamp,$(FINAL)/gaeta_ser.gds,)

$(HANDOFF)/gaeta_ser.gds: $(HANDOFF_WORK)/gds.sha
	cp $(FINAL)/gaeta_ser.gds $@.tmp
	mv $@.tmp $@

# Abstract as the layout tool writes it, netlists with and without fillers and taps, and a wrapper netlist
$(HANDOFF_WORK)/views.sha: FORCE $(FINAL)/gaeta_ser.odb
	$(call stamp,$(FINAL)/gaeta_ser.odb flow/handoff_views.tcl $(HANDOFF_SCRIPTS) $(LOAD_SCRIPTS) $(KIT),)

$(HANDOFF_WORK)/gaeta_ser_raw.lef $(HANDOFF)/gaeta_ser.v $(HANDOFF)/gaeta_ser_physical.v $(HANDOFF_WORK)/counts.txt \
  $(HANDOFF_WORK)/wrapper.v &: $(HANDOFF_WORK)/views.sha
	LOAD_DB=$(FINAL)/gaeta_ser.odb OUT_RAW_LEF=$(HANDOFF_WORK)/gaeta_ser_raw.lef \
	OUT_NETLIST=$(HANDOFF)/gaeta_ser.v OUT_PHYSICAL_NETLIST=$(HANDOFF)/gaeta_ser_physical.v \
	OUT_COUNTS=$(HANDOFF_WORK)/counts.txt OUT_WRAPPER=$(HANDOFF_WORK)/wrapper.v \
	$(call run_layout,flow/handoff_views.tcl,$(HANDOFF_WORK)/views.log)

# Abstract with the reserved M6 and M7 tracks open
$(HANDOFF_WORK)/lef.sha: FORCE $(HANDOFF_WORK)/gaeta_ser_raw.lef $(BUILD)/rules/rules.tcl
	$(call stamp,$(HANDOFF_WORK)/gaeta_ser_raw.lef $(BUILD)/rules/rules.json scripts/abstract_lef.py $(TECH_LEF),)

$(HANDOFF)/gaeta_ser.lef: $(HANDOFF_WORK)/lef.sha
	python3 scripts/abstract_lef.py --raw $(HANDOFF_WORK)/gaeta_ser_raw.lef --rules $(BUILD)/rules/rules.json \
	  --tech-lef $(TECH_LEF) --out $@.tmp
	mv $@.tmp $@

# Pin order by edge
$(HANDOFF_WORK)/pins.sha: FORCE $(FINAL)/gaeta_ser.odb
	$(call stamp,$(FINAL)/gaeta_ser.def scripts/pin_order.py,)

$(HANDOFF)/gaeta_ser_pins.csv: $(HANDOFF_WORK)/pins.sha
	python3 scripts/pin_order.py --def $(FINAL)/gaeta_ser.def --out $@.tmp
	mv $@.tmp $@

# Scan chains, each flop found in the routed netlist
$(HANDOFF_WORK)/scan.sha: FORCE $(BUILD)/cts/gaeta_ser.odb $(HANDOFF)/gaeta_ser.v
	$(call stamp,$(CHAIN_LIST) $(HANDOFF)/gaeta_ser.v scripts/scan_chains.py,)

$(HANDOFF)/gaeta_ser_scan.txt: $(HANDOFF_WORK)/scan.sha
	python3 scripts/scan_chains.py --chains $(CHAIN_LIST) --netlist $(HANDOFF)/gaeta_ser.v --out $@.tmp
	mv $@.tmp $@

# Spare gates: instance, cell, group and place, from the routed DEF
$(HANDOFF_WORK)/spares.sha: FORCE $(FINAL)/gaeta_ser.odb
	$(call stamp,$(FINAL)/gaeta_ser.def $(BUILD)/place/spares.def $(SPARE_MIX) scripts/own_checks.py,)

$(HANDOFF)/gaeta_ser_spares.csv: $(HANDOFF_WORK)/spares.sha
	python3 scripts/own_checks.py spares --def $(FINAL)/gaeta_ser.def --start-def $(BUILD)/place/spares.def \
	  --mix $(SPARE_MIX) $(addprefix --lef ,$(CELL_VIEWS)) $(if $(SPARE_FIX),--fix $(SPARE_FIX)) --list $@.tmp
	mv $@.tmp $@

# Kit libraries for the timing sessions
$(HANDOFF_LIBERTY)/%.lib: scripts/icg_liberty.py
	mkdir -p $(@D)
	python3 scripts/icg_liberty.py --lib $(LIB_DIR)/$*.lib --out $@.tmp
	mv $@.tmp $@

# Parasitics as sign-off extracts them, from the routed DEF; both corners share them
$(HANDOFF_WORK)/extract.sha: FORCE $(FINAL)/gaeta_ser.odb $(HANDOFF_ICG_LIBS)
	$(call stamp,$(FINAL)/gaeta_ser.def flow/handoff_extract.tcl $(HANDOFF_SCRIPTS) $(RC_TCL) $(RCX_RULES) \
	  $(CELL_VIEWS) $(HANDOFF_LIBS_ss),)

$(HANDOFF)/gaeta_ser_ss.spef: $(HANDOFF_WORK)/extract.sha
	DEF=$(FINAL)/gaeta_ser.def CORNER_LIBS="$(HANDOFF_LIBS_ss)" RCX_RULES=$(RCX_RULES) OUT_SPEF=$@.tmp \
	$(call run_openroad,flow/handoff_extract.tcl,$(HANDOFF_WORK)/extract.log)
	mv $@.tmp $@

$(HANDOFF)/gaeta_ser_ff.spef: $(HANDOFF)/gaeta_ser_ss.spef
	cp $< $@.tmp
	mv $@.tmp $@

# Stand-alone constraints of each mode and corner, with the signed-off figures for their read-back
$(HANDOFF_WORK)/sdc_%.sha: FORCE $(FINAL)/gaeta_ser.odb $(HANDOFF_CORNER_VIEWS) $(HANDOFF_ICG_LIBS)
	$(call stamp,$(FINAL)/gaeta_ser.def $(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef flow/handoff_sdc.tcl \
	  $(HANDOFF_SCRIPTS) $(HANDOFF_SDC_$(call mode_of,$*)) /opt/signoff/sdc.tcl $(CELL_VIEWS) \
	  $(HANDOFF_LIBS_$(call corner_of,$*)),$*)

$(HANDOFF)/gaeta_ser_%.sdc $(HANDOFF_WORK)/%.figures: $(HANDOFF_WORK)/sdc_%.sha
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) CORNER_LIBS="$(HANDOFF_LIBS_$(call corner_of,$*))" \
	DEF=$(FINAL)/gaeta_ser.def SDC=$(HANDOFF_SDC_$(call mode_of,$*)) \
	SPEF=$(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef WORK=$(HANDOFF_WORK) \
	OUT_SDC=$(HANDOFF)/gaeta_ser_$*.sdc OUT_FIGURES=$(HANDOFF_WORK)/$*.figures \
	$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

# Timing models of each mode and corner, measured by the static timer on the routed netlist and SPEF
$(HANDOFF_WORK)/outputs.spef: $(HANDOFF)/gaeta_ser_ss.spef scripts/handoff_spef.py
	python3 scripts/handoff_spef.py --spef $< --nets-of output --out $@.tmp
	mv $@.tmp $@

$(HANDOFF_WORK)/model_%.sha: FORCE $(HANDOFF)/gaeta_ser_%.sdc $(HANDOFF)/gaeta_ser.v $(HANDOFF_WORK)/outputs.spef \
  $(HANDOFF_CORNER_VIEWS) $(HANDOFF_ICG_LIBS)
	$(call stamp,$(HANDOFF)/gaeta_ser_$*.sdc $(HANDOFF)/gaeta_ser.v $(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef \
	  $(HANDOFF_WORK)/outputs.spef flow/handoff_model.tcl scripts/handoff_liberty.py scripts/handoff_context.py \
	  $(HANDOFF_SCRIPTS) $(HANDOFF_LIBS_$(call corner_of,$*)),$* $(MODEL_CLOCK_SLEWS) / $(MODEL_INPUT_SLEWS) / \
	  $(MODEL_OUTPUT_LOADS) / $(MODEL_FREE_$(call mode_of,$*)))

# The inputs and the outputs are measured in two sessions side by side.
$(HANDOFF_WORK)/model_%.inputs $(HANDOFF_WORK)/model_%.outputs: $(HANDOFF_WORK)/model_%.sha
	for part in inputs outputs; do \
	  PART=$$part MODULE=gaeta_ser CORNER_LIBS="$(HANDOFF_LIBS_$(call corner_of,$*))" NETLIST=$(HANDOFF)/gaeta_ser.v \
	  SPEF=$(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef OUTPUT_SPEF=$(HANDOFF_WORK)/outputs.spef \
	  STANDALONE_SDC=$(HANDOFF)/gaeta_ser_$*.sdc FREE="$(MODEL_FREE_$(call mode_of,$*))" \
	  WORK_SDC=$(HANDOFF_WORK)/model_$*_$$part.sdc CLOCK_SLEWS="$(MODEL_CLOCK_SLEWS)" INPUT_SLEWS="$(MODEL_INPUT_SLEWS)" \
	  OUTPUT_LOADS="$(MODEL_OUTPUT_LOADS)" OUT=$(HANDOFF_WORK)/model_$*.$$part.tmp \
	  $(call run_sta,flow/handoff_model.tcl,$(HANDOFF_WORK)/model_$*_$$part.log) & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || exit 1; done
	mv $(HANDOFF_WORK)/model_$*.inputs.tmp $(HANDOFF_WORK)/model_$*.inputs
	mv $(HANDOFF_WORK)/model_$*.outputs.tmp $(HANDOFF_WORK)/model_$*.outputs

$(HANDOFF)/gaeta_ser_%.lib: $(HANDOFF_WORK)/model_%.inputs $(HANDOFF_WORK)/model_%.outputs
	cat $^ > $(HANDOFF_WORK)/model_$*.measured
	python3 scripts/handoff_liberty.py --measurements $(HANDOFF_WORK)/model_$*.measured --netlist $(HANDOFF)/gaeta_ser.v \
	  --library gaeta_ser_$* --kit-lib $(firstword $(HANDOFF_LIBS_$(call corner_of,$*))) \
	  --comment "Mode $(call mode_of,$*), corner $(call corner_of,$*), from $(FINAL)/gaeta_ser.def." --out $@.tmp
	mv $@.tmp $@

# Comparison of each model with flat timing in a small context
# The context drives each input from a kit buffer and captures each output in a kit register, at two
# variants of wire loads. It is timed once with the routed netlist flattened into it and its SPEF, and
# once with the model; every port's setup and hold slack must agree within the bar.
COMPARE_DIR = $(HANDOFF_WORK)/compare_$*

$(HANDOFF_WORK)/compare_%.sha: FORCE $(HANDOFF)/gaeta_ser_%.lib $(HANDOFF)/gaeta_ser_%.sdc $(HANDOFF)/gaeta_ser.v \
  $(HANDOFF_CORNER_VIEWS) $(HANDOFF_ICG_LIBS)
	$(call stamp,$(HANDOFF)/gaeta_ser_$*.lib $(HANDOFF)/gaeta_ser_$*.sdc $(HANDOFF)/gaeta_ser.v \
	  $(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef flow/handoff_compare.tcl scripts/handoff_context.py \
	  scripts/handoff_spef.py scripts/handoff_compare.py $(HANDOFF_SCRIPTS) $(HANDOFF_LIBS_$(call corner_of,$*)),$* \
	  $(CONTEXT_LAUNCH) $(foreach variant,$(CONTEXT_VARIANTS),$(variant) $(CONTEXT_VARIANT_$(variant))) \
	  $(MODEL_FREE_$(call mode_of,$*)))

$(HANDOFF_WORK)/check_compare_%.txt: $(HANDOFF_WORK)/compare_%.sha
	rm -rf $(COMPARE_DIR) && mkdir -p $(COMPARE_DIR)
	python3 scripts/handoff_context.py --netlist $(HANDOFF)/gaeta_ser.v --sdc $(HANDOFF)/gaeta_ser_$*.sdc \
	  --free "$(MODEL_FREE_$(call mode_of,$*))" $(CONTEXT_LAUNCH) --out-model-verilog $(COMPARE_DIR)/context_model.v \
	  --out-flat-verilog $(COMPARE_DIR)/context_flat.v --out-sdc $(COMPARE_DIR)/context.sdc --out-ports $(COMPARE_DIR)/ports.txt
	for variant in $(CONTEXT_VARIANTS); do \
	  case $$variant in $(foreach variant,$(CONTEXT_VARIANTS),$(variant)$(close) loads="$(CONTEXT_VARIANT_$(variant))";;) esac; \
	  set -- $$loads; \
	  python3 scripts/handoff_spef.py --spef $(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef --ports $(COMPARE_DIR)/ports.txt \
	    --design gaeta_ser_context --input-load $$1 --output-load $$2 --out $(COMPARE_DIR)/flat_$$variant.spef || exit 1; \
	  pids=; \
	  for view in flat model; do \
	    VIEW=$$view VARIANT="$$variant $$1 $$2" MODULE=gaeta_ser CONTEXT_TOP=gaeta_ser_context \
	    CORNER_LIBS="$(HANDOFF_LIBS_$(call corner_of,$*))" CONTEXT_FLAT_V=$(COMPARE_DIR)/context_flat.v \
	    CONTEXT_MODEL_V=$(COMPARE_DIR)/context_model.v CONTEXT_SPEF=$(COMPARE_DIR)/flat_$$variant.spef \
	    MODEL_LIB=$(HANDOFF)/gaeta_ser_$*.lib CONTEXT_SDC=$(COMPARE_DIR)/context.sdc PORTS=$(COMPARE_DIR)/ports.txt \
	    OUT=$(COMPARE_DIR)/$${view}_$$variant.txt \
	    $(call run_sta,flow/handoff_compare.tcl,$(COMPARE_DIR)/$${view}_$$variant.log) & \
	    pids="$$pids $$!"; \
	  done; \
	  for pid in $$pids; do wait $$pid || exit 1; done; \
	  rm $(COMPARE_DIR)/flat_$$variant.spef; \
	done
	cat $(foreach variant,$(CONTEXT_VARIANTS),$(COMPARE_DIR)/flat_$(variant).txt) > $(COMPARE_DIR)/flat.txt
	cat $(foreach variant,$(CONTEXT_VARIANTS),$(COMPARE_DIR)/model_$(variant).txt) > $(COMPARE_DIR)/model.txt
	python3 scripts/handoff_compare.py --flat $(COMPARE_DIR)/flat.txt --model $(COMPARE_DIR)/model.txt --label $* \
	  --table $(COMPARE_DIR)/table.txt > $(COMPARE_DIR)/summary.txt || (cat $(COMPARE_DIR)/summary.txt; false)
	cp $(COMPARE_DIR)/summary.txt $@

# Leakage at each corner, an estimate from the kit's Liberty, for the chip's power budget
$(HANDOFF_WORK)/leakage_%.txt: $(HANDOFF)/gaeta_ser_func_%.sdc $(HANDOFF)/gaeta_ser.v $(HANDOFF)/gaeta_ser_%.spef \
  flow/handoff_leakage.tcl $(HANDOFF_ICG_LIBS)
	CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" NETLIST=$(HANDOFF)/gaeta_ser.v SPEF=$(HANDOFF)/gaeta_ser_$*.spef \
	SDC=$(HANDOFF)/gaeta_ser_func_$*.sdc OUT=$@.tmp $(call run_sta,flow/handoff_leakage.tcl,$(HANDOFF_WORK)/leakage_$*.log)
	mv $@.tmp $@

# Read-back checks
# Each check session keeps its log in the work folder, and its summary lines are the check's result.
handoff_summary = grep -E '^(check|figure|model):' $(1) > $(2)

$(HANDOFF_WORK)/check_gds.sha: FORCE $(HANDOFF)/gaeta_ser.gds
	$(call stamp,$(HANDOFF)/gaeta_ser.gds $(FINAL)/gaeta_ser.gds,)

$(HANDOFF_WORK)/check_gds.txt: $(HANDOFF_WORK)/check_gds.sha
	cmp $(HANDOFF)/gaeta_ser.gds $(FINAL)/gaeta_ser.gds
	echo "check: $(HANDOFF)/gaeta_ser.gds is the signed-off GDS byte for byte" > $@

$(HANDOFF_WORK)/check_netlist.sha: FORCE $(HANDOFF)/gaeta_ser_physical.v
	$(call stamp,$(HANDOFF)/gaeta_ser_physical.v $(HANDOFF_WORK)/counts.txt flow/handoff_check_netlist.tcl \
	  $(HANDOFF_SCRIPTS) $(LOAD_SCRIPTS) $(KIT),)

$(HANDOFF_WORK)/check_netlist.txt: $(HANDOFF_WORK)/check_netlist.sha
	NETLIST=$(HANDOFF)/gaeta_ser_physical.v COUNTS=$(HANDOFF_WORK)/counts.txt \
	$(call run_layout,flow/handoff_check_netlist.tcl,$(HANDOFF_WORK)/check_netlist.log)
	$(call handoff_summary,$(HANDOFF_WORK)/check_netlist.log,$@)

$(HANDOFF_WORK)/check_abstract_%.sha: FORCE $(HANDOFF)/gaeta_ser.lef $(HANDOFF)/gaeta_ser_%.lib $(HANDOFF)/gaeta_ser_pins.csv \
  $(HANDOFF_WORK)/wrapper.v
	$(call stamp,$(HANDOFF)/gaeta_ser.lef $(HANDOFF)/gaeta_ser_$*.lib $(HANDOFF)/gaeta_ser_pins.csv $(HANDOFF_WORK)/wrapper.v \
	  $(BUILD)/rules/rules.tcl $(BUILD)/floorplan/outline.tcl flow/handoff_check_abstract.tcl $(HANDOFF_SCRIPTS) $(TECH_LEF),$*)

$(HANDOFF_WORK)/check_abstract_%.txt: $(HANDOFF_WORK)/check_abstract_%.sha
	CORNER=$(call corner_of,$*) HANDOFF_LEF=$(HANDOFF)/gaeta_ser.lef HANDOFF_LIB=$(HANDOFF)/gaeta_ser_$*.lib WRAPPER=$(HANDOFF_WORK)/wrapper.v \
	PINS=$(HANDOFF)/gaeta_ser_pins.csv RULES=$(BUILD)/rules/rules.tcl OUTLINE=$(BUILD)/floorplan/outline.tcl \
	$(call run_layout,flow/handoff_check_abstract.tcl,$(HANDOFF_WORK)/check_abstract_$*.log)
	$(call handoff_summary,$(HANDOFF_WORK)/check_abstract_$*.log,$@)

$(HANDOFF_WORK)/check_timing_%.sha: FORCE $(HANDOFF)/gaeta_ser_%.sdc $(HANDOFF)/gaeta_ser.v $(HANDOFF_CORNER_VIEWS)
	$(call stamp,$(HANDOFF)/gaeta_ser_$*.sdc $(HANDOFF_WORK)/$*.figures $(HANDOFF)/gaeta_ser.v $(HANDOFF_WORK)/counts.txt \
	  $(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef flow/handoff_check_timing.tcl $(HANDOFF_SCRIPTS) $(CELL_VIEWS) \
	  $(HANDOFF_LIBS_$(call corner_of,$*)),$*)

$(HANDOFF_WORK)/check_timing_%.txt: $(HANDOFF_WORK)/check_timing_%.sha
	CORNER=$(call corner_of,$*) CORNER_LIBS="$(HANDOFF_LIBS_$(call corner_of,$*))" NETLIST=$(HANDOFF)/gaeta_ser.v \
	HANDOFF_SDC=$(HANDOFF)/gaeta_ser_$*.sdc SPEF=$(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef \
	FIGURES=$(HANDOFF_WORK)/$*.figures COUNTS=$(HANDOFF_WORK)/counts.txt \
	$(call run_layout,flow/handoff_check_timing.tcl,$(HANDOFF_WORK)/check_timing_$*.log)
	$(call handoff_summary,$(HANDOFF_WORK)/check_timing_$*.log,$@)

# Clock arrivals for the integration notes, from the hand-off views of each corner
.PHONY: clock-table
clock-table: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_table_$(corner).txt)
	cat $^

$(HANDOFF_WORK)/clock_table_%.txt: $(HANDOFF)/gaeta_ser_func_%.sdc $(HANDOFF)/gaeta_ser.v $(HANDOFF)/gaeta_ser_%.spef \
  flow/clock_table.tcl $(HANDOFF_ICG_LIBS)
	CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" NETLIST=$(HANDOFF)/gaeta_ser.v SPEF=$(HANDOFF)/gaeta_ser_$*.spef \
	SDC=$(HANDOFF)/gaeta_ser_func_$*.sdc OUT=$@.tmp $(call run_sta,flow/clock_table.tcl,$(HANDOFF_WORK)/clock_table_$*.log)
	mv $@.tmp $@
