# Gate-level runs of the testbench by poppy, whose dumps of the netlist's nets give the power estimates
# activity. The netlist starts from a random two-state value, and a run counts only if the bench passes.
SIM_EXE ?= poppy

# power_run TEST: simulate one run of the bench on the netlist and dump its nets
define power_run
python3 scripts/fourstate.py --cell-models $(PLATFORM_DIR)/verilog/stdcell --out $(POWER_DIR)/$(1) \
  $(addprefix --ram-model ,$(SIM_RAM_MODELS)) $(addprefix --bench ,$(POWER_BENCH) power/activity_dump.sv $(POWER_MARKS)) \
  $(POWER_NETLIST)
rm -f $(POWER_DIR)/$(1).vcd $(POWER_DIR)/$(1).vcd.tmp
$(SIM_EXE) sim -f $(POWER_DIR)/$(1)/files.f --top gaeta_ser_tb --top activity_dump \
  $(if $(POWER_MARKS),--top window_marks) -nospecify --threads 4 --two-state=random:$(POWER_SEED) \
  --two-state-module gaeta_ser +test=$(1) +period_ns=$(POWER_PERIOD_NS) +activity_vcd=$(POWER_DIR)/$(1).vcd.tmp \
  > $(POWER_DIR)/$(1).log 2>&1 || (tail -30 $(POWER_DIR)/$(1).log; false)
grep -q "^BENCH PASS" $(POWER_DIR)/$(1).log || (tail -30 $(POWER_DIR)/$(1).log; false)
mv $(POWER_DIR)/$(1).vcd.tmp $(POWER_DIR)/$(1).vcd
endef

$(POWER_DIR)/directed.vcd: $(POWER_NETLIST) $(POWER_BENCH) power/activity_dump.sv $(POWER_MARKS) scripts/fourstate.py
	$(call power_run,directed)

$(POWER_DIR)/workload.vcd: $(POWER_NETLIST) $(POWER_BENCH) power/activity_dump.sv $(POWER_MARKS) scripts/fourstate.py
	$(call power_run,workload)
