# Global placement, timing driven at the slow corner

source flow/load.tcl
source $::env(RULES)
source flow/timing.tcl
source flow/padding.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
