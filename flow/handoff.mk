# Hand-off views of the routed block, each written from the final database and read back

# The Makefile sets BUILD after this file is read, and these rules name it in their targets.
BUILD ?= build
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work

# Corners and modes
# Each corner is loaded alone in its sessions. The RAMs have a typical view only, which both corners use.
HANDOFF_CORNERS := ss ff
HANDOFF_MODES := func shift
HANDOFF_LIBS_ss = $(SLOW_LIBS)
HANDOFF_LIBS_ff = $(FAST_LIBS)
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = constraints/gaeta_ser_shift.sdc
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# mode and corner of a stem such as func_ss
mode_of = $(firstword $(subst _, ,$(1)))
corner_of = $(lastword $(subst _, ,$(1)))

HANDOFF_STEMS := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode)_,$(HANDOFF_CORNERS)))
HANDOFF_CORNER_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF)/gaeta_ser_$(corner),.lib .spef))
HANDOFF_VIEWS := $(HANDOFF)/gaeta_ser.gds $(HANDOFF)/gaeta_ser.lef $(HANDOFF)/gaeta_ser_pins.csv $(HANDOFF)/gaeta_ser.v \
  $(HANDOFF)/gaeta_ser_physical.v $(HANDOFF)/gaeta_ser_scan.txt $(HANDOFF)/gaeta_ser_spares.csv $(HANDOFF_CORNER_VIEWS) \
  $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF)/gaeta_ser_$(stem).sdc)
HANDOFF_CHECKS := $(HANDOFF_WORK)/check_gds.txt $(HANDOFF_WORK)/check_netlist.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/check_abstract_$(corner).txt) \
  $(foreach stem,$(HANDOFF_STEMS),$(HANDOFF_WORK)/check_timing_$(stem).txt)

# Stamps and figures that only pattern rules name would be removed as intermediate files.
.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_WORK)/,corner_$(corner).sha check_abstract_$(corner).sha)) \
  $(foreach stem,$(HANDOFF_STEMS),$(addprefix $(HANDOFF_WORK)/,sdc_$(stem).sha $(stem).figures check_timing_$(stem).sha))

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

# Parasitics and functional timing model, one session a corner
$(HANDOFF_WORK)/corner_%.sha: FORCE $(FINAL)/gaeta_ser.odb
	$(call stamp,$(FINAL)/gaeta_ser.odb flow/handoff_corner.tcl $(HANDOFF_SCRIPTS) $(FUNC_SDC) /opt/signoff/sdc.tcl \
	  $(CELL_VIEWS) $(HANDOFF_LIBS_$*) $(RCX_RULES),$*)

$(HANDOFF)/gaeta_ser_%.spef $(HANDOFF)/gaeta_ser_%.lib: $(HANDOFF_WORK)/corner_%.sha
	CORNER=$* CORNER_LIBS="$(HANDOFF_LIBS_$*)" LOAD_DB=$(FINAL)/gaeta_ser.odb SDC=$(FUNC_SDC) WORK=$(HANDOFF_WORK) \
	OUT_SPEF=$(HANDOFF)/gaeta_ser_$*.spef OUT_LIB=$(HANDOFF)/gaeta_ser_$*.lib \
	$(call run_layout,flow/handoff_corner.tcl,$(HANDOFF_WORK)/corner_$*.log)

# Stand-alone constraints of each mode and corner, with the signed-off figures for their read-back
$(HANDOFF_WORK)/sdc_%.sha: FORCE $(FINAL)/gaeta_ser.odb $(HANDOFF_CORNER_VIEWS)
	$(call stamp,$(FINAL)/gaeta_ser.odb $(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef flow/handoff_sdc.tcl \
	  $(HANDOFF_SCRIPTS) $(HANDOFF_SDC_$(call mode_of,$*)) /opt/signoff/sdc.tcl $(CELL_VIEWS) \
	  $(HANDOFF_LIBS_$(call corner_of,$*)),$*)

$(HANDOFF)/gaeta_ser_%.sdc $(HANDOFF_WORK)/%.figures: $(HANDOFF_WORK)/sdc_%.sha
	MODE=$(call mode_of,$*) CORNER=$(call corner_of,$*) CORNER_LIBS="$(HANDOFF_LIBS_$(call corner_of,$*))" \
	LOAD_DB=$(FINAL)/gaeta_ser.odb SDC=$(HANDOFF_SDC_$(call mode_of,$*)) \
	SPEF=$(HANDOFF)/gaeta_ser_$(call corner_of,$*).spef WORK=$(HANDOFF_WORK) \
	OUT_SDC=$(HANDOFF)/gaeta_ser_$*.sdc OUT_FIGURES=$(HANDOFF_WORK)/$*.figures \
	$(call run_layout,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log)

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
	CORNER=$* HANDOFF_LEF=$(HANDOFF)/gaeta_ser.lef HANDOFF_LIB=$(HANDOFF)/gaeta_ser_$*.lib WRAPPER=$(HANDOFF_WORK)/wrapper.v \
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
