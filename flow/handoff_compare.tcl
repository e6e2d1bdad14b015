# Setup and hold slack of every port path of the block in its context, flat or through the timing model
# Run by the static timer at one corner and mode, for one variant of the context's wire loads.
# VIEW flat reads the context with the block's routed netlist flattened into it and the SPEF whose port
# nodes are the context cells' pins, with the variant's wire loads inside (scripts/handoff_spef.py).
# VIEW model reads the context around the timing model and puts the same loads on the context wires.
# Both read the same constraints. Each line of OUT is: variant port direction setup hold (ps, or none
# where no path is timed).

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
lassign $::env(VARIANT) variant input_load output_load
if {$::env(VIEW) eq "flat"} {
  read_verilog $::env(CONTEXT_FLAT_V)
  link_design $::env(CONTEXT_TOP)
  read_spef $::env(CONTEXT_SPEF)
} else {
  read_liberty $::env(MODEL_LIB)
  read_verilog $::env(CONTEXT_MODEL_V)
  link_design $::env(CONTEXT_TOP)
}
read_sdc $::env(CONTEXT_SDC)

# Derates of each view
# The context SDC carries the block's derates, which the flat view puts on the block's own cells and
# wires. The model's arcs hold them already, so the model cell is taken out of every derate.
if {$::env(VIEW) eq "model"} {
  set model_cell [get_lib_cells -quiet */$::env(MODULE)]
  if {[llength $model_cell] != 1} {
    error "handoff_compare: the model holds no single $::env(MODULE) cell"
  }
  foreach kind {-cell_delay -cell_check} {
    foreach side {-early -late} {
      set_timing_derate $kind $side 1.0 $model_cell
    }
  }
}

# Ports: name direction clocks held|timed start context-wire cell/pin
set ports {}
set file [open $::env(PORTS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 7} {
    lappend ports $line
  }
}
close $file
if {[llength $ports] == 0} {
  error "handoff_compare: no ports in $::env(PORTS)"
}

# In the model view the variant's wire loads go on the context wires; in the flat view they are in the SPEF.
if {$::env(VIEW) eq "model"} {
  foreach entry $ports {
    lassign $entry name direction clocks held start wire cell_pin
    set_load [expr {$direction eq "input" ? $input_load : $output_load}] [get_nets $wire]
  }
}

# Worst slack of the paths through a pin or port, from one timing update: none where no path is timed
proc worst {side object} {
  set slack [get_property $object [expr {$side eq "max" ? "slack_max" : "slack_min"}]]
  if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e20} {
    return none
  }
  return [format %.3f $slack]
}

set out [open $::env(OUT) w]
foreach entry $ports {
  lassign $entry name direction clocks held start wire cell_pin
  if {$direction eq "input"} {
    set object [get_ports $start]
  } else {
    set object [get_pins $start]
  }
  puts $out [format "%s %s %s %s %s" $variant $name $direction [worst max $object] [worst min $object]]
}
close $out

# Slews that the context's drivers give the block's inputs, and the loads on its outputs
set low none
set high none
foreach pin [get_pins ctx_drive_*/Y] {
  foreach property {slew_max_rise slew_max_fall} {
    set slew [get_property $pin $property]
    if {$low eq "none" || $slew < $low} { set low $slew }
    if {$high eq "none" || $slew > $high} { set high $slew }
  }
}
puts [format "handoff_compare: %s view, variant %s: input wire load %s fF, output wire load %s fF, input slews %.1f to %.1f ps" \
  $::env(VIEW) $variant $input_load $output_load $low $high]
puts "handoff_compare: [llength $ports] ports written to $::env(OUT)"
