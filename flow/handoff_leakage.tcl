# Leakage of the routed block at one corner, by the static timer's power report
# Leakage does not depend on activity, so no activity is read; the internal and switching figures of
# the same report rest on the timer's default activity and are not used.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design gaeta_ser
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
with_output_to_variable report {report_power -digits 6}
puts $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  error "handoff_leakage: no Total line in the power report"
}
set file [open $::env(OUT) w]
puts $file [format "leakage %s %.4f mW" $::env(CORNER) [expr {$leakage * 1e3}]]
foreach group {Sequential Combinational Clock Macro} {
  if {[regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> - - value]} {
    puts $file [format "leakage %s %s %.4f mW" $::env(CORNER) [string tolower $group] [expr {$value * 1e3}]]
  }
}
close $file
