# Clock trees for clk and hclk with the RAMs among the register sinks, then timing repair at both corners

source flow/corners.tcl
source $::env(RULES)
source flow/timing.tcl
source flow/padding.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

source flow/clock_tree.tcl
report_cts

# Arrival trim, where a setting gives the target
if {[info exists ::env(ARRIVAL_TARGET_SLOW)] && $::env(ARRIVAL_TARGET_SLOW) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  source flow/arrival_trim.tcl
}

# Clock roots at their pins
# Where a setting names clock pins, the root buffer that each drives is moved beside its pin, so the port
# net is a short wire. The eight-lane derivative's hclk root stood 20 um from its pin, whose 6.1 fF of
# wire the timing model can only give as pin capacitance, and the model then read the AHB ports 2.1 to
# 2.7 ps optimistic against flat timing. Detailed placement below finds the buffer a legal site.
if {[info exists ::env(ROOT_AT_PIN)] && $::env(ROOT_AT_PIN) ne ""} {
  set block [ord::get_db_block]
  set core_bottom [[$block getCoreArea] yMin]
  foreach port $::env(ROOT_AT_PIN) {
    set bterm [$block findBTerm $port]
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} {
      error "cts: clock pin $port drives [llength $loads] cells, not one root buffer"
    }
    set root [[lindex $loads 0] getInst]
    set pin_box [$bterm getBBox]
    if {[$pin_box yMax] > $core_bottom} {
      error "cts: clock pin $port is not on the south edge"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root getMaster] getWidth] / 2}]
    $root setLocation $x $core_bottom
    $root setPlacementStatus PLACED
    puts "cts: [$root getName] moved beside clock pin $port"
  }
}

# Trunk layers
# Every net that drives a clock buffer, inverter or gate is held to the clock layers, with the lower
# layers left for pin access.
set trunks [clock_trunk_nets]
hold_clock_layers $trunks
puts "cts: [llength $trunks] trunk nets held to $::env(CLOCK_LAYERS)"

# Trunk spacing
# The trunk from the ports down to the clock gates keeps double spacing. The width stays single because
# the width tables of M5 to M7 allow no double width. Behind the gates the nets keep the default rule:
# the 32 descriptor entry gates stand together, and their subtrees with double spacing left the router
# no room on M6 there, so it ran parts of them on M4.
create_ndr -name clock_trunk -spacing {M5:M7 *2}
set spaced [clock_trunk_nets 0]
foreach net $spaced {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "cts: [llength $spaced] trunk nets ahead of the clock gates with double spacing"

# Useful skew
# A setting may name registers whose clock comes a few buffers later than their leaf net's, where the
# paths into them miss and the paths out of them have slack to spare. The buffers go in ahead of
# timing repair, so hold repair sees them. Port registers are never named.
if {[info exists ::env(SKEW_REGISTERS)] && $::env(SKEW_REGISTERS) ne ""} {
  foreach pattern $::env(SKEW_REGISTERS) {
    set leaves [dict create]
    foreach pin [get_pins -of_objects [get_cells $pattern] -filter "name == CLK"] {
      dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
    }
    dict for {net pins} $leaves {
      foreach cell $::env(SKEW_BUFFERS) {
        set load_net [get_full_name [get_nets -of_objects [get_pins [lindex $pins 0]]]]
        insert_buffer -net $load_net -load_pins $pins -buffer_cell $cell -buffer_name skew_buffer -net_name skew_net
      }
      puts "cts: [llength $pins] clock pins of $pattern on $net behind $::env(SKEW_BUFFERS)"
    }
  }
}

# Timing after the tree
# Port delays count from the mean clock arrival at the registers, which only exists now.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_corners
report_clock_arrivals
report_ram_clocks

# Scan chains in tree order
source flow/scan_restitch.tcl
estimate_parasitics -placement
report_corners

# Hold cells
# From here on hold repair may use the kit's hold buffers. Each gives two to three times the delay of the
# smallest buffer for about the same area, so a hold miss at a port takes one cell where it took three.
unset_dont_use $::env(HOLD_CELLS)

repair_setup_and_missed_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners
report_clock_arrivals
report_ram_clocks
report_clock_skew
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
