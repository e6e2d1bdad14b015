# Ring row of revision A and the 1.2 GHz grade: eight 256x64 RAMs in four pairs

# Macros by master
set ring {}
set slots {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend ring [$inst getName] }
    fakeram7_64x28 { lappend slots [$inst getName] }
  }
}
if {[llength $ring] != 8 || [llength $slots] != 2} {
  error "floorplan: expected 8 ring RAMs and 2 prefix RAMs, found [llength $ring] and [llength $slots]"
}
# Ring RAMs by bank and slice, from the names of their generate blocks
set by_slot {}
foreach name $ring {
  if {![regexp {g_bank\\?\[(\d)\\?\]\.g_slice\\?\[(\d)\\?\]} $name -> bank slice]} {
    error "floorplan: ring RAM $name has no bank and slice in its name"
  }
  dict set by_slot [expr {4 * $bank + $slice}] $name
}
set ring [lmap index {0 1 2 3 4 5 6 7} { dict get $by_slot $index }]
set slots [lsort -dictionary $slots]
set ram_master [[$block findInst [lindex $ring 0]] getMaster]
set ram_width [micron [$ram_master getWidth]]
set ram_height [micron [$ram_master getHeight]]
set slot_master [[$block findInst [lindex $slots 0]] getMaster]
set slot_width [micron [$slot_master getWidth]]
set slot_height [micron [$slot_master getHeight]]

# Ring row along the north edge
# Slice k is held by RAM k of bank 0 and RAM 4+k of bank 1, which share its write data. The bank 0 RAM
# is turned R180 and the bank 1 RAM mirrored MX, so both pin edges face the channel between them and both
# clock pins sit at the bottom. The channels take all the width that the RAMs leave, and each must keep
# a tapped row of 14 um between its halos for the hold buffers on the RAM inputs.
set pair_gap [expr {2 * $halo}]
set core_width [expr {$core_x1 - $core_x0}]
set channel [expr {($core_width - 8 * $ram_width - 3 * $pair_gap) / 4.0}]
set channel [expr {floor($channel / 0.054) * 0.054}]
if {$channel - 2 * $halo < 14.0} {
  error [format "floorplan: ring channels of %.2f um leave no tapped row; the core is too narrow" $channel]
}
set ring_y [on_m4_track $ram_master [expr {$core_y1 - $ram_height}]]
set pair_pitch [expr {2 * $ram_width + $channel + $pair_gap}]
for {set slice 0} {$slice < 4} {incr slice} {
  set x [expr {$core_x0 + $slice * $pair_pitch}]
  place_macro -macro_name [lindex $ring $slice] -location [list $x $ring_y] -orientation R180 -exact
  place_macro -macro_name [lindex $ring [expr {$slice + 4}]] -location [list [expr {$x + $ram_width + $channel}] $ring_y] -orientation MX -exact
}

# Prefix RAMs under the ring row, beside the middle pair gap
# They hang just below the ring row under the bank 1 RAM of slice 1 and the bank 0 RAM of
# slice 2, with their pin edges on those slices' channels and their clock pins at the bottom.
# A gap of ten M4 tracks under the ring row lets the router reach the prefix RAMs' top pins past the
# ring RAMs' M4 blockage.
set slot_y [on_m4_track $slot_master [expr {$ring_y - $slot_height - 10 * $m4_step}]]
set west_x [expr {$core_x0 + $pair_pitch + $ram_width + $channel}]
set east_x [expr {$core_x0 + 2 * $pair_pitch + $ram_width - $slot_width}]
place_macro -macro_name [lindex $slots 0] -location [list $west_x $slot_y] -orientation MX -exact
place_macro -macro_name [lindex $slots 1] -location [list $east_x $slot_y] -orientation R180 -exact

