# Picture of the routed layout with the spare groups and the decap cells marked

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Spares by group, decap cells
set decaps {}
set groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g(\d+)_} $name -> group]} {
    dict lappend groups $group $inst
  } elseif {[string match "DECAP*" [[$inst getMaster] getName]]} {
    lappend decaps $name
  }
}
if {[dict size $groups] == 0 || [llength $decaps] == 0} {
  error "no spare group or no decap cell in $::env(PICTURE_DEF)"
}
puts "picture: [dict size $groups] spare groups, [llength $decaps] decap cells"

# Drawing
# The viewer's highlights exist only with its window open, so the drawing runs inside it.
set die [$block getDieArea]
set die_x [ord::dbu_to_microns [$die xMax]]
set die_y [ord::dbu_to_microns [$die yMax]]
set draw {
  foreach name $decaps {
    gui::highlight_inst $name 7
  }
  dict for {group members} $groups {
    foreach inst $members {
      gui::highlight_inst [$inst getName] 1
    }
  }

  # Cells and macros, without supplies or routing
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # Group numbers beside each group
  dict for {group members} $groups {
    set x_min ""
    set y_max ""
    foreach inst $members {
      set box [$inst getBBox]
      if {$x_min eq "" || [$box xMin] < $x_min} {
        set x_min [$box xMin]
      }
      if {$y_max eq "" || [$box yMax] > $y_max} {
        set y_max [$box yMax]
      }
    }
    gui::add_label [ord::dbu_to_microns $x_min] [expr {[ord::dbu_to_microns $y_max] + 1.5}] "g$group" \
      "left center" white 9
  }

  set y -10.0
  gui::add_label 0 $y "yellow: spare groups, numbered   blue: decap cells   white outline: RAM macros" \
    "left center" white 14

  set margin 6.0
  save_image -resolution [expr {($die_x + 2 * $margin) / 1000.0}] \
    -area [list -$margin [expr {$y - 4.0}] [expr {$die_x + $margin}] [expr {$die_y + $margin}]] $::env(PICTURE)
}
gui::show $draw false
