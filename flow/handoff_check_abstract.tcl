# Read-back of the abstract, the pin order and the timing model of one corner in a wrapper design

define_corners $::env(CORNER)
read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty -corner $::env(CORNER) $::env(HANDOFF_LIB)
read_verilog $::env(WRAPPER)
link_design gaeta_ser_wrapper
source $::env(RULES)
source $::env(OUTLINE)

source flow/handoff_report.tcl

set faults {}
set tech [ord::get_db_tech]
set scale [$tech getDbUnitsPerMicron]
proc dbu {value} {
  global scale
  return [expr {round($value * $scale)}]
}

# Block
set master [[ord::get_db] findMaster gaeta_ser]
if {$master eq "NULL"} {
  error "the abstract holds no gaeta_ser"
}
lassign $die_area die_x0 die_y0 die_x1 die_y1
if {[$master getWidth] != [dbu [expr {$die_x1 - $die_x0}]] || [$master getHeight] != [dbu [expr {$die_y1 - $die_y0}]]} {
  lappend faults "the abstract is [$master getWidth] x [$master getHeight] dbu, not the die"
}
if {[$master getType] ne "BLOCK"} {
  lappend faults "the abstract's class is [$master getType], not BLOCK"
}

# Pins of the abstract against the model
set cell [get_lib_cells -quiet */gaeta_ser]
if {[llength $cell] != 1} {
  error "the timing model holds no single gaeta_ser cell"
}
set lib_pins {}
foreach pin [get_lib_pins -quiet */gaeta_ser/*] {
  dict set lib_pins [get_name $pin] [get_property $pin direction]
}
set signal_terms {}
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          lappend faults "supply pin $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  dict set signal_terms $name $term
  if {![dict exists $lib_pins $name]} {
    lappend faults "pin $name of the abstract is not in the timing model"
  } elseif {[string tolower [$term getIoType]] ne [dict get $lib_pins $name]} {
    lappend faults "pin $name is [$term getIoType] in the abstract and [dict get $lib_pins $name] in the timing model"
  }
}
dict for {name direction} $lib_pins {
  if {![dict exists $signal_terms $name]} {
    lappend faults "pin $name of the timing model is not in the abstract"
  }
}
foreach supply {VDD VSS} {
  set term [$master findMTerm $supply]
  if {$term eq "NULL" || [llength [$term getMPins]] == 0} {
    lappend faults "the abstract has no $supply pin"
  }
}
puts "check: [dict size $signal_terms] signal pins in the abstract, [dict size $lib_pins] in the timing model"

# Pin order against the abstract
set file [open $::env(PINS)]
set rows 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "edge,*" $line]} continue
  lassign [split $line ","] edge order name direction layer x y x0 y0 x1 y1
  incr rows
  if {![dict exists $signal_terms $name]} {
    lappend faults "pin order lists $name, which the abstract lacks"
    continue
  }
  set boxes [[lindex [[dict get $signal_terms $name] getMPins] 0] getGeometry]
  set box [lindex $boxes 0]
  if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer ||
      [$box xMin] != [dbu $x0] || [$box yMin] != [dbu $y0] || [$box xMax] != [dbu $x1] || [$box yMax] != [dbu $y1]} {
    lappend faults "pin $name lies elsewhere in the abstract than in the pin order"
  }
}
close $file
if {$rows != [dict size $signal_terms]} {
  lappend faults "pin order lists $rows pins, the abstract has [dict size $signal_terms]"
}

# Obstructions
# Every routing layer of the block is obstructed. On the reserved layers each gap between obstructions
# must hold a reserved track, and no obstruction may come nearer a track than the layer's spacing.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {![dict exists $obstructions $layer]} {
    lappend faults "the abstract has no obstruction on $layer"
  }
}
foreach layer $rule_reserved_layers {
  if {![dict exists $obstructions $layer]} continue
  set reach [expr {[dbu [expr {$rule_reserved_width($layer) / 2.0}]] + [[$tech findLayer $layer] getSpacing]}]
  set tracks [lmap centre $rule_reserved_tracks($layer) { dbu $centre }]
  set spans {}
  foreach box [dict get $obstructions $layer] {
    if {$rule_reserved_axis($layer) eq "y"} {
      lappend spans [list [$box yMin] [$box yMax]]
    } else {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set end [expr {$rule_reserved_axis($layer) eq "y" ? [$master getHeight] : [$master getWidth]}]
  set gaps {}
  set position 0
  foreach span $spans {
    lassign $span low high
    if {$low > $position} {
      lappend gaps [list $position $low]
    }
    set position [expr {max($position, $high)}]
  }
  if {$position < $end} {
    lappend gaps [list $position $end]
  }
  set index 0
  set crossed 0
  foreach gap $gaps {
    lassign $gap low high
    while {$index < [llength $tracks] && [lindex $tracks $index] + $reach <= $low} {
      incr index
    }
    set track [lindex $tracks $index]
    if {$track eq "" || $low < $track - $reach || $high > $track + $reach} {
      lappend faults [format "%s is open from %.3f to %.3f um, beyond the spacing of a reserved track" $layer \
        [expr {double($low) / $scale}] [expr {double($high) / $scale}]]
    }
  }
  foreach centre $tracks {
    foreach span $spans {
      lassign $span low high
      if {$low < $centre + $reach && $high > $centre - $reach} {
        incr crossed
      }
    }
  }
  if {$crossed > 0} {
    lappend faults "$crossed $layer obstructions come within the spacing of a reserved track"
  }
  puts "check: $layer has [llength $spans] obstructions and [llength $gaps] openings for [llength $tracks] reserved tracks"
}

# Timing model in the wrapper
# Each input is timed against the clock of its checks in the model and each output against the clock
# of its arcs, with zero port delays on a long period, so slacks give clock-to-output, setup and hold
# from the block's clock pins. The clocks are propagated, so the model's own insertion delay counts as
# it will at the chip, where an ideal clock would take it off.
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name hclk -period $period [get_ports hclk]
set_propagated_clock [all_clocks]
set checked {}
set launched {}
foreach arc_set [$cell timing_arc_sets] {
  set from [get_name [$arc_set from]]
  set to [get_name [$arc_set to]]
  switch [$arc_set role] {
    setup { dict set checked $to $from }
    "Reg Clk to Q" { dict set launched $to $from }
  }
}
set untimed {}
dict for {name direction} $lib_pins {
  if {$direction eq "output"} {
    if {![dict exists $launched $name]} {
      lappend faults "output $name has no clock-to-output arc in the timing model"
      continue
    }
    set_output_delay 0 -clock [dict get $launched $name] [get_ports $name]
  } elseif {$name ni {clk hclk}} {
    if {![dict exists $checked $name]} {
      lappend untimed $name
      continue
    }
    set_input_delay 0 -clock [dict get $checked $name] [get_ports $name]
  }
}
puts "check: inputs without checks in the timing model: [join $untimed {, }]"

with_output_to_variable open_ends {check_setup -verbose -unconstrained_endpoints}
if {[string trim $open_ends] ne ""} {
  puts $open_ends
  lappend faults "the wrapper has unconstrained endpoints with the timing model"
}

foreach clock {clk hclk} {
  set inputs [get_ports -quiet [dict keys [dict filter $checked value $clock]]]
  set outputs [get_ports -quiet [dict keys [dict filter $launched value $clock]]]
  set late [worst_path max -to $outputs]
  set early [worst_path min -to $outputs]
  set setup [worst_path max -from $inputs]
  set hold [worst_path min -from $inputs]
  if {"none" in [list $late $early $setup $hold]} {
    lappend faults "the timing model gives no $clock paths at some ports"
    continue
  }
  puts [format "model: %s clock to output %.1f ps (%s) to %.1f ps (%s)" $clock \
    [lindex $early 0] [lindex $early 2] [expr {$period - [lindex $late 0]}] [lindex $late 2]]
  puts [format "model: %s setup up to %.1f ps (%s), hold up to %.1f ps (%s)" $clock \
    [expr {$period - [lindex $setup 0]}] [lindex $setup 1] [expr {-[lindex $hold 0]}] [lindex $hold 1]]
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] read-back checks of the abstract, pin order and timing model failed"
}
puts "check: $::env(HANDOFF_LEF), $::env(PINS) and $::env(HANDOFF_LIB) agree and link in a wrapper"
