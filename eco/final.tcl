# Revision B's database from the spliced DEF, and timing on extracted wires in one mode
# With OUT_DB set, the database is built from the DEF and saved; otherwise it is read back.

define_corners slow fast
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

if {[info exists ::env(OUT_DB)]} {
  read_def $::env(ECO_DEF)
  check_placement -verbose
  write_db $::env(OUT_DB)
  write_def $::env(OUT_DEF)
} else {
  read_db $::env(LOAD_DB)
}

set ::clock_tree_built 1
source flow/timing.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

extract_for_timing
report_corners
report_clock_arrivals
report_ram_clocks
report_clock_skew

# Paths through the change
set changed [get_nets eco_*]
report_checks -through $changed -path_delay max -scenes slow -group_path_count 12 -format end
report_checks -through $changed -path_delay min -scenes fast -group_path_count 12 -format end
report_checks -to [get_pins {spare_*/D spare_*/SI}] -path_delay min -scenes fast -group_path_count 4 -format end
report_checks -through $changed -path_delay max -scenes slow -fields {cap slew fanout}
report_checks -through $changed -path_delay min -scenes fast -fields {cap slew fanout}
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
