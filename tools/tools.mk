# Tools behind each flow stage

# Executables
SYNTH_EXE   ?= gatesyn
LAYOUT_EXE  ?= laypnr
PICTURE_EXE ?= openroad

# Layout steps that need the layout tool's own commands, sourced by the flow's scripts
export LAYOUT_HOOKS := tools/layout.tcl

# run_synth NETLIST REPORTS SDC RTL
define run_synth
SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_TECH_LEF="$(TECH_LEF)" SYNTH_CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" \
  $(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; false)
endef

# run_layout SCRIPT LOG: the script reads its settings from the environment
define run_layout
$(LAYOUT_EXE) -exit -no_init -no_splash -threads 4 -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); false)
endef

# run_picture SCRIPT LOG
define run_picture
QT_QPA_PLATFORM=offscreen $(PICTURE_EXE) -exit -no_init -no_splash -threads 4 -log $(2) $(1) > /dev/null 2>&1 || (tail -30 $(2); false)
endef
