# Ring pair of the derivative: two 256x256 RAMs facing one channel

# Macros by master
set ring {}
set slots {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram7_256x256 { lappend ring [$inst getName] }
    fakeram7_64x28 { lappend slots [$inst getName] }
  }
}
if {[llength $ring] != 2 || [llength $slots] != 2} {
  error "floorplan: expected 2 wide ring RAMs and 2 prefix RAMs, found [llength $ring] and [llength $slots]"
}
set by_bank {}
foreach name $ring {
  if {![regexp {g_bank\\?\[(\d)\\?\]} $name -> bank]} {
    error "floorplan: ring RAM $name has no bank in its name"
  }
  dict set by_bank $bank $name
}
set ring [list [dict get $by_bank 0] [dict get $by_bank 1]]
set slots [lsort -dictionary $slots]
set ram_master [[$block findInst [lindex $ring 0]] getMaster]
set ram_width [micron [$ram_master getWidth]]
set ram_height [micron [$ram_master getHeight]]
set slot_master [[$block findInst [lindex $slots 0]] getMaster]
set slot_width [micron [$slot_master getWidth]]
set slot_height [micron [$slot_master getHeight]]

# Pair on the north edge
# The packer writes the ring and the splice reads it, so the channel's mouth, where the bank and bypass
# multiplexer stands, faces the seam between them (RING_MOUTH, a share of the core width from the west).
# Bank 0 is turned R180 west of the channel and bank 1 mirrored MX east of it, so both pin edges face
# the channel and both clock pins sit at its south end.
set channel [expr {floor($::env(RING_CHANNEL) / 0.054) * 0.054}]
if {$channel - 2 * $halo < 14.0} {
  error [format "floorplan: a ring channel of %.2f um leaves no tapped row" $channel]
}
set mouth_x [expr {$core_x0 + $::env(RING_MOUTH) * ($core_x1 - $core_x0)}]
set west_x [expr {floor(($mouth_x - $channel / 2.0 - $ram_width) / 0.054) * 0.054}]
set east_x [expr {$west_x + $ram_width + $channel}]
set ring_y [on_m4_track $ram_master [expr {$core_y1 - $ram_height}]]
place_macro -macro_name [lindex $ring 0] -location [list $west_x $ring_y] -orientation R180 -exact
place_macro -macro_name [lindex $ring 1] -location [list $east_x $ring_y] -orientation MX -exact

# Prefix RAMs at the channel's mouth
# They hang just below the ring RAMs on either side of the mouth, with their pin edges toward it and
# their clock pins at the bottom. A gap of ten M4 tracks under the ring row lets the router reach the
# prefix RAMs' top pins past the ring RAMs' M4 blockage.
set slot_y [on_m4_track $slot_master [expr {$ring_y - $slot_height - 10 * $m4_step}]]
place_macro -macro_name [lindex $slots 0] -location [list [expr {$west_x + $ram_width - $slot_width}] $slot_y] \
  -orientation R180 -exact
place_macro -macro_name [lindex $slots 1] -location [list $east_x $slot_y] -orientation MX -exact
