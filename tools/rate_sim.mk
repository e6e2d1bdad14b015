# Where full output rate ends for one large outermost submessage in every record (make rate-edge):
# the bench's rate_edge test simulated by poppy on the RTL, one run for each record length in
# RATE_BEATS, then scripts/rate_edge.py's table in $(RATE_DIR)/rate.txt. The sources are those that
# synthesis reads for the level: revision A's without a variant, the patched copies with
# VARIANT=fast, ring2 or lanes8, and revision B's with RATE_ECO=1. Every run repeats at a fixed seed
# and one thread.
SIM_EXE    ?= poppy
RATE_BEATS ?= $(shell seq 490 511)
RATE_SEED  ?= 1
RATE_ECO   ?=
ifeq ($(RATE_ECO),1)
RATE_RTL     = $(ECO_RTL)
RATE_SOURCES = $(ECO_SRC)/patched.txt
RATE_BENCH   = $(ECO_SRC)/tb/gaeta_ser_tb.sv
RATE_DIR    ?= $(ECO)/rate
else
RATE_RTL     = $(SYNTH_RTL)
RATE_SOURCES = $(SYNTH_SOURCES)
RATE_BENCH   = $(POWER_BENCH)
RATE_DIR    ?= $(BUILD)/rate
endif
RATE_MODELS = $(if $(SIM_RAM_MODELS),$(SIM_RAM_MODELS),rtl/models/fakeram_256x64.v rtl/models/fakeram7_64x28.v)

.PHONY: rate-edge
rate-edge: $(RATE_SOURCES)
	rm -rf $(RATE_DIR) && mkdir -p $(RATE_DIR)
	printf '%s\n' $(RATE_RTL) $(RATE_MODELS) tests/models/icg_cell.v $(RATE_BENCH) > $(RATE_DIR)/files.f
	for beats in $(RATE_BEATS); do \
	  $(SIM_EXE) sim -f $(RATE_DIR)/files.f --top gaeta_ser_tb --timescale 1ns/1ps --seed $(RATE_SEED) --threads 1 \
	    +test=rate_edge +seed=$(RATE_SEED) +rate_beats=$$beats > $(RATE_DIR)/L$$beats.log 2>&1 \
	    || { tail -30 $(RATE_DIR)/L$$beats.log; exit 1; }; \
	done
	python3 scripts/rate_edge.py --out $(RATE_DIR)/rate.txt $(foreach b,$(RATE_BEATS),$(RATE_DIR)/L$(b).log)
