# Revision B: a metal-only change on revision A's routed database

# The Makefile sets BUILD after this file is read, and these rules name it in their targets.
BUILD ?= build
ECO := $(BUILD)/eco
GATE_MAP ?= eco/gates.tcl
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch
ECO_COPIED := rtl tb model tests

# Patched sources
# Revision A's sources are copied and the patches applied to the copies, so rtl/, tb/ and model/
# always hold revision A.
.PHONY: eco-src
eco-src: $(ECO_SRC)/patched.txt

$(ECO)/src.sha: FORCE
	$(call stamp,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),)

$(ECO_SRC)/patched.txt: $(ECO)/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	echo "$(ECO_PATCHES) applied to copies of $(ECO_COPIED)" > $@

# Synthesis of the patched RTL
# This is the sign-off's reference netlist for revision B. The layout is never built from it: the
# change is made by hand on revision A's routed database with spare cells.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))

.PHONY: eco-synth
eco-synth: $(ECO)/synth/gaeta_ser.v

$(ECO)/synth/inputs.sha: FORCE $(ECO_SRC)/patched.txt
	$(call stamp,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl $(LOAD_SCRIPTS) $(SLOW_LIBS),$(DONT_USE_CELLS))

$(ECO)/synth/gaeta_ser.v: $(ECO)/synth/inputs.sha
	@mkdir -p $(@D)/stages
	$(call run_synth,$@.tmp,$(@D),$(FUNC_SDC),$(ECO_RTL))
	mv $@.tmp $@

# Netlist change on revision A's routed database
# Spares are rewired by the gate map, the overrun register joins a scan chain, and every changed net
# loses its wires.
.PHONY: eco-patch
eco-patch: $(ECO)/patch/patched.def

$(ECO)/patch/inputs.sha: FORCE $(BUILD)/final/gaeta_ser.odb
	$(call stamp,$(BUILD)/final/gaeta_ser.odb $(BUILD)/cts/scan_chains.txt eco/patch.tcl $(GATE_MAP) $(LOAD_SCRIPTS) $(KIT),)

$(ECO)/patch/patched.def: $(ECO)/patch/inputs.sha
	mkdir -p $(@D) $(ECO)/cts
	LOAD_DB=$(BUILD)/final/gaeta_ser.odb GATE_MAP=$(GATE_MAP) ECO_PATCH=$(@D) CHAIN_FILE=$(BUILD)/cts/scan_chains.txt \
	OUT_CHAIN_FILE=$(ECO)/cts/scan_chains.txt $(call run_layout,eco/patch.tcl,$(@D)/patch.log)

# Changed nets routed in a scratch session, with every other net held as fixed metal
$(ECO)/route/inputs.sha: FORCE $(ECO)/patch/patched.def
	$(call stamp,$(ECO)/patch/patched.def $(ECO)/patch/changed_nets.txt eco/route.tcl $(KIT),$(ROUTE_THREADS) $(ROUTE_ITERATIONS))

$(ECO)/route/routed.def: $(ECO)/route/inputs.sha
	mkdir -p $(@D)
	ECO_PATCH=$(ECO)/patch ECO_ROUTE=$(@D) $(call run_layout,eco/route.tcl,$(@D)/route.log)

# The routed changed nets spliced into the patched DEF, whose other nets keep revision A's wires
$(ECO)/route/spliced.def: $(ECO)/route/routed.def eco/splice.py
	python3 eco/splice.py --patched $(ECO)/patch/patched.def --routed $(ECO)/route/routed.def \
	  --changed $(ECO)/patch/changed_nets.txt --out $@.tmp
	mv $@.tmp $@

# Revision B's database and DEF, with timing on extracted wires in each mode
.PHONY: eco-route eco-gds
eco-route: $(ECO)/final/gaeta_ser.odb $(ECO)/final/shift.log
eco-gds: $(ECO)/final/gaeta_ser.gds $(ECO)/final/shift.log

$(ECO)/final/gaeta_ser.odb: $(ECO)/route/spliced.def eco/final.tcl flow/timing.tcl flow/report.tcl $(FUNC_SDC)
	mkdir -p $(@D)
	ECO_DEF=$< OUT_DB=$@ OUT_DEF=$(@D)/gaeta_ser.def $(call run_layout,eco/final.tcl,$(@D)/final.log)

$(ECO)/final/shift.log: $(ECO)/final/gaeta_ser.odb constraints/gaeta_ser_shift.sdc
	LOAD_DB=$< SDC=constraints/gaeta_ser_shift.sdc $(call run_layout,eco/final.tcl,$@)

$(ECO)/final/gaeta_ser.gds: $(ECO)/final/gaeta_ser.odb tools/gds.tcl $(CELL_GDS) $(GDS_TECH)
	LOAD_DB=$< CELL_GDS="$(CELL_GDS)" OUT_GDS=$@ $(call run_layout,tools/gds.tcl,$(@D)/gds.log)

$(ECO)/final/gaeta_ser.v: $(ECO)/final/gaeta_ser.odb flow/netlist.tcl $(LOAD_SCRIPTS)
	LOAD_DB=$< OUT_NETLIST=$@ $(call run_layout,flow/netlist.tcl,$(@D)/netlist.log)

# Masks that revision B changes, from a per-layer comparison of the two GDS files
# Only M1 to M5 and V1 to V4 may change; the run fails on any other layer.
ECO_LAYERS := M1,M2,M3,M4,M5,V1,V2,V3,V4

.PHONY: eco-masks
eco-masks: $(ECO)/handoff/gaeta_ser_masks.txt

$(ECO)/handoff/gaeta_ser_masks.txt: $(BUILD)/final/gaeta_ser.gds $(ECO)/final/gaeta_ser.gds scripts/gds_layers.py
	mkdir -p $(@D)
	python3 scripts/gds_layers.py --before $(BUILD)/final/gaeta_ser.gds --after $(ECO)/final/gaeta_ser.gds \
	  --allow $(ECO_LAYERS) --out $@.tmp
	mv $@.tmp $@

# Revision B's design as the own checks and hand-off read it
ECO_CHECK_VARS = FINAL=$(ECO)/final CHAIN_LIST=$(ECO)/cts/scan_chains.txt ROUTE_REPORT=$(ECO)/final/final.log \
  SPARE_FIX=$(ECO)/patch/spares_used.txt HANDOFF=$(ECO)/handoff

# Picture of the used spares and the changed nets' wires
.PHONY: eco-picture
eco-picture: $(ECO)/final/spares_used.png

$(ECO)/final/spares_used.png: $(ECO)/final/gaeta_ser.odb eco/picture.tcl
	PICTURE_DEF=$(ECO)/final/gaeta_ser.def ECO_PATCH=$(ECO)/patch PICTURE=$(@D)/spares_used_full.png \
	$(call run_picture,eco/picture.tcl,$(@D)/picture.log)
	magick $(@D)/spares_used_full.png +dither -colors $(PICTURE_COLOURS) -strip -define png:exclude-chunks=date,time PNG8:$@
	rm $(@D)/spares_used_full.png

# Parasitics and clock arrivals of the two revisions' hand-off views, compared
# The hand-off SPEF of each revision is compared net by net, the changed nets left out. Both layouts are
# also extracted again with the changed nets' wires taken out, and those two extractions must agree on
# every other net to the last digit: what differs in the hand-off SPEF then comes from the changed wires.
# The stand-alone constraints of both revisions must give the same clock arrivals within 1 ps.
ECO_SPEF := $(ECO)/spef

.PHONY: eco-spef
eco-spef: $(ECO_SPEF)/compare.txt

$(ECO_SPEF)/a_stripped.spef: $(BUILD)/final/gaeta_ser.def $(ECO)/patch/changed_nets.txt flow/handoff_extract.tcl \
  $(HANDOFF_ICG_LIBS)
	mkdir -p $(@D)
	DEF=$(BUILD)/final/gaeta_ser.def STRIP_NETS=$(ECO)/patch/changed_nets.txt CORNER_LIBS="$(HANDOFF_LIBS_ss)" \
	RCX_RULES=$(RCX_RULES) OUT_SPEF=$@.tmp $(call run_openroad,flow/handoff_extract.tcl,$(@D)/a_stripped.log)
	mv $@.tmp $@

$(ECO_SPEF)/b_stripped.spef: $(ECO)/final/gaeta_ser.def $(ECO)/patch/changed_nets.txt flow/handoff_extract.tcl \
  $(HANDOFF_ICG_LIBS)
	mkdir -p $(@D)
	DEF=$(ECO)/final/gaeta_ser.def STRIP_NETS=$(ECO)/patch/changed_nets.txt CORNER_LIBS="$(HANDOFF_LIBS_ss)" \
	RCX_RULES=$(RCX_RULES) OUT_SPEF=$@.tmp $(call run_openroad,flow/handoff_extract.tcl,$(@D)/b_stripped.log)
	mv $@.tmp $@

ECO_SDC_PAIRS = $(foreach stem,$(HANDOFF_STEMS),--pair $(BUILD)/handoff/gaeta_ser_$(stem).sdc $(ECO)/handoff/gaeta_ser_$(stem).sdc)

$(ECO_SPEF)/compare.txt: $(BUILD)/handoff/gaeta_ser_ss.spef $(ECO)/handoff/gaeta_ser_ss.spef $(ECO_SPEF)/a_stripped.spef \
  $(ECO_SPEF)/b_stripped.spef $(ECO)/patch/changed_nets.txt scripts/spef_compare.py scripts/clock_arrivals.py
	python3 scripts/spef_compare.py --before $(BUILD)/handoff/gaeta_ser_ss.spef --after $(ECO)/handoff/gaeta_ser_ss.spef \
	  --changed $(ECO)/patch/changed_nets.txt > $(@D)/handoff.txt || (cat $(@D)/handoff.txt; false)
	python3 scripts/spef_compare.py --exact --before $(ECO_SPEF)/a_stripped.spef --after $(ECO_SPEF)/b_stripped.spef \
	  --changed $(ECO)/patch/changed_nets.txt > $(@D)/stripped.txt || (cat $(@D)/stripped.txt; false)
	python3 scripts/clock_arrivals.py $(ECO_SDC_PAIRS) --bar 1.0 > $(@D)/arrivals.txt || (cat $(@D)/arrivals.txt; false)
	cat $(@D)/handoff.txt $(@D)/stripped.txt $(@D)/arrivals.txt > $@
