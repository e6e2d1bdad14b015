# Equivalence of the placed netlist with the RTL, by eqcheck
EQUIV_WALL_S ?= 600

equiv: $(BUILD)/place/gaeta_ser.v $(BUILD)/synth/gaeta_ser.v
	EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  bash tools/equiv.sh $< $(BUILD)/equiv $(BUILD)/synth/stages $(SYNTH_RTL)

# Equivalence of the clock tree stage's netlist with the RTL
# The route stage waits for this proof, so a fault of the chain restitch or of repair stops the build
# before routing. The marker is written only on a pass, and the proof reruns when its netlist, the RTL
# or the scripts change.
.PHONY: equiv-cts
equiv-cts: $(BUILD)/cts/equiv/passed.txt

$(BUILD)/cts/gaeta_ser.v: $(BUILD)/cts/gaeta_ser.odb flow/netlist.tcl $(LOAD_SCRIPTS)
	LOAD_DB=$< OUT_NETLIST=$@ $(call run_layout,flow/netlist.tcl,$(@D)/netlist.log)

$(BUILD)/cts/equiv.sha: FORCE $(BUILD)/cts/gaeta_ser.v
	$(call stamp,$(BUILD)/cts/gaeta_ser.v $(SYNTH_RTL) tools/equiv.sh tools/equiv.mk $(SLOW_LIBS),)

$(BUILD)/cts/equiv/passed.txt: $(BUILD)/cts/equiv.sha
	rm -f $@
	EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  bash tools/equiv.sh $(BUILD)/cts/gaeta_ser.v $(@D) $(BUILD)/synth/stages $(SYNTH_RTL)
	cp $(@D)/eqcheck.out $@
