# Lock-step simulation by poppy of revision B's tile against the derivative with two ring RAMs
SIM_EXE             ?= poppy
LOCKSTEP_DIR        ?= $(BUILD)/lockstep
LOCKSTEP_SEED       ?= 1
LOCKSTEP_RING_PATCH ?=
LOCKSTEP_PLUSARGS   ?=

REFERENCE_MODELS    := rtl/models/fakeram_256x64.v rtl/models/fakeram7_64x28.v
DERIVATIVE_MODELS   := rtl/models/fakeram7_256x256.v rtl/models/fakeram7_64x28.v

# Both source trees come from the derivative's build folder: revision B's patched copies in
# $(ECO_SRC) and the derivative's in $(RING2_SRC), so the target runs only with VARIANT=ring2.
.PHONY: ring2-lockstep
ifeq ($(VARIANT),ring2)
ring2-lockstep: $(ECO_SRC)/patched.txt $(RING2_SRC)/patched.txt
	rm -f $(LOCKSTEP_DIR)/sim.log
	python3 scripts/lockstep_sources.py --out $(LOCKSTEP_DIR) \
	  --reference-root $(ECO_SRC) --reference $(RTL) $(REFERENCE_MODELS) \
	  --derivative-root $(RING2_SRC) --derivative $(patsubst $(RING2_SRC)/%,%,$(RING2_RTL)) $(DERIVATIVE_MODELS) \
	  $(if $(LOCKSTEP_RING_PATCH),--patch $(LOCKSTEP_RING_PATCH)) --bench tests/models/icg_cell.v ring2/lockstep_tb.sv
	$(SIM_EXE) sim -f $(LOCKSTEP_DIR)/files.f --top lockstep_tb --timescale 1ns/1ps --seed $(LOCKSTEP_SEED) \
	  --threads 4 +seed=$(LOCKSTEP_SEED) $(LOCKSTEP_PLUSARGS) > $(LOCKSTEP_DIR)/sim.log 2>&1 \
	  || (tail -30 $(LOCKSTEP_DIR)/sim.log; false)
	@grep "LOCKSTEP PASS" $(LOCKSTEP_DIR)/sim.log
else
ring2-lockstep:
	@echo "ring2-lockstep: run it as make VARIANT=ring2 ring2-lockstep" >&2; false
endif
