# Global placement, timing driven at the slow corner

source flow/load.tcl
source $::env(RULES)
source flow/timing.tcl
source flow/padding.tcl

# Where a setting asks for it, the placer also looks at global routes and swells cells in congested
# areas until demand falls to the given share of the tracks.
set routability {}
if {[info exists ::env(PLACE_ROUTABILITY)] && $::env(PLACE_ROUTABILITY) ne ""} {
  set routability [list -routability_driven -routability_target_rc_metric $::env(PLACE_ROUTABILITY)]
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}$routability

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
