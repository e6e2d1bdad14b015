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
set width $::env(STRAP_WIDTH)
set pitch $::env(STRAP_PITCH)
set m7_first $rule_reserved_first(M7)
set m7_step $rule_reserved_step(M7)
set first_centre [expr {$m7_first + $m7_step / 2.0 + $m7_step * ceil(($core_x0 + 2.0 - $m7_first) / $m7_step)}]
set m9_offset [expr {$first_centre - $width / 2.0 - $core_x0}]
set spacing [expr {$pitch / 2.0 - $width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_stripe -grid core -layer M8 -width $width -pitch $pitch -spacing $spacing -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $width -pitch $pitch -spacing $spacing -offset $m9_offset
# The deck wants the M8 to M9 cuts further apart than pdngen's default array.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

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
# drawn to the layer's least area.
proc add_stack {swire x y pad_y from} {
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
  odb::dbSBox_create $swire [dict get $vias VIA89] $x $pad_y STRIPE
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
  set count 0
  foreach strap [supply_boxes $net_name M9] {
    lassign $strap sx0 sy0 sx1 sy1
    set centre [expr {($sx0 + $sx1) / 2}]
    set x [expr {$m7_first_dbu + $m7_step_dbu / 2 + $m7_step_dbu * round(double($centre - $m7_first_dbu - $m7_step_dbu / 2) / $m7_step_dbu)}]
    foreach {shapes from} [list $rails M2 $ram_pins M4] {
      foreach shape $shapes {
        lassign $shape x0 y0 x1 y1
        if {$x - 100 < $x0 || $x + 100 > $x1} continue
        set y [expr {($y0 + $y1) / 2}]
        if {$y < $sy0 || $y > $sy1} continue
        set pad_y [pad_place $x $y $net_name $sy0 $sy1]
        if {$pad_y < $sy0 + 100 || $pad_y > $sy1 - 100} continue
        add_stack $swire $x $y $pad_y $from
        incr count
      }
    }
  }
  puts "pdn: $count via stacks on $net_name"
}

global_connect
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

check_power_grid -net VDD
check_power_grid -net VSS
