# Decap cells in the free row sites, where the switching power is highest first
#
# The cells go in after the repairs on the global routes and before detailed routing, so the router
# sees their first-metal shapes. They are fixed, so that the repair on extracted wires puts its buffers
# into the sites left free and fillers take the rest after routing.

source flow/load.tcl
source $::env(RULES)
set ::clock_tree_built 1
source flow/timing.tcl

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core [$block getCoreArea]

# Dynamic power by bin
# Power is the timer's estimate with its default activities, which ranks the regions well enough: the
# tree's leaves, the packer and the lanes switch most.
estimate_parasitics -placement
set bin [expr {round($::env(DECAP_BIN) * $units)}]
set power [dict create]
foreach cell [get_cells *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  lassign [sta::instance_power $cell [sta::cmd_corner]] internal switching
  set box [$inst getBBox]
  set key [list [expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]]
  if {![dict exists $power $key]} {
    dict set power $key 0.0
  }
  dict set power $key [expr {[dict get $power $key] + $internal + $switching}]
}

# Free row intervals
# Every placed cell is taken out of its row, and a cell that the rule set pads keeps its free site on
# each side, so decap never fills the padding.
set padded [dict create]
foreach master $rule_padding_masters {
  dict set padded $master 1
}
set pad [expr {$rule_padding_sites * $site_width}]
set taken [dict create]
set cell_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set extra [expr {[dict exists $padded [[$inst getMaster] getName]] ? $pad : 0}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend taken $y [list [expr {[$box xMin] - $extra}] [expr {[$box xMax] + $extra}] [[$inst getMaster] getName]]
  }
  set cell_area [expr {$cell_area + double([$box dx]) * [$box dy]}]
}

set row_area 0
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set orient [$row getOrient]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  set cells {}
  if {[dict exists $taken $y]} {
    set cells [lsort -integer -index 0 [dict get $taken $y]]
  }
  set x [$box xMin]
  set left_cell ""
  foreach cell [concat $cells [list [list [$box xMax] [$box xMax] ""]]] {
    lassign $cell cell_x0 cell_x1 cell_master
    set start [expr {max($x, [$box xMin])}]
    set end [expr {min($cell_x0, [$box xMax])}]
    set sites [expr {($end - $start) / $site_width}]
    if {$sites >= 1} {
      set key [list [expr {($start + $end) / 2 / $bin}] [expr {($y + $row_height / 2) / $bin}]]
      set density [expr {[dict exists $power $key] ? [dict get $power $key] : 0.0}]
      lappend gaps [list $density $start $y $sites $orient $left_cell]
    }
    set x [expr {max($x, $cell_x1)}]
    set left_cell $cell_master
  }
}
set free_area [expr {$row_area - $cell_area}]
puts [format "decap: row area %.1f um2, cells %.1f um2, free %.1f um2" [expr {$row_area / $units / $units}] \
  [expr {$cell_area / $units / $units}] [expr {$free_area / $units / $units}]]

# Fill
# Gaps are filled from the bin with the highest power down, each with the widest decap that fits, until
# the decap area reaches DECAP_SHARE of the free row area. The rest stays free for the repair on the
# extracted wires, and for fillers.
set sizes {}
foreach name $::env(DECAP_CELLS) {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "decap: cell $name is in no library"
  }
  lappend sizes [list [expr {[$master getWidth] / $site_width}] $master]
}
set sizes [lsort -integer -decreasing -index 0 $sizes]

# The ends of a gap too short for a decap get fillers at once. The repair on extracted wires refills
# the sites that it takes spacer cells from with the spacer cells already placed, and with decap alone
# it stopped on a gap of an odd number of sites.
# Each filler takes the threshold flavour of the cell on its left, as the filler placement does.
set fill_sizes [dict create L {} SL {}]
foreach name $::env(FILL_CELLS) {
  set master [[ord::get_db] findMaster $name]
  set flavour [expr {[string match "*_SL" $name] ? "SL" : "L"}]
  dict lappend fill_sizes $flavour [list [expr {[$master getWidth] / $site_width}] $master]
}
foreach flavour {L SL} {
  dict set fill_sizes $flavour [lsort -integer -decreasing -index 0 [dict get $fill_sizes $flavour]]
}
set fill_count 0
set goal [expr {$::env(DECAP_SHARE) * $free_area}]
set decap_area 0
set count 0
set by_master [dict create]
set last_density 0.0
foreach gap [lsort -real -decreasing -index 0 $gaps] {
  if {$decap_area >= $goal} break
  lassign $gap density x y sites orient left_cell
  set flavour [expr {[string match "*_SL" $left_cell] ? "SL" : "L"}]
  foreach size $sizes {
    lassign $size width master
    while {$sites >= $width} {
      set inst [odb::dbInst_create $block $master "decap_$count"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width * $site_width}]
      set sites [expr {$sites - $width}]
      set decap_area [expr {$decap_area + double([$master getWidth]) * [$master getHeight]}]
      dict incr by_master [$master getName]
      incr count
      set flavour L
    }
  }
  foreach size [dict get $fill_sizes $flavour] {
    lassign $size width master
    while {$sites >= $width} {
      set inst [odb::dbInst_create $block $master "decap_fill_$fill_count"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + $width * $site_width}]
      set sites [expr {$sites - $width}]
      incr fill_count
    }
  }
  set last_density $density
}
global_connect

dict for {name number} $by_master {
  puts "decap: $number $name"
}
puts "decap: $fill_count fillers at the ends of the gaps"
puts [format "decap: %d cells, %.1f um2, %.1f%% of the free row area, bins down to %.2f uW" $count \
  [expr {$decap_area / $units / $units}] [expr {100.0 * $decap_area / $free_area}] [expr {$last_density * 1e6}]]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
