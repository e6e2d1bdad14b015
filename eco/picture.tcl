# Picture of revision B around the spares that the change uses, with the changed nets' new wires

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Spares of the change and the nets that it routed
set used {}
foreach line [split [string trim [read [open $::env(ECO_PATCH)/spares_used.txt]]] "\n"] {
  if {[string index $line 0] ne "#"} {
    lappend used [lindex $line 3]
  }
}
set changed [split [string trim [read [open $::env(ECO_PATCH)/changed_nets.txt]]] "\n"]
if {$used eq "" || $changed eq ""} {
  error "no spare or no net in the change"
}

# Window around the used spares and the cells they connect to
set x_min ""
set x_max ""
set y_min ""
set y_max ""
foreach name $used {
  set box [[$block findInst $name] getBBox]
  foreach {value variable compare} [list [$box xMin] x_min < [$box xMax] x_max > [$box yMin] y_min < [$box yMax] y_max >] {
    if {[set $variable] eq "" || [expr "$value $compare [set $variable]"]} {
      set $variable $value
    }
  }
}
set margin 6.0
set left [expr {[ord::dbu_to_microns $x_min] - $margin}]
set right [expr {[ord::dbu_to_microns $x_max] + $margin}]
set bottom [expr {[ord::dbu_to_microns $y_min] - $margin}]
set top [expr {[ord::dbu_to_microns $y_max] + $margin}]
puts "picture: [llength $used] spares, [llength $changed] nets, window $left $bottom $right $top um"

# Drawing
# The viewer's highlights exist only with its window open, so the drawing runs inside it.
set draw {
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne ""} {
      gui::highlight_net $name 1
    }
  }
  foreach name $used {
    gui::highlight_inst $name 0
  }

  # Cells and signal wires, without supplies
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Misc/Labels" visible true

  foreach name $used {
    set box [[$block findInst $name] getBBox]
    if {[regexp {^spare_g(\d+)_sdfh} $name -> group] || [regexp {^spare_g(\d+)_[a-z0-9]+_\d+$} $name -> group]} {
      dict set corners $group [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  dict for {group corner} $corners {
    gui::add_label [lindex $corner 0] [expr {[lindex $corner 1] + 1.2}] "g$group" "left center" white 12
  }
  gui::add_label [expr {$left + 1.0}] [expr {$bottom - 1.5}] \
    "green: spares used by revision B   yellow: the nets it changed, routed on M2 to M5" "left center" white 12

  save_image -resolution [expr {($right - $left) / 1400.0}] \
    -area [list $left [expr {$bottom - 3.0}] $right $top] $::env(PICTURE)
}
gui::show $draw false
