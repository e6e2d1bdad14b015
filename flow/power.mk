# Power estimates for the chip's budget, at TT and the functional periods, by the static timer
# Idle takes the clock network's activity from the quiet spans of the directed run (resets released,
# the table written, no beat on either stream and no AHB transfer) with every data input held, the
# clocks-alone figure runs every gated branch, the small-field window of the eight-lane derivative from the
# same run, and its workload figure from the whole workload run, each simulated on the routed netlist.
# Revision B's estimates are made with make power-budget-eco.
POWER_DIR ?= $(BUILD)/power
POWER_NETLIST ?= $(BUILD)/final/gaeta_ser.v
POWER_SPEF ?= $(BUILD)/handoff/gaeta_ser_ss.spef
POWER_SEED ?= 1
ifeq ($(VARIANT),lanes8)
POWER_BENCH ?= $(LANES8_SRC)/tb/gaeta_ser_tb.sv
POWER_MARKS ?= lanes8/window_marks.sv
POWER_RUNS ?= idle clocks small workload
else ifeq ($(VARIANT),ring2)
POWER_BENCH ?= $(RING2_SRC)/tb/gaeta_ser_tb.sv
else ifeq ($(VARIANT),fast)
POWER_BENCH ?= $(ECO_SRC)/tb/gaeta_ser_tb.sv
else
POWER_BENCH ?= tb/gaeta_ser_tb.sv
endif
POWER_MARKS ?=
POWER_RUNS ?= idle clocks

# The period of clk comes from the functional constraints
POWER_PERIOD_PS := $(shell awk '/create_clock -name clk / {for (i = 1; i < NF; i++) if ($$i == "-period") print $$(i + 1)}' $(FUNC_SDC))
POWER_PERIOD_NS := $(shell awk 'BEGIN {print $(POWER_PERIOD_PS) / 1000}')

# The kit's typical views, with the clock-gate copies that the timing views use
POWER_LIBS = $(call icg_copies,$(subst _SS_,_TT_,$(SLOW_LIBS)))

include tools/power_sim.mk

$(POWER_DIR)/idle_activity.tcl: $(POWER_DIR)/directed.vcd $(POWER_NETLIST) scripts/power_activity.py
	python3 scripts/power_activity.py --vcd $< --period-ps $(POWER_PERIOD_PS) --window idle \
	  --netlist $(POWER_NETLIST) --out $@.tmp
	mv $@.tmp $@

$(POWER_DIR)/small_activity.tcl: $(POWER_DIR)/directed.vcd scripts/power_activity.py
	python3 scripts/power_activity.py --vcd $< --period-ps $(POWER_PERIOD_PS) --window marks \
	  --log $(POWER_DIR)/directed.log --out $@.tmp
	mv $@.tmp $@

$(POWER_DIR)/workload_activity.tcl: $(POWER_DIR)/workload.vcd scripts/power_activity.py
	python3 scripts/power_activity.py --vcd $< --period-ps $(POWER_PERIOD_PS) --window whole --out $@.tmp
	mv $@.tmp $@

power_sta = CORNER_LIBS="$(POWER_LIBS)" NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) SDC=$(FUNC_SDC) \
  $(call run_sta,flow/power_budget.tcl,$(POWER_DIR)/$(1)_power.log)

$(POWER_DIR)/%_power.txt: $(POWER_DIR)/%_activity.tcl $(POWER_NETLIST) $(POWER_SPEF) flow/power_budget.tcl \
  $(filter $(HANDOFF_LIBERTY)/%,$(POWER_LIBS))
	ACTIVITY=$< $(if $(filter idle,$*),ACTIVITY_NETS=clock HIGH_INPUTS="rst_n hresetn") $(call power_sta,$*)
	grep -E "^(activity|power):" $(POWER_DIR)/$*_power.log > $@

$(POWER_DIR)/clocks_power.txt: $(POWER_NETLIST) $(POWER_SPEF) flow/power_budget.tcl \
  $(filter $(HANDOFF_LIBERTY)/%,$(POWER_LIBS))
	mkdir -p $(POWER_DIR)
	ACTIVITY=clocks HIGH_INPUTS="rst_n hresetn" $(call power_sta,clocks)
	grep -E "^(activity|power):" $(POWER_DIR)/clocks_power.log > $@

.PHONY: power-budget power-budget-eco
power-budget: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)_power.txt) scripts/power_budget.py
	python3 scripts/power_budget.py $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_DIR)/$(run)_power.txt) \
	  | tee $(POWER_DIR)/budget.txt

power-budget-eco:
	$(MAKE) --no-print-directory power-budget POWER_DIR=$(ECO)/power POWER_NETLIST=$(ECO)/final/gaeta_ser.v \
	  POWER_SPEF=$(ECO)/handoff/gaeta_ser_ss.spef POWER_BENCH=$(ECO_SRC)/tb/gaeta_ser_tb.sv
