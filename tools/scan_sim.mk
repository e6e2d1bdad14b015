# Scan shift simulation of the stitched netlist, by poppy with the kit's cell models
SIM_EXE      ?= poppy
SCAN_NETLIST ?= $(BUILD)/place/gaeta_ser.v
SCAN_CHAINS  ?= $(BUILD)/place/scan_chains.txt
SCAN_SIM_DIR ?= $(BUILD)/scan_sim
SCAN_SEED    ?= 1
# RAM models where a variant's RAMs differ from revision A's
SIM_RAM_MODELS ?=

# Timing checks and paths are off (-nospecify): the run checks the chains' order and inversions, and
# shift timing is left to the timing sign-off.
.PHONY: scan-sim
scan-sim: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --cell-models $(PLATFORM_DIR)/verilog/stdcell --out $(SCAN_SIM_DIR) $(addprefix --ram-model ,$(SIM_RAM_MODELS))
	$(SIM_EXE) sim -f $(SCAN_SIM_DIR)/files.f --top scan_shift_tb -nospecify --threads 4 \
	  +pattern_seed=$(SCAN_SEED) > $(SCAN_SIM_DIR)/sim.log 2>&1 || (tail -30 $(SCAN_SIM_DIR)/sim.log; false)
	@grep "SCAN PASS" $(SCAN_SIM_DIR)/sim.log
