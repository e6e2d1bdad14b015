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

# Ring RAMs
# Revision A and the grade hold each ring bank in four narrow RAMs, the derivative in one wide RAM, so
# the ring's placement is chosen by the masters found in the netlist.
set wide_rams 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    incr wide_rams
  }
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

if {$wide_rams > 0} {
  source flow/ring_pair.tcl
} else {
  source flow/ring_row.tcl
}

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

  # The eight-lane derivative's 643 input pins need the whole west edge below the ring row, whose RAMs
  # come no nearer that edge than their halo, so its band ends 2 um below that halo rather than below
  # the prefix RAMs.
  set west_top $side_top
  if {[info exists ::env(WEST_PIN_TOP)] && $::env(WEST_PIN_TOP) eq "ring"} {
    set west_top [expr {$ring_y - $halo - 2.0}]
  }
  set_io_pin_constraint -pin_names [ports_matching {^s_axis_}] -region left:2-$west_top
  set_io_pin_constraint -pin_names [ports_matching {^m_axis_}] -region right:2-$side_top
  set_io_pin_constraint -pin_names [ports_matching {^(ahb_|hclk$|rst_n$|hresetn$|scan_|test_mode$)}] -region bottom:*
  set pin_spacing {}
  if {[info exists ::env(PIN_MIN_TRACKS)] && $::env(PIN_MIN_TRACKS) ne ""} {
    set pin_spacing [list -min_distance $::env(PIN_MIN_TRACKS) -min_distance_in_tracks]
  }
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 {*}$pin_spacing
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
