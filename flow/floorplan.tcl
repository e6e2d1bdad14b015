# Floorplan: outline, ring row, prefix RAMs, taps, pins, reserved tracks

source flow/load.tcl
source $::env(OUTLINE)
source $::env(RULES)

initialize_floorplan -die_area $die_area -core_area $core_area -site $::env(SITE)
source $::env(TRACKS_TCL)

set block [ord::get_db_block]
lassign $core_area core_x0 core_y0 core_x1 core_y1
set halo $::env(MACRO_HALO)

proc micron {value} {
  expr {[ord::dbu_to_microns $value]}
}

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
# RAM pins on M4 tracks
# Every RAM pin lies on M4, and the router reaches it only where it sits on a track. Both flipped
# orientations put a pin at master height y to placed height (origin + height - y), so a row is moved
# down until the clock pin's centre lands on an M4 track.
set m4_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [micron [lindex $m4_tracks 0]]
set m4_step [micron [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]]
proc on_m4_track {master y} {
  global m4_origin m4_step
  set shape [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
  set pin_y [micron [expr {([$shape yMin] + [$shape yMax]) / 2}]]
  set offset [expr {[micron [$master getHeight]] - $pin_y - $m4_origin}]
  set track [expr {floor(($y + $offset) / $m4_step + 1e-6)}]
  return [expr {round(($track * $m4_step - $offset) * 1000) / 1000.0}]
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

foreach name [concat $ring $slots] {
  [$block findInst $name] setPlacementStatus LOCKED
}

# Taps and keep-outs
# Rows keep a halo from every macro, and row pieces too short for a tap, such as the pocket between the
# prefix RAMs, are dropped, so no cell stands there.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Pins
proc ports_matching {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return $names
}

# Stream pins keep below the ring row, whose RAMs block M4 at the west and east edges.
lassign $die_area die_x0 die_y0 die_x1 die_y1
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  # A speed grade takes the place of revision A in the chip, so it copies every pin of revision A's
  # floorplan rather than placing its own.
  source $::env(PIN_PLACEMENT)
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
      error "floorplan: pin [$term getName] is not in $::env(PIN_PLACEMENT)"
    }
  }
} else {
  set side_top [expr {$slot_y - 2.0}]
  set clock_x [expr {($die_x0 + $die_x1) / 2.0}]
  place_pin -pin_name clk -layer M5 -location [list $clock_x $die_y0] -force_to_die_boundary
  set_io_pin_constraint -pin_names [ports_matching {^s_axis_}] -region left:2-$side_top
  set_io_pin_constraint -pin_names [ports_matching {^m_axis_}] -region right:2-$side_top
  set_io_pin_constraint -pin_names [ports_matching {^(ahb_|hclk$|rst_n$|hresetn$|scan_|test_mode$)}] -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2
}

# Reserved tracks
# Every fourth M6 and M7 track belongs to the chip's feed-through routing, so each one is closed by a
# routing obstruction of its own width along the whole die.
foreach layer_name $rule_reserved_layers {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set half [expr {$rule_reserved_width($layer_name) / 2.0}]
  foreach center $rule_reserved_tracks($layer_name) {
    if {$rule_reserved_axis($layer_name) eq "y"} {
      set box [list $die_x0 [expr {$center - $half}] $die_x1 [expr {$center + $half}]]
    } else {
      set box [list [expr {$center - $half}] $die_y0 [expr {$center + $half}] $die_y1]
    }
    lassign [lmap value $box { ord::microns_to_dbu $value }] x0 y0 x1 y1
    odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
  }
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
source flow/padding.tcl

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
