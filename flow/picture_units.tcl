# Picture of the routed layout with each unit's cells in a colour of its own

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Units by highlight group, in data flow order
# Each group is one of the viewer's eight highlight colours, and the legend names the colour.
set groups {
  4 red          "ingest"                          {u_ingest}
  3 magenta      "descriptor table"                {u_desc_table}
  7 blue         "lanes, level tracker"            {g_lane u_level_track}
  2 cyan         "scope stack, prefix slots, record-end FIFO" {u_scope_stack u_prefix_slots u_recend_fifo}
  0 green        "packer"                          {u_packer}
  1 yellow       "ring, splice"                    {u_ring u_splice}
  5 dark_green   "egress"                          {u_egress}
  6 dark_magenta "AHB slave, clock and reset control" {u_ahb_regs u_ctrl_clk u_clk_reset u_hclk_reset}
}
foreach {highlight colour title prefixes} $groups {
  foreach prefix $prefixes {
    set group_of($prefix) $highlight
  }
}

# Seeds
# Synthesis flattens the design and keeps the hierarchical name only on registers, clock gates and
# ties, so every other cell takes the unit of the registers it connects to.
set seeds {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+|g_lane)} $name -> prefix] && [info exists group_of($prefix)]} {
    set unit($name) $group_of($prefix)
    lappend seeds $name
  }
}
if {[llength $seeds] == 0} {
  error "no cell of the design keeps a unit prefix in its name"
}

# Signal nets between cells
# Clock nets would join every unit, so they are left out. A wide net (reset, scan enable, a select)
# only lets its loads vote for its driver, so a buffer tree takes the unit of its loads.
set fanout_limit 16
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set names {}
  set driver {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set names {}
      break
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lappend names [$inst getName]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
    }
  }
  if {[llength $names] < 2} {
    continue
  }
  if {[llength $names] <= $fanout_limit} {
    set members($index) $names
  } elseif {$driver ne ""} {
    set members($index) [list $driver]
  } else {
    continue
  }
  foreach name $names {
    lappend nets_of($name) $index
  }
  incr index
}

# Spread the units outward from the registers
# In each round a cell takes the unit that most of its neighbours from the round before share, so
# logic between two units goes to the nearer one. A tie goes to the lower highlight group, which keeps
# the picture the same from run to run.
set frontier $seeds
while {[llength $frontier] > 0} {
  array unset votes
  foreach name $frontier {
    if {![info exists nets_of($name)]} {
      continue
    }
    foreach net_index $nets_of($name) {
      foreach other $members($net_index) {
        if {![info exists unit($other)]} {
          dict incr votes($other) $unit($name)
        }
      }
    }
  }
  set frontier [lsort [array names votes]]
  foreach other $frontier {
    set ranked [lsort -stride 2 -index 0 -integer $votes($other)]
    set unit($other) [lindex [lsort -stride 2 -index 1 -integer -decreasing $ranked] 0]
  }
}

# Cell count of each group
foreach {highlight colour title prefixes} $groups {
  set count($highlight) 0
}
set unassigned 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  if {[info exists unit([$inst getName])]} {
    incr count($unit([$inst getName]))
  } else {
    incr unassigned
  }
}
foreach {highlight colour title prefixes} $groups {
  puts [format "%-45s %-13s %6d cells" $title $colour $count($highlight)]
}
puts [format "%-45s %-13s %6d cells" "no unit (clock tree)" none $unassigned]
foreach {highlight colour title prefixes} $groups {
  if {$count($highlight) == 0} {
    error "no cell found for $title"
  }
}

# Drawing
# The viewer's highlights exist only with its window open, so the drawing runs inside it.
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set draw {
  foreach name [array names unit] {
    gui::highlight_inst $name $unit($name)
  }

  # Cells, macros and pins, without supplies, routing or physical cells
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  # The viewer draws no pin markers unless pin names are shown too. The names are too small to appear.
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Shape Types/Pin Names" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Macro names
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match u_ring* [$inst getName]]} {
      gui::add_label $x $y "ring" center white 12
    } else {
      gui::add_label $x $y "prefix" center white 10
    }
  }

  # Legend below the die, in data flow order down two columns
  set row 0
  foreach {highlight colour title prefixes} $groups {
    set x [expr {($row / 4) * $die_x / 2.0}]
    set y [expr {-10.0 - ($row % 4) * 6.0}]
    gui::add_label $x $y "[string map {_ " "} $colour]: $title" "left center" $colour 14
    incr row
  }
  set y [expr {-10.0 - 4 * 6.0}]
  gui::add_label 0 $y "RAM macros in white outline, pins as markers outside the edges (M4 west and east, M5 south)" \
    "left center" white 14

  set margin 6.0
  save_image -resolution [expr {($die_x + 2 * $margin) / 1000.0}] \
    -area [list -$margin [expr {$y - 4.0}] [expr {$die_x + $margin}] [expr {$die_y + $margin}]] $::env(PICTURE)
}
gui::show $draw false
