# Outline at the starting utilization, from the scan netlist's cell area and the macros

source flow/load.tcl

# Each plain flop counts at the area of its scan twin, so the start utilization holds after the swap.
set block [ord::get_db_block]
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.*)$} $name -> size vt]} {
    set master [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set ratio $::env(ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# The die is the 1.6:1 rectangle, and the core inside its margin holds the target area.
set b [expr {-2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / 1000.0}]
set row_height [expr {[$site getHeight] / 1000.0}]
set core_width [expr {round(($ratio * $die_height - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]

# Frozen outline
# From RTL freeze on the core keeps the size fixed in the settings, and the start utilization that
# it gives is printed for the floorplan check to judge.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
  lassign $::env(FROZEN_CORE) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set out [open $::env(OUTLINE) w]
puts $out [format "set cell_area %.3f" $cell_area]
puts $out [format "set macro_area %.3f" $macro_area]
puts $out [format "set die_area {0 0 %.3f %.3f}" $die_width $die_height]
puts $out [format "set core_area {%.3f %.3f %.3f %.3f}" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
close $out
puts [format "outline: cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, start utilization %.2f%%" \
  $cell_area $macro_area $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
