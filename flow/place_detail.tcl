# Detailed placement with the rule set's padding

source flow/load.tcl
source $::env(RULES)
source flow/timing.tcl
source flow/padding.tcl

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
