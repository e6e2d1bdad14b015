# Detailed route on the global routes of the stage before, fillers, and timing on extracted wires

source flow/corners.tcl
source $::env(RULES)
set ::clock_tree_built 1
source flow/timing.tcl
source flow/padding.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
unset_dont_use $::env(HOLD_CELLS)
set trunks [clock_trunk_nets]
hold_clock_layers $trunks

# Detailed route
# The clock trunks go first, so they find their layers before the signal nets fill them.
set_thread_count $::env(ROUTE_THREADS)
route_nets_first [lmap net $trunks {$net getName}] -output_drc $::env(REPORTS)/route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 10

# Repair on extracted wires
# Hold at the fast corner moves by a few ps from the global routes to the drawn wires, so the last
# misses are mended here. The repair routes its own changes, and the closing check makes the router
# mend whatever the extraction left, since it drops the router's patches.
repair_on_extracted_wires
detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)

# Clock trunk jogs
# The router may change a trunk's M5 track through a short piece of M4 far from any pin, where the
# trunk may leave its layers only for pin access (seen in the grade's run signoff-seventeenth, 4.09 um
# from a pin). Such a trunk is routed again on its own, up to three times.
proc trunk_jogs {trunks reach} {
  set jogs {}
  foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    set pins [lmap iterm [$net getITerms] {$iterm getBBox}]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= 5} continue
      set far 1e12
      foreach box $pins {
        set dx [expr {max([$box xMin] - [$shape xMax], 0, [$shape xMin] - [$box xMax])}]
        set dy [expr {max([$box yMin] - [$shape yMax], 0, [$shape yMin] - [$box yMax])}]
        set far [expr {min($far, max($dx, $dy))}]
      }
      if {$far > $reach} {
        lappend jogs $net
        break
      }
    }
  }
  return $jogs
}
for {set pass 0} {$pass < 3} {incr pass} {
  set jogs [trunk_jogs [clock_trunk_nets] 500]
  if {![llength $jogs]} break
  puts "route: [llength $jogs] clock trunks leave their layers away from a pin: [lmap net $jogs {$net getName}]"
  foreach net $jogs {
    odb::dbWire_destroy [$net getWire]
  }
  detailed_route -output_drc $::env(REPORTS)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)
}
set_thread_count 4

# Fillers
# Only plain fillers: decap cells carry M1 shapes that could break spacing to the wires already drawn.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

# Timing on extracted wires
extract_for_timing
report_corners
report_clock_arrivals
report_ram_clocks
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end
report_wire_length -summary
