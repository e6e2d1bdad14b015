# Port buffers and electrical repair on the global placement

source flow/load.tcl
source flow/timing.tcl
source $::env(LAYOUT_HOOKS)

estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
# scan_en and test_mode sit under case analysis in this mode, yet each drives every scan flop or
# reset path, so their nets are buffered too.
repair_design_with_case_ports

# Setup repair at the slow corner, so placement is judged on sized logic rather than on the
# netlist's first drive strengths
estimate_parasitics -placement
repair_timing -setup

# Input ports that still drive more than one cell
# buffer_ports leaves out rst_n, whose pin drives the reset synchronizer's asynchronous clears, and
# setup repair may remove a port buffer or put one of its own there. Every input but the clocks must
# meet its driver through one buffer.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk hclk}} continue
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend port_buffers $inst
      continue
    }
  }
  insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_L \
    -buffer_name port_buffer -net_name port_net
}

# Later repair would take these buffers out again as needless, so they are kept as placed. That
# holds for a repair buffer that serves as a port's buffer too: one on rst_n was removed after the
# clock tree in run signoff-fifth, and the sign-off port buffer check failed.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match port_buffer* [$inst getName]]} {
    lappend port_buffers $inst
  }
}
foreach inst $port_buffers {
  $inst setDoNotTouch 1
}
puts "place_repair: [llength $port_buffers] port buffers kept"

# A repair buffer kept as a port's buffer can stand far from the pin, and the port net's wire then
# reaches the timing model only as pin capacitance. In one eight-lane layout a buffer stood 80 um away
# and the model read the port's hold 3.1 ps optimistic. Such a buffer moves into the core beside its
# pin, where detailed placement finds it a site, and drives the long wire itself.
set core [[ord::get_db_block] getCoreArea]
set moved 0
foreach inst $port_buffers {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      set pin [$bterm getBBox]
      set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set box [$inst getBBox]
      if {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y) <= 10000} continue
      set master [$inst getMaster]
      set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $inst setLocation $x $y
      incr moved
    }
  }
}
puts "place_repair: $moved port buffers more than 10 um from their pins moved beside them"

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
