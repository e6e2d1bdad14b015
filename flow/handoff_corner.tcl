# Parasitics and functional timing model of the routed block, at one corner

source flow/handoff_load.tcl
source flow/handoff_report.tcl

# Parasitics
# The kit has a single set of extraction rules, so both corners get the same wires.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)

# Functional constraints without drivers
# A driving cell on the clock port would be counted into every arc of the model and make hold at the
# chip look better than flat timing shows, so the model is made without any.
set ::clock_tree_built 1
read_sdc [without_driving_cells $::env(SDC) $::env(WORK)/model_$::env(CORNER).sdc]
read_spef $::env(OUT_SPEF)

write_timing_model -library_name gaeta_ser_$::env(CORNER) -cell_name gaeta_ser $::env(OUT_LIB)
