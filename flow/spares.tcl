# Spare gate groups for metal-only fixes, placed on a grid after global placement and repair
#
# Each group is fixed on free row sites around its grid point before detailed placement, which then
# moves the logic off them. The spares keep their places and cells from here on. Their inputs are
# tied low through the group's own tie cell, their outputs are left open, and the spare flops hang on
# the clock tree so that it balances them with the logic (see the specification, section Spare gates).

source flow/load.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Mix of each group
set mix {}
set mix_file [open $::env(SPARE_MIX)]
while {[gets $mix_file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^(\w+)\s+(\S+)\s+(\d+)\s*$} $line -> role cell count]} {
    error "spares: unparsed line '$line' in $::env(SPARE_MIX)"
  }
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    error "spares: cell $cell of role $role is in no library"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend mix [list $role $index $master]
  }
}
close $mix_file

# Rows and blocked boxes, in database units
# Taps and macros are the fixed objects at this stage. Macros keep their halo, and the core edges keep
# a margin for the port buffers that sit beside the pins.
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set margin [expr {round($::env(SPARE_EDGE_MARGIN) * $units)}]
set core [$block getCoreArea]
set rows {}
set pieces [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set blocked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  set extra [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend blocked [list [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
    [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]]
}

# The grid's via stacks from the M2 rails to the straps leave M2 pads on the rows, which cells with M2
# shapes of their own (the scan flops) must not overlap.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M2"} continue
      lappend blocked [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    }
  }
}

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

# Row piece under a point: x range of the row at that height, or empty
proc row_at {x y} {
  set row_y [expr {[$::core yMin] + (($y - [$::core yMin]) / $::row_height) * $::row_height}]
  if {![dict exists $::pieces $row_y]} {
    return {}
  }
  foreach piece [dict get $::pieces $row_y] {
    lassign $piece x0 x1
    if {$x >= $x0 && $x < $x1} {
      return $piece
    }
  }
  return {}
}

# Grid points
# The grid divides the core into SPARE_COLUMNS by SPARE_GRID_ROWS cells over the rows below the macros
# that stand on the core's top edge (the RAM ring), and its rows continue upwards at the same pitch. A point that falls on a macro moves sideways to
# the middle of the nearest row piece at its height, so the channels between the ring RAMs get one group
# at each grid row, and two points that land together become one.
# The derivative's ring pair covers only the middle of the top edge, so its grid may span the whole core
# (SPARE_GRID_SPAN core), and a point on a RAM may move only to the nearest end of the nearest row piece
# (SPARE_SNAP nearest), since the middle of the wide pieces beside the pair lies far from the point.
set columns $::env(SPARE_COLUMNS)
set grid_rows $::env(SPARE_GRID_ROWS)
set span [expr {[info exists ::env(SPARE_GRID_SPAN)] && $::env(SPARE_GRID_SPAN) ne "" ? $::env(SPARE_GRID_SPAN) : "lower"}]
set snap [expr {[info exists ::env(SPARE_SNAP)] && $::env(SPARE_SNAP) ne "" ? $::env(SPARE_SNAP) : "middle"}]
set lower_top [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {$span eq "lower" && [[$inst getMaster] isBlock] && [$box yMax] + $halo >= [$core yMax]} {
    set lower_top [expr {min($lower_top, [$box yMin] - $halo)}]
  }
}
set pitch_x [expr {double([$core xMax] - [$core xMin]) / $columns}]
set pitch_y [expr {double($lower_top - [$core yMin]) / $grid_rows}]
set points {}
for {set row 0} {[$core yMin] + ($row + 0.5) * $pitch_y < [$core yMax]} {incr row} {
  set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    if {[llength [row_at $x $y]] == 0} {
      set best ""
      foreach piece $::rows {
        lassign $piece x0 y0 x1
        if {$y < $y0 || $y >= $y0 + $row_height} continue
        set distance [expr {$x < $x0 ? $x0 - $x : ($x >= $x1 ? $x - $x1 : 0)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set target [expr {$snap eq "nearest" ? ($x < $x0 ? $x0 : $x1 - $site_width) : ($x0 + $x1) / 2}]
          set best [list $distance $target]
        }
      }
      if {$best eq "" || [lindex $best 0] > $pitch_x / 2} continue
      set x [lindex $best 1]
    }
    set point [list $x $y]
    if {$point ni $points} {
      lappend points $point
    }
  }
}

# Group layout
# The cells of a group share SPARE_GROUP_ROWS rows, widest first into the shortest row, and each row is
# centred on the grid point. Every cell keeps one free site on each side, which is the padding that
# the rule set gives the spare flops and their neighbours.
set group_rows $::env(SPARE_GROUP_ROWS)
set layout {}
for {set index 0} {$index < $group_rows} {incr index} {
  lappend layout {}
}
set lengths [lrepeat $group_rows 0]
foreach entry [lsort -decreasing -command {apply {{a b} {
  expr {[[lindex $a 2] getWidth] - [[lindex $b 2] getWidth]}
}}} $mix] {
  set shortest 0
  for {set index 1} {$index < $group_rows} {incr index} {
    if {[lindex $lengths $index] < [lindex $lengths $shortest]} {
      set shortest $index
    }
  }
  lset layout $shortest end+1 $entry
  lset lengths $shortest [expr {[lindex $lengths $shortest] + [[lindex $entry 2] getWidth] + $site_width}]
}

# Placement of a group with its lowest row at row_y and its rows centred on x, or an error string
proc try_group {x row_y} {
  set placed {}
  set taken {}
  for {set index 0} {$index < $::group_rows} {incr index} {
    set y [expr {$row_y + $index * $::row_height}]
    set piece [row_at $x $y]
    if {![llength $piece]} {
      return "no row"
    }
    lassign $piece x0 x1
    set length [lindex $::lengths $index]
    set start [expr {$x - $length / 2}]
    set start [expr {$x0 + (($start - $x0) / $::site_width) * $::site_width}]
    foreach entry [lindex $::layout $index] {
      set width [[lindex $entry 2] getWidth]
      set cell_x [expr {$start + $::site_width}]
      set box [list [expr {$cell_x - $::site_width}] $y [expr {$cell_x + $width + $::site_width}] \
        [expr {$y + $::row_height}]]
      if {[lindex $box 0] < $x0 || [lindex $box 2] > $x1} {
        return "off the row"
      }
      if {[lindex $box 0] < [$::core xMin] + $::margin || [lindex $box 2] > [$::core xMax] - $::margin ||
          $y < [$::core yMin] + $::margin || $y + $::row_height > [$::core yMax] - $::margin} {
        return "in the edge margin"
      }
      if {[overlaps $box $::near]} {
        return "on a fixed cell"
      }
      lappend placed [list $entry $cell_x $y]
      set start [expr {$cell_x + $width}]
    }
  }
  return [list ok $placed]
}

# Groups
# Each group takes the nearest position to its grid point, searched row by row outwards and then a
# site at a time sideways, where all its cells land on free sites.
# Clocks of the spare flops
# The group nearest the middle of the hclk flops gets its flops on hclk, every other group on clk.
set clock_net [[$block findBTerm clk] getNet]
set host_net [[$block findBTerm hclk] getNet]
set sum_x 0.0
set sum_y 0.0
set sinks 0
foreach iterm [$host_net getITerms] {
  lassign [[$iterm getInst] getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
  incr sinks
}
set host_group ""
set best ""
for {set index 0} {$index < [llength $points]} {incr index} {
  lassign [lindex $points $index] x y
  set distance [expr {hypot($x - $sum_x / $sinks, $y - $sum_y / $sinks)}]
  if {$best eq "" || $distance < $best} {
    set best $distance
    set host_group $index
  }
}

set group 0
set spares {}
foreach point $points {
  lassign $point point_x point_y
  set base_row [expr {int(($point_y - [$core yMin]) / $row_height) - $group_rows / 2}]
  set near {}
  set window [expr {40 * $units}]
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x1 > $point_x - $window && $x0 < $point_x + $window && $y1 > $point_y - $window && $y0 < $point_y + $window} {
      lappend near $box
    }
  }
  set found ""
  for {set step 0} {$step < 40 && $found eq ""} {incr step} {
    foreach row_shift [list $step [expr {-$step}]] {
      set row_y [expr {[$core yMin] + ($base_row + $row_shift) * $row_height}]
      for {set shift 0} {$shift < 200 && $found eq ""} {incr shift} {
        foreach x [list [expr {$point_x + $shift * $site_width}] [expr {$point_x - $shift * $site_width}]] {
          set result [try_group $x $row_y]
          if {[lindex $result 0] eq "ok"} {
            set found [lindex $result 1]
            break
          }
        }
      }
      if {$found ne ""} break
    }
  }
  if {$found eq ""} {
    error "spares: no free place for a group near ([expr {$point_x / double($units)}], [expr {$point_y / double($units)}])"
  }

  set name [format "spare_g%02d" $group]
  set low_net [odb::dbNet_create $block "${name}_low"]
  set members {}
  foreach item $found {
    lassign $item entry cell_x cell_y
    lassign $entry role index master
    set inst [odb::dbInst_create $block $master "${name}_${role}_${index}"]
    lassign [row_at $cell_x $cell_y] x0
    foreach row $rows {
      if {[lindex $row 1] == $cell_y && [lindex $row 0] == $x0} {
        $inst setOrient [lindex $row 3]
      }
    }
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus FIRM
    lappend blocked [list [expr {$cell_x - $site_width}] $cell_y \
      [expr {$cell_x + [$master getWidth] + $site_width}] [expr {$cell_y + $row_height}]]
    lappend members $inst
  }
  foreach inst $members {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match "TIELO*" $master_name]} {
          $iterm connect $low_net
        }
      } elseif {$pin eq "CLK"} {
        $iterm connect [expr {$group == $host_group ? $host_net : $clock_net}]
      } else {
        $iterm connect $low_net
      }
    }
    $inst setDoNotTouch 1
  }
  $low_net setDoNotTouch 1
  lappend spares {*}$members
  puts [format "spares: %s at (%.2f, %.2f), %d cells, flops on %s" $name [expr {$point_x / double($units)}] \
    [expr {$point_y / double($units)}] [llength $members] [expr {$group == $host_group ? "hclk" : "clk"}]]
  incr group
}
global_connect
puts "spares: $group groups, [llength $spares] cells"

# Coverage
# Largest distance from a row site to the nearest group's grid point, sampled every micron along every
# fourth row
set worst 0.0
set worst_at {}
foreach row $rows {
  lassign $row x0 y0 x1
  if {(($y0 - [$core yMin]) / $row_height) % 4} continue
  for {set x $x0} {$x < $x1} {incr x $units} {
    set nearest ""
    foreach point $points {
      set distance [expr {hypot($x - [lindex $point 0], $y0 - [lindex $point 1]) / $units}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_at [list [expr {$x / double($units)}] [expr {$y0 / double($units)}]]
    }
  }
}
puts [format "spares: farthest row site %.1f um from a grid point, at (%.1f, %.1f)" $worst {*}$worst_at]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
