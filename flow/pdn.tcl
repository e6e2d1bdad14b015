# Power grid: M1 and M2 rails, M8 and M9 straps, M9 segments, and via stacks from the rails and RAM pins to M9

source flow/load.tcl
source $::env(OUTLINE)
source $::env(RULES)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign $core_area core_x0 core_y0 core_x1 core_y1

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap places
# A via stack lands its M7 pad midway between two reserved M7 tracks, so every M9 strap is centred on
# such a point. The pitch is a whole number of reserved-track steps, and VDD sits half a pitch from VSS.
# Note that the stripe offset runs from the core edge to the first strap's centre, not to its edge.
set width $::env(STRAP_WIDTH)
set pitch $::env(STRAP_PITCH)
set m7_first $rule_reserved_first(M7)
set m7_step $rule_reserved_step(M7)
set first_centre [expr {$m7_first + $m7_step / 2.0 + $m7_step * ceil(($core_x0 + 2.0 - $m7_first) / $m7_step)}]
set m9_offset [expr {$first_centre - $core_x0}]
set spacing [expr {$pitch / 2.0 - $width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
# M8 carries no signals and its straps need no stacks of their own, so it gets twice the M9 density to
# spread the current from each bump at less drop.
add_pdn_stripe -grid core -layer M8 -width $width -pitch [expr {$pitch / 2}] -spacing [expr {$pitch / 4 - $width}] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -spacing $spacing -offset $m9_offset
# The deck wants the M8 to M9 cuts further apart than pdngen's default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
# Untrimmed, the M8 straps run the whole core width, so an M9 segment added below over a RAM at the
# core's edge still finds them.
pdngen -skip_trim

# Supply shapes by net and layer, in database units
proc supply_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

set m6_first [ord::microns_to_dbu $rule_reserved_first(M6)]
set m6_step [ord::microns_to_dbu $rule_reserved_step(M6)]
set m7_first_dbu [ord::microns_to_dbu $m7_first]
set m7_step_dbu [ord::microns_to_dbu $m7_step]

# Stack column of an M9 strap, the point between reserved M7 tracks nearest its centre
proc stack_column {x0 x1} {
  global m7_first_dbu m7_step_dbu
  set centre [expr {($x0 + $x1) / 2}]
  set half [expr {$m7_step_dbu / 2}]
  return [expr {$m7_first_dbu + $half + $m7_step_dbu * round(double($centre - $m7_first_dbu - $half) / $m7_step_dbu)}]
}

set vias {}
foreach name {VIA23 VIA34 VIA45 VIA56 VIA67 VIA78 VIA89} {
  dict set vias $name [$tech findVia $name]
}
set layers {}
foreach name {M3 M4 M5 M6 M7 M8} {
  dict set layers $name [$tech findLayer $name]
}

# Pad place of a stack
# The pad goes midway between two reserved M6 tracks, as near the pin as it can. It keeps 220 nm from any
# M8 strap of the other net. An M8 strap of its own net it either clears by as much or lies wholly inside
# with its M8 enclosure, because a pad that stands past a strap's edge leaves a short step whose edges come
# closer than the deck allows to the next stack's step. With no such place in reach it returns an empty
# string.
proc pad_place {x y net_name bottom top} {
  global m6_first m6_step straps_m8 own_straps_m8
  set half [expr {$m6_step / 2}]
  set nearest [expr {int($m6_first + $half + $m6_step * round(double($y - $m6_first - $half) / $m6_step))}]
  set places {}
  for {set pad_y [expr {$nearest - 16 * $m6_step}]} {$pad_y <= $nearest + 16 * $m6_step} {incr pad_y $m6_step} {
    if {$pad_y >= $bottom + 100 && $pad_y <= $top - 100} {
      lappend places [list $pad_y [expr {abs($pad_y - $y)}]]
    }
  }
  foreach place [lsort -integer -index 1 [lsort -integer -index 0 $places]] {
    set pad_y [lindex $place 0]
    set fits 1
    foreach strap [dict get $straps_m8 $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$x + 300 < $x0 || $x - 300 > $x1} continue
      if {$pad_y > $y0 - 240 && $pad_y < $y1 + 240} {
        set fits 0
      }
    }
    foreach strap [dict get $own_straps_m8 $net_name] {
      lassign $strap x0 y0 x1 y1
      if {$x + 300 < $x0 || $x - 300 > $x1} continue
      set inside [expr {$x - 100 >= $x0 && $x + 100 <= $x1 && $pad_y - 20 >= $y0 && $pad_y + 20 <= $y1}]
      if {!$inside && $pad_y > $y0 - 240 && $pad_y < $y1 + 240} {
        set fits 0
      }
    }
    if {$fits} {
      return $pad_y
    }
  }
  return ""
}

# Stack from a rail or RAM pin at (x, y) to M9
# The stack climbs to M5 at the pin, jogs on M5 to its pad place and climbs on from there. Each pad is
# drawn to the layer's least area. A pad inside an M8 strap of its own net ends the stack there, since the
# strap's via array already reaches M9 and a cut of the stack's own would break the V8 spacing to it.
proc add_stack {swire x y pad_y from joined} {
  global vias layers
  if {$from eq "M2"} {
    odb::dbSBox_create $swire [dict get $vias VIA23] $x $y STRIPE
    odb::dbSBox_create $swire [dict get $layers M3] [expr {$x - 9}] [expr {$y - 20}] [expr {$x + 9}] [expr {$y + 20}] STRIPE
    odb::dbSBox_create $swire [dict get $vias VIA34] $x $y STRIPE
    odb::dbSBox_create $swire [dict get $layers M4] [expr {$x - 42}] [expr {$y - 12}] [expr {$x + 42}] [expr {$y + 12}] STRIPE
  }
  odb::dbSBox_create $swire [dict get $vias VIA45] $x $y STRIPE
  set low [expr {min($y, $pad_y) - 27}]
  set high [expr {max($y, $pad_y) + 27}]
  if {$high - $low < 84} {
    set grow [expr {(84 - ($high - $low) + 1) / 2}]
    set low [expr {$low - $grow}]
    set high [expr {$high + $grow}]
  }
  odb::dbSBox_create $swire [dict get $layers M5] [expr {$x - 12}] $low [expr {$x + 12}] $high STRIPE
  odb::dbSBox_create $swire [dict get $vias VIA56] $x $pad_y STRIPE
  odb::dbSBox_create $swire [dict get $layers M6] [expr {$x - 40}] [expr {$pad_y - 16}] [expr {$x + 40}] [expr {$pad_y + 16}] STRIPE
  odb::dbSBox_create $swire [dict get $vias VIA67] $x $pad_y STRIPE
  odb::dbSBox_create $swire [dict get $layers M7] [expr {$x - 16}] [expr {$pad_y - 40}] [expr {$x + 16}] [expr {$pad_y + 40}] STRIPE
  odb::dbSBox_create $swire [dict get $vias VIA78] $x $pad_y STRIPE
  odb::dbSBox_create $swire [dict get $layers M8] [expr {$x - 100}] [expr {$pad_y - 20}] [expr {$x + 100}] [expr {$pad_y + 20}] STRIPE
  if {!$joined} {
    odb::dbSBox_create $swire [dict get $vias VIA89] $x $pad_y STRIPE
  }
}

# RAM supply pins on M4, in the block's coordinates
proc macro_supply_boxes {inst net_name} {
  set boxes {}
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set bbox [$inst getBBox]
  set left [$bbox xMin]
  set bottom [$bbox yMin]
  set orient [$inst getOrient]
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] ne $net_name} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M4"} continue
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        switch $orient {
          R0 { set shape [list $x0 $y0 $x1 $y1] }
          MX { set shape [list $x0 [expr {$height - $y1}] $x1 [expr {$height - $y0}]] }
          MY { set shape [list [expr {$width - $x1}] $y0 [expr {$width - $x0}] $y1] }
          R180 { set shape [list [expr {$width - $x1}] [expr {$height - $y1}] [expr {$width - $x0}] [expr {$height - $y0}]] }
          default { error "pdn: [$inst getName] has orientation $orient" }
        }
        lassign $shape a b c d
        lappend boxes [list [expr {$left + $a}] [expr {$bottom + $b}] [expr {$left + $c}] [expr {$bottom + $d}]]
      }
    }
  }
  return $boxes
}

# M9 segments
# Extra M9 shapes go where the straps leave supply pins or rails too far from an M9 shape of their net.
# Each one is centred on a stack column, keeps the M9 wide-metal spacing from every other M9 shape,
# reaches at least one M8 strap of its net and joins each one it crosses with the grid's own M8 to M9
# via array.
set strap_width [ord::microns_to_dbu $width]
set strap_half [expr {$strap_width / 2}]
set m9_spacing [ord::microns_to_dbu 1.0]
set m9_layer [$tech findLayer M9]
set core_dbu [lmap value $core_area { ord::microns_to_dbu $value }]
set grid_via NULL
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
      set grid_via [$box getBlockVia]
      break
    }
  }
  if {$grid_via ne "NULL"} break
}
if {$grid_via eq "NULL"} {
  error "pdn: the grid has no M8 to M9 via array"
}

# Span of a segment over shapes from y0 to y1: half a micron past them, grown to the nearest M8 strap of
# the net if none lies in between, then to the whole of any strap that an end would cut
proc segment_span {net_name y0 y1} {
  global core_dbu
  set low [expr {$y0 - 500}]
  set high [expr {$y1 + 500}]
  set straps [supply_boxes $net_name M8]
  set inside 0
  set nearest ""
  foreach strap $straps {
    lassign $strap mx0 my0 mx1 my1
    if {$my0 >= $low && $my1 <= $high} {
      incr inside
    }
    set distance [expr {max($my0 - $high, $low - $my1)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set nearest_strap $strap
    }
  }
  if {$inside == 0} {
    if {$nearest eq ""} {
      error "pdn: no M8 strap of $net_name to join"
    }
    set low [expr {min($low, [lindex $nearest_strap 1])}]
    set high [expr {max($high, [lindex $nearest_strap 3])}]
  }
  foreach strap $straps {
    lassign $strap mx0 my0 mx1 my1
    if {$my0 < $low && $my1 > $low} { set low $my0 }
    if {$my0 < $high && $my1 > $high} { set high $my1 }
  }
  return [list [expr {max($low, [lindex $core_dbu 1])}] [expr {min($high, [lindex $core_dbu 3])}]]
}

# Gap from a segment at x, from low to high, to the nearest M9 shape near it. A shape of the same net on
# the same centre merges with it and does not count.
proc m9_clearance {net_name x low high} {
  global strap_half m9_spacing
  set clearance ""
  foreach other {VDD VSS} {
    foreach strap [supply_boxes $other M9] {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy1 < $low - $m9_spacing || $sy0 > $high + $m9_spacing} continue
      if {$other eq $net_name && ($sx0 + $sx1) / 2 == $x} continue
      set gap [expr {max($sx0 - $x - $strap_half, $x - $strap_half - $sx1)}]
      if {$clearance eq "" || $gap < $clearance} {
        set clearance $gap
      }
    }
  }
  if {$clearance eq ""} {
    return 1000000
  }
  return $clearance
}

# Segment of a net at x from low to high. Where a shape of the net on the same centre already covers part
# of that span, only the rest is drawn, reaching 100 nm into that shape, so no M9 shape or M8 join is doubled.
proc place_segment {net_name x low high what} {
  global block strap_half m9_layer grid_via
  set pieces [list [list $low $high]]
  set merged 0
  foreach strap [supply_boxes $net_name M9] {
    lassign $strap sx0 sy0 sx1 sy1
    if {($sx0 + $sx1) / 2 != $x || $sy1 < $low || $sy0 > $high} continue
    set merged 1
    set rest {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$piece_low < $sy0} {
        lappend rest [list $piece_low [expr {min($piece_high, $sy0 + 100)}]]
      }
      if {$piece_high > $sy1} {
        lappend rest [list [expr {max($piece_low, $sy1 - 100)}] $piece_high]
      }
    }
    set pieces $rest
  }
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  set joins 0
  foreach piece $pieces {
    lassign $piece piece_low piece_high
    odb::dbSBox_create $swire $m9_layer [expr {$x - $strap_half}] $piece_low [expr {$x + $strap_half}] $piece_high STRIPE
    foreach strap [supply_boxes $net_name M8] {
      lassign $strap mx0 my0 mx1 my1
      if {$my0 >= $piece_low && $my1 <= $piece_high && $mx0 <= $x - $strap_half && $mx1 >= $x + $strap_half} {
        odb::dbSBox_create $swire $grid_via $x [expr {($my0 + $my1) / 2}] STRIPE
        incr joins
      }
    }
    puts [format "pdn: %s segment over %s at x %.3f um, y %.3f to %.3f um" $net_name $what \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $piece_low] [ord::dbu_to_microns $piece_high]]
  }
  if {$joins == 0 && !$merged} {
    error "pdn: the M9 segment of $net_name over $what meets no M8 strap of its net"
  }
}

# Stack columns from x0 to x1, the points midway between reserved M7 tracks
proc columns_between {x0 x1} {
  global m7_first_dbu m7_step_dbu
  set half [expr {$m7_step_dbu / 2}]
  set first [expr {int(ceil(double($x0 - $m7_first_dbu - $half) / $m7_step_dbu))}]
  set columns {}
  for {set x [expr {$m7_first_dbu + $half + $first * $m7_step_dbu}]} {$x <= $x1} {incr x $m7_step_dbu} {
    lappend columns $x
  }
  return $columns
}

# Edge straps
# The straps alternate from the west edge, so the net whose outermost strap lies more than half a strap
# pitch inside an edge feeds the rails there from one side only. It gets a full-height strap as near that
# edge as the spacing to the other net allows.
set half_pitch [expr {[ord::microns_to_dbu $pitch] / 2}]
lassign $core_dbu core_left core_bottom core_right core_top
foreach net_name {VDD VSS} {
  set centres [lmap strap [supply_boxes $net_name M9] { expr {([lindex $strap 0] + [lindex $strap 2]) / 2} }]
  set west [tcl::mathfunc::min {*}$centres]
  set east [tcl::mathfunc::max {*}$centres]
  if {$west - $core_left > $half_pitch} {
    foreach x [columns_between [expr {$core_left + $strap_half}] $west] {
      if {[m9_clearance $net_name $x $core_bottom $core_top] >= $m9_spacing} {
        place_segment $net_name $x $core_bottom $core_top "the west edge"
        break
      }
    }
  }
  if {$core_right - $east > $half_pitch} {
    foreach x [lreverse [columns_between $east [expr {$core_right - $strap_half}]]] {
      if {[m9_clearance $net_name $x $core_bottom $core_top] >= $m9_spacing} {
        place_segment $net_name $x $core_bottom $core_top "the east edge"
        break
      }
    }
  }
}

# RAM combs
# The IR analysis draws a RAM's current at the middle of each M4 supply pin, and a pin is only 96 nm
# wide, so a few microns of M4 cost as much as a via stack. Each RAM therefore gets M9 segments of both
# nets across it, alternating and packed at the M9 spacing between the straps that already cross it. The
# largest RAMs go first, so a smaller RAM's segment that reaches into a larger one's span lines up with
# its comb.
set rams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bbox [$inst getBBox]
    lappend rams [list $inst [expr {double([$bbox getDX]) * [$bbox getDY]}]]
  }
}
foreach entry [lsort -real -decreasing -index 1 $rams] {
  set inst [lindex $entry 0]
  set bbox [$inst getBBox]
  set spans [dict create]
  foreach net_name {VDD VSS} {
    dict set spans $net_name [segment_span $net_name [$bbox yMin] [$bbox yMax]]
  }
  foreach x [columns_between [expr {[$bbox xMin] + $strap_half}] [expr {[$bbox xMax] - $strap_half}]] {
    # The net of the nearest shape to the west over this RAM decides which net comes next.
    set west_net VSS
    set west_x ""
    foreach net_name {VDD VSS} {
      foreach strap [supply_boxes $net_name M9] {
        lassign $strap sx0 sy0 sx1 sy1
        set centre [expr {($sx0 + $sx1) / 2}]
        if {$sy1 < [$bbox yMin] || $sy0 > [$bbox yMax] || $centre > $x} continue
        if {$west_x eq "" || $centre > $west_x} {
          set west_x $centre
          set west_net $net_name
        }
      }
    }
    set next [expr {$west_net eq "VDD" ? "VSS" : "VDD"}]
    foreach net_name [list $next $west_net] {
      lassign [dict get $spans $net_name] low high
      if {[m9_clearance $net_name $x $low $high] >= $m9_spacing} {
        place_segment $net_name $x $low $high [$inst getName]
        break
      }
    }
  }
}

# Rail segments
# A rail is fed only where an M9 shape of its net crosses it. Between RAMs a row piece can fall between two
# shapes of its net, or reach further past the last one than half a strap pitch, or have two crossings
# more than a pitch apart. Such a group of rails gets segments of its net until none of these holds: a
# third of the way in from a loose end, or midway in a long gap, on the nearest column with room.
proc rail_columns {net_name x0 y0 x1 y1} {
  set columns {}
  foreach strap [supply_boxes $net_name M9] {
    lassign $strap sx0 sy0 sx1 sy1
    set x [stack_column $sx0 $sx1]
    if {$x - 100 >= $x0 && $x + 100 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
      lappend columns $x
    }
  }
  return [lsort -integer -unique $columns]
}

foreach net_name {VDD VSS} {
  set pieces {}
  foreach rail [supply_boxes $net_name M2] {
    dict lappend pieces [lindex $rail 0],[lindex $rail 2] $rail
  }
  dict for {span rails} $pieces {
    lassign [split $span ,] x0 x1
    set y0 [tcl::mathfunc::min {*}[lmap rail $rails { lindex $rail 1 }]]
    set y1 [tcl::mathfunc::max {*}[lmap rail $rails { lindex $rail 3 }]]
    set what [format "rails from x %.3f to %.3f um" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
    lassign [segment_span $net_name $y0 $y1] low high
    set tried {}
    while {1} {
      set columns [rail_columns $net_name $x0 $y0 $x1 $y1]
      set gaps {}
      if {[llength $columns] == 0} {
        lappend gaps [list $x0 $x1 [expr {($x0 + $x1) / 2}]]
      } else {
        if {[lindex $columns 0] - $x0 > $half_pitch} {
          lappend gaps [list $x0 [lindex $columns 0] [expr {$x0 + ([lindex $columns 0] - $x0) / 3}]]
        }
        if {$x1 - [lindex $columns end] > $half_pitch} {
          lappend gaps [list [lindex $columns end] $x1 [expr {$x1 - ($x1 - [lindex $columns end]) / 3}]]
        }
        foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
          if {$east - $west > 2 * $half_pitch} {
            lappend gaps [list $west $east [expr {($west + $east) / 2}]]
          }
        }
      }
      set gap ""
      foreach candidate $gaps {
        if {[lsearch $tried $candidate] < 0} {
          set gap $candidate
          break
        }
      }
      if {$gap eq ""} break
      lappend tried $gap
      lassign $gap gap_west gap_east target
      set best ""
      foreach x [columns_between [expr {max($gap_west + 1, $x0 + 100)}] [expr {min($gap_east - 1, $x1 - 100)}]] {
        if {$x - $strap_half < $core_left || $x + $strap_half > $core_right} continue
        if {[m9_clearance $net_name $x $low $high] < $m9_spacing} continue
        if {$best eq "" || abs($x - $target) < abs($best - $target)} {
          set best $x
        }
      }
      if {$best ne ""} {
        place_segment $net_name $best $low $high $what
      } elseif {[llength $columns] == 0} {
        error "pdn: no room for an M9 segment of $net_name over the $what"
      }
    }
  }
}

# Via stacks
# A rail gets one stack at the middle of each M9 shape of its net that crosses it. A RAM pin gets one at
# every stack column under each such shape whose V8 cut stays on the shape, seven under a 1.6 um strap.
set straps_m8 [dict create VDD [supply_boxes VSS M8] VSS [supply_boxes VDD M8]]
set own_straps_m8 [dict create VDD [supply_boxes VDD M8] VSS [supply_boxes VSS M8]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set rails [supply_boxes $net_name M2]
  set ram_pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set ram_pins [concat $ram_pins [macro_supply_boxes $inst $net_name]]
    }
  }
  set count 0
  set joined 0
  set missed 0
  set placed [dict create]
  foreach strap [supply_boxes $net_name M9] {
    lassign $strap sx0 sy0 sx1 sy1
    set centre [stack_column $sx0 $sx1]
    set under [columns_between [expr {$sx0 + 32}] [expr {$sx1 - 32}]]
    foreach {shapes from columns} [list $rails M2 [list $centre] $ram_pins M4 $under] {
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        set y [expr {($y0 + $y1) / 2}]
        if {$y < $sy0 || $y > $sy1} continue
        foreach x $columns {
          if {$x - 100 < $x0 || $x + 100 > $x1 || [dict exists $placed $x,$y]} continue
          set pad_y [pad_place $x $y $net_name $sy0 $sy1]
          if {$pad_y eq ""} {
            incr missed
            continue
          }
          set join 0
          foreach m8 [dict get $own_straps_m8 $net_name] {
            lassign $m8 mx0 my0 mx1 my1
            if {$x - 100 >= $mx0 && $x + 100 <= $mx1 && $pad_y - 20 >= $my0 && $pad_y + 20 <= $my1} {
              set join 1
            }
          }
          add_stack $swire $x $y $pad_y $from $join
          dict set placed $x,$y 1
          incr count
          incr joined $join
        }
      }
    }
  }
  puts "pdn: $count via stacks on $net_name, $joined of them ending inside its M8 straps, $missed left out for want of a pad place"
}

# Stack pads against the straps
source flow/strap_tabs.tcl
dict for {net_name count} [strap_tabs 120] {
  lassign $count pads inside past near
  if {$past + $near > 0} {
    error "pdn: $net_name has stack pads on M8 past a strap's edge or too near it"
  }
}

global_connect
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

check_power_grid -net VDD
check_power_grid -net VSS
