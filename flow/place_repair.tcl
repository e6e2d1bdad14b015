# Port buffers and electrical repair on the global placement

source flow/load.tcl
source flow/timing.tcl

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# scan_en and test_mode sit under case analysis in this mode, yet each drives every scan flop or
# reset path, so their nets are buffered too.
repair_design -case_ports

# Setup repair at the slow corner, so placement is judged on sized logic rather than on the
# netlist's first drive strengths
estimate_parasitics -placement
repair_timing -setup

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
