# Power grid: M1 and M2 rails, M8 and M9 straps, and via stacks from the rails and RAM pins to M9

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
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -spacing $spacing -offset 4.0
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
# The pad goes midway between two reserved M6 tracks, as near the pin as it can. Where an M8 strap of
# the other net lies over that point, the pad moves on, step by step, to the nearer side of the strap.
proc pad_place {x y net_name bottom top} {
  global m6_first m6_step straps_m8
  set half [expr {$m6_step / 2}]
  set pad_y [expr {int($m6_first + $half + $m6_step * round(double($y - $m6_first - $half) / $m6_step))}]
  while {$pad_y > $top - 100} {
    incr pad_y -$m6_step
  }
  while {$pad_y < $bottom + 100} {
    incr pad_y $m6_step
  }
  foreach strap [dict get $straps_m8 $net_name] {
    lassign $strap x0 y0 x1 y1
    if {$x + 300 < $x0 || $x - 300 > $x1} continue
    set low [expr {$y0 - 240}]
    set high [expr {$y1 + 240}]
    if {$pad_y <= $low || $pad_y >= $high} continue
    set below [expr {int($m6_first + $half + $m6_step * floor(double($low - $m6_first - $half) / $m6_step))}]
    set above [expr {int($m6_first + $half + $m6_step * ceil(double($high - $m6_first - $half) / $m6_step))}]
    if {$above > $top - 100 || ($below >= $bottom + 100 && $pad_y - $below < $above - $pad_y)} {
      set pad_y $below
    } else {
      set pad_y $above
    }
  }
  return $pad_y
}

# Stack from a rail or RAM pin at (x, y) to M9
# The stack climbs to M5 at the pin, jogs on M5 to its pad place and climbs on from there. Each pad is
# drawn to the layer's least area. Where the pad falls on or beside an M8 strap of its own net (join
# gives that strap's bottom and top), the strap's via array already reaches M9, and a cut of the stack's
# own there would break the V8 spacing to that array. The stack then ends on M8 with a tab drawn into
# the strap, at least a minimum step long where it stands out.
proc add_stack {swire x y pad_y from join} {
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
  if {[llength $join] == 0} {
    odb::dbSBox_create $swire [dict get $layers M8] [expr {$x - 100}] [expr {$pad_y - 20}] [expr {$x + 100}] [expr {$pad_y + 20}] STRIPE
    odb::dbSBox_create $swire [dict get $vias VIA89] $x $pad_y STRIPE
    return
  }
  lassign $join strap_low strap_high
  set low [expr {min($pad_y - 20, $strap_low)}]
  set high [expr {max($pad_y + 20, $strap_high)}]
  if {$low < $strap_low} {
    set low [expr {min($low, $strap_low - 40)}]
  }
  if {$high > $strap_high} {
    set high [expr {max($high, $strap_high + 40)}]
  }
  odb::dbSBox_create $swire [dict get $layers M8] [expr {$x - 100}] $low [expr {$x + 100}] $high STRIPE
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
# A RAM or a row piece between RAMs can be narrower than the strap pitch and fall between two M9 straps
# of one net, so its pins or rails of that net would get no stack. Such a group of shapes gets an M9
# segment of that net over it, on a stack column where it keeps the M9 wide-metal spacing from every
# other strap. The segment reaches at least one M8 strap of its net and joins each one it crosses with
# the grid's own M8 to M9 via array.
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

# Segment of one net over a group of its shapes, unless a strap's stack column already crosses them all
proc add_segment {net_name what shapes} {
  global block core_dbu strap_half m9_spacing m9_layer grid_via m7_first_dbu m7_step_dbu
  set x0 [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 0 }]]
  set x1 [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 2 }]]
  set y0 [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]
  set y1 [tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]]
  foreach strap [supply_boxes $net_name M9] {
    lassign $strap sx0 sy0 sx1 sy1
    set x [stack_column $sx0 $sx1]
    if {$x - 100 >= $x0 && $x + 100 <= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
      return
    }
  }

  # Ends: half a micron past the shapes, grown to the nearest M8 strap of the net if none lies in
  # between, then to the whole of any strap that an end would cut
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
      error "pdn: no M8 strap of $net_name to join over $what"
    }
    set low [expr {min($low, [lindex $nearest_strap 1])}]
    set high [expr {max($high, [lindex $nearest_strap 3])}]
  }
  foreach strap $straps {
    lassign $strap mx0 my0 mx1 my1
    if {$my0 < $low && $my1 > $low} { set low $my0 }
    if {$my0 < $high && $my1 > $high} { set high $my1 }
  }
  set low [expr {max($low, [lindex $core_dbu 1])}]
  set high [expr {min($high, [lindex $core_dbu 3])}]

  # Stack column with the widest clearance to the straps of both nets
  set others [concat [supply_boxes VDD M9] [supply_boxes VSS M9]]
  set best ""
  set best_clearance 0
  set half_step [expr {$m7_step_dbu / 2}]
  set first [expr {int(ceil(double($x0 + 100 - $m7_first_dbu - $half_step) / $m7_step_dbu))}]
  for {set x [expr {$m7_first_dbu + $half_step + $first * $m7_step_dbu}]} {$x + 100 <= $x1} {incr x $m7_step_dbu} {
    if {$x - $strap_half < [lindex $core_dbu 0] || $x + $strap_half > [lindex $core_dbu 2]} continue
    set clearance ""
    foreach strap $others {
      lassign $strap sx0 sy0 sx1 sy1
      if {$sy1 < $low - $m9_spacing || $sy0 > $high + $m9_spacing} continue
      set gap [expr {max($sx0 - $x - $strap_half, $x - $strap_half - $sx1)}]
      if {$clearance eq "" || $gap < $clearance} {
        set clearance $gap
      }
    }
    if {$clearance >= $m9_spacing && $clearance > $best_clearance} {
      set best $x
      set best_clearance $clearance
    }
  }
  if {$best eq ""} {
    error "pdn: no room for an M9 segment of $net_name over $what"
  }

  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $m9_layer [expr {$best - $strap_half}] $low [expr {$best + $strap_half}] $high STRIPE
  set joins 0
  foreach strap $straps {
    lassign $strap mx0 my0 mx1 my1
    if {$my0 >= $low && $my1 <= $high && $mx0 <= $best - $strap_half && $mx1 >= $best + $strap_half} {
      odb::dbSBox_create $swire $grid_via $best [expr {($my0 + $my1) / 2}] STRIPE
      incr joins
    }
  }
  if {$joins == 0} {
    error "pdn: the M9 segment of $net_name over $what meets no M8 strap of its net"
  }
  puts [format "pdn: %s segment over %s at x %.3f um, y %.3f to %.3f um, %d M8 joins" $net_name $what \
    [ord::dbu_to_microns $best] [ord::dbu_to_microns $low] [ord::dbu_to_microns $high] $joins]
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach net_name {VDD VSS} {
    set pins [macro_supply_boxes $inst $net_name]
    if {[llength $pins] > 0} {
      add_segment $net_name [$inst getName] $pins
    }
  }
}

# Rails grouped by their span across the core
foreach net_name {VDD VSS} {
  set pieces {}
  foreach rail [supply_boxes $net_name M2] {
    dict lappend pieces [lindex $rail 0],[lindex $rail 2] $rail
  }
  dict for {span rails} $pieces {
    lassign [split $span ,] x0 x1
    add_segment $net_name [format "rails from x %.3f to %.3f um" [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]] $rails
  }
}

# The M8 straps that each net must keep clear of
set straps_m8 [dict create VDD [supply_boxes VSS M8] VSS [supply_boxes VDD M8]]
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
  set own_m8 [supply_boxes $net_name M8]
  set count 0
  set joined 0
  foreach strap [supply_boxes $net_name M9] {
    lassign $strap sx0 sy0 sx1 sy1
    set x [stack_column $sx0 $sx1]
    foreach {shapes from} [list $rails M2 $ram_pins M4] {
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x - 100 < $x0 || $x + 100 > $x1} continue
        set y [expr {($y0 + $y1) / 2}]
        if {$y < $sy0 || $y > $sy1} continue
        set pad_y [pad_place $x $y $net_name $sy0 $sy1]
        if {$pad_y < $sy0 + 100 || $pad_y > $sy1 - 100} continue
        set join {}
        foreach m8 $own_m8 {
          lassign $m8 mx0 my0 mx1 my1
          if {$x - 100 >= $mx0 && $x + 100 <= $mx1 && $pad_y >= $my0 - 100 && $pad_y <= $my1 + 100} {
            set join [list $my0 $my1]
          }
        }
        add_stack $swire $x $y $pad_y $from $join
        incr count
        if {[llength $join] > 0} {
          incr joined
        }
      }
    }
  }
  puts "pdn: $count via stacks on $net_name, $joined of them ending on its M8 straps"
}

global_connect
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

check_power_grid -net VDD
check_power_grid -net VSS
