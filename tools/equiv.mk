# Equivalence of the placed netlist with the RTL, by eqcheck
EQUIV_WALL_S ?= 600

equiv: $(BUILD)/place/gaeta_ser.v $(BUILD)/synth/gaeta_ser.v
	EQUIV_LIBS="$(SLOW_LIBS)" EQUIV_WALL_S=$(EQUIV_WALL_S) \
	  bash tools/equiv.sh $< $(BUILD)/equiv $(BUILD)/synth/stages $(SYNTH_RTL)
