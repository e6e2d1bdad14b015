# Read-back of the routed netlist with fillers, taps and supplies

source flow/load.tcl
source flow/handoff_report.tcl

set block [ord::get_db_block]
set faults {}

set counts [read_figures $::env(COUNTS)]

set instances [llength [$block getInsts]]
if {$instances != [dict get $counts instances]} {
  lappend faults "the netlist has $instances instances, the routed block [dict get $counts instances]"
}

# Every instance is on both supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach supply {VDD VSS} {
    set term [$inst findITerm $supply]
    if {$term eq "NULL" || [$term getNet] eq "NULL" || [[$term getNet] getName] ne $supply} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend faults "$unconnected supply pins are not on VDD or VSS"
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] read-back checks of $::env(NETLIST) failed"
}
puts "check: $::env(NETLIST) links with $instances instances, every one on VDD and VSS"
