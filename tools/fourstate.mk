# Four-state reset simulation by poppy, on the RTL and on the routed netlist, with the kit's cell models
SIM_EXE           ?= poppy
FOURSTATE_RTL     ?= $(RTL)
FOURSTATE_NETLIST ?= $(BUILD)/final/gaeta_ser.v
FOURSTATE_DIR     ?= $(BUILD)/fourstate

# Routed netlist, without the cells that have no signal pins
$(BUILD)/final/gaeta_ser.v: $(BUILD)/final/gaeta_ser.odb flow/netlist.tcl $(LOAD_SCRIPTS)
	LOAD_DB=$< OUT_NETLIST=$@ $(call run_layout,flow/netlist.tcl,$(@D)/netlist.log)

# run_fourstate NAME DESIGN_FILES: the testbench prints FOURSTATE PASS or exits 1
define run_fourstate
python3 scripts/fourstate.py --cell-models $(PLATFORM_DIR)/verilog/stdcell --out $(FOURSTATE_DIR)/$(1) \
  $(addprefix --ram-model ,$(SIM_RAM_MODELS)) $(2)
$(SIM_EXE) sim -f $(FOURSTATE_DIR)/$(1)/files.f --top fourstate_tb -nospecify --threads 4 \
  > $(FOURSTATE_DIR)/$(1)/sim.log 2>&1 || (tail -30 $(FOURSTATE_DIR)/$(1)/sim.log; false)
@grep "FOURSTATE PASS" $(FOURSTATE_DIR)/$(1)/sim.log
endef

.PHONY: fourstate fourstate-rtl fourstate-netlist
fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	$(call run_fourstate,rtl,$(FOURSTATE_RTL))

fourstate-netlist: $(FOURSTATE_NETLIST)
	$(call run_fourstate,netlist,$(FOURSTATE_NETLIST))
