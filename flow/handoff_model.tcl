# Timing model of the routed block at one corner and mode, measured by the static timer
# The block is timed on its routed netlist and SPEF with the mode's stand-alone constraints, less what
# the chip gives: port delays, drivers, loads, clock uncertainty and the bounds that count without
# clock latency. Each port is then timed against each clock in turn, with input delay and output delay
# 0 and the other clocks' paths cut, at every clock slew, input slew and output load of the model's
# tables. The lines of OUT are read by scripts/handoff_liberty.py:
#   cap PORT FF                                   input pin capacitance (largest of rise and fall)
#   check CLOCK PORT CLOCK_SLEW SLEW SETUP_RISE SETUP_FALL HOLD_RISE HOLD_FALL
#   delay CLOCK PORT CLOCK_SLEW LOAD LATE_RISE LATE_FALL EARLY_RISE EARLY_FALL \
#         LATE_SLEW_RISE LATE_SLEW_FALL EARLY_SLEW_RISE EARLY_SLEW_FALL
#   comb INPUT OUTPUT SLEW LOAD LATE_RISE LATE_FALL EARLY_RISE EARLY_FALL \
#         LATE_SLEW_RISE LATE_SLEW_FALL EARLY_SLEW_RISE EARLY_SLEW_FALL     a path from input to output
#   tree CLOCK CLOCK_SLEW EARLY LATE              clock arrival at the registers, earliest and latest
#   period CLOCK PS
# Times are in ps and include the block's derates; 'none' stands where no path is timed. PART inputs
# measures the inputs, the capacitances and the clock tree, PART outputs the outputs, so that the two
# can run side by side.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(MODULE)
read_spef $::env(SPEF)

# Constraints: the stand-alone file of this mode and corner, less the chip's part
set free [split $::env(FREE) ,]
set file [open $::env(STANDALONE_SDC)]
set text [regsub -all {\\\n\s*} [read $file] { }]
close $file
set kept {}
set held {}
set dropped 0
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  regexp {^(\S+)} $line -> command
  set keep [expr {$command in {current_design create_clock set_propagated_clock set_timing_derate}}]
  if {$command eq "set_case_analysis" && [regexp {\[get_ports \{([^\}]+)\}\]} $line -> port] && $port ni $free} {
    set keep 1
    lappend held $port
  }
  if {[regexp {^set_false_path -hold -from (\[get_ports|\[list \[get_ports)} $line]} {
    set keep 1
  }
  if {$keep} {
    lappend kept $line
  } else {
    incr dropped
  }
}
set model_sdc $::env(WORK_SDC)
set file [open $model_sdc w]
puts $file [join $kept "\n"]
close $file
puts "handoff_model: [llength $kept] lines of $::env(STANDALONE_SDC) kept in $model_sdc, $dropped left to the chip"
read_sdc $model_sdc

set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  lappend clocks [get_name $clock]
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
# Inputs held by case analysis get no arcs; their capacitance is still given.
set data_inputs {}
set held_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $held} {
    lappend held_inputs $port
  } elseif {$name ni $clock_ports} {
    lappend data_inputs $port
  }
}
set outputs [all_outputs]
set clock_objects [get_ports $clock_ports]

set out [open $::env(OUT) w]

# Input pin capacitance, wire and pins, as the block's own net gives it
foreach port [expr {$::env(PART) eq "inputs" ? [concat $clock_objects $data_inputs $held_inputs] : {}}] {
  set name [get_full_name $port]
  with_output_to_variable report [list report_net -digits 5 $name]
  if {![regexp {Total capacitance: ([-0-9.e]+)-([-0-9.e]+)} $report -> low high]} {
    error "handoff_model: no capacitance for the net of port $name"
  }
  puts $out "cap $name $high"
}
foreach clock $clocks {
  puts $out "period $clock [get_property [get_clocks $clock] period]"
}

proc value {text} {
  if {$text eq "" || ![string is double -strict $text] || abs($text) > 1e20} {
    return none
  }
  return [format %.3f $text]
}

proc setup_of {period slack} {
  if {$slack eq "none"} { return none }
  return [format %.3f [expr {$period - $slack}]]
}

proc hold_of {slack} {
  if {$slack eq "none"} { return none }
  return [format %.3f [expr {-$slack}]]
}

set registers {}
foreach clock $clocks {
  dict set registers $clock [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -clock_pins]
}

# Paths between the clocks are cut for good: a port is timed against one clock at a time, by giving its
# input or output delay on that clock alone.
foreach clock $clocks {
  foreach other [lsearch -all -inline -not -exact $clocks $clock] {
    set_false_path -from [get_clocks $clock] -to [get_clocks $other]
  }
}

# Inputs and clock tree, at every clock slew and input slew
if {$::env(PART) eq "inputs"} {
  foreach clock_slew $::env(CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_objects

    # Clock arrival at the registers
    foreach clock $clocks {
      set early none
      set late none
      foreach pin [dict get $registers $clock] {
        set min [value [get_property $pin arrival_min_rise]]
        set max [value [get_property $pin arrival_max_rise]]
        if {$min ne "none" && ($early eq "none" || $min < $early)} { set early $min }
        if {$max ne "none" && ($late eq "none" || $max > $late)} { set late $max }
      }
      puts $out "tree $clock $clock_slew $early $late"
    }

    foreach clock $clocks {
      set period [get_property [get_clocks $clock] period]
      set_input_delay 0 -clock [get_clocks $clock] $data_inputs
      foreach slew $::env(INPUT_SLEWS) {
        set_input_transition $slew $data_inputs
        foreach port $data_inputs {
          set setup_rise [setup_of $period [value [get_property $port slack_max_rise]]]
          set setup_fall [setup_of $period [value [get_property $port slack_max_fall]]]
          set hold_rise [hold_of [value [get_property $port slack_min_rise]]]
          set hold_fall [hold_of [value [get_property $port slack_min_fall]]]
          puts $out "check $clock [get_full_name $port] $clock_slew $slew $setup_rise $setup_fall $hold_rise $hold_fall"
        }
      }
      unset_input_delay -clock [get_clocks $clock] $data_inputs
    }
    puts "handoff_model: inputs measured at clock slew $clock_slew ps"
  }
}

# Outputs, at every output load and clock slew
# A load set on a port after its net's parasitics have been reduced is timed as if it sat at the driver,
# so the output nets' parasitics are read again after each load, and the load then stands at the port.
if {$::env(PART) eq "outputs"} {
  # The search for such paths runs once, with every clock's port delays at the same time: repeated
  # after the delays change, it crashed the timer.
  set pairs {}
  foreach clock $clocks {
    dict set pairs $clock {}
    set_input_delay 0 -clock [get_clocks $clock] -add_delay $data_inputs
    set_output_delay 0 -clock [get_clocks $clock] -add_delay $outputs
  }
  foreach path [find_timing_paths -from $data_inputs -to $outputs -path_delay max -group_path_count 1000 \
      -endpoint_path_count 10] {
    set clock [get_name [get_property $path startpoint_clock]]
    set pair [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    set known 0
    dict for {other found} $pairs {
      if {[lsearch -exact $found $pair] >= 0} { set known 1 }
    }
    if {!$known} {
      dict lappend pairs $clock $pair
    }
  }
  foreach clock $clocks {
    unset_input_delay -clock [get_clocks $clock] $data_inputs
    unset_output_delay -clock [get_clocks $clock] $outputs
  }
  set comb_inputs {}
  set comb_outputs {}
  dict for {clock found} $pairs {
    foreach pair $found {
      lassign $pair from to
      if {$from ni $comb_inputs} { lappend comb_inputs $from }
      dict lappend comb_outputs $from $to
    }
  }
  puts "handoff_model: [dict size $comb_outputs] inputs reach an output without a register: $comb_outputs"
  # Their arcs are measured on a virtual clock whose paths to and from the block's clocks are cut,
  # with an output delay of 0 on every output.
  set virtual_period 10000
  create_clock -name model_virtual -period $virtual_period
  foreach clock $clocks {
    set_false_path -from [get_clocks $clock] -to [get_clocks model_virtual]
    set_false_path -from [get_clocks model_virtual] -to [get_clocks $clock]
  }
  set_output_delay 0 -clock [get_clocks model_virtual] -add_delay $outputs

  foreach load $::env(OUTPUT_LOADS) {
    set_load $load $outputs
    read_spef $::env(OUTPUT_SPEF)
    foreach clock_slew $::env(CLOCK_SLEWS) {
      set_input_transition $clock_slew $clock_objects
      foreach clock $clocks {
        set period [get_property [get_clocks $clock] period]
        set_output_delay 0 -clock [get_clocks $clock] -add_delay $outputs
        foreach port $outputs {
          set late_rise [setup_of $period [value [get_property $port slack_max_rise]]]
          set late_fall [setup_of $period [value [get_property $port slack_max_fall]]]
          set early_rise [value [get_property $port slack_min_rise]]
          set early_fall [value [get_property $port slack_min_fall]]
          set slews {}
          foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend slews [value [get_property $port $property]]
          }
          puts $out "delay $clock [get_full_name $port] $clock_slew $load $late_rise $late_fall $early_rise $early_fall [join $slews { }]"
        }
        unset_output_delay -clock [get_clocks $clock] $outputs
      }
    }

    # Paths from an input straight to an output (found before the loads), on the virtual clock alone:
    # one input at a time gets an input delay on it, and the outputs' slacks on it are that input's.
    foreach from $comb_inputs {
      set_input_delay 0 -clock [get_clocks model_virtual] [get_ports $from]
      foreach slew $::env(INPUT_SLEWS) {
        set_input_transition $slew [get_ports $from]
        foreach to [dict get $comb_outputs $from] {
          set port [get_ports $to]
          set times [list [setup_of $virtual_period [value [get_property $port slack_max_rise]]] \
            [setup_of $virtual_period [value [get_property $port slack_max_fall]]] \
            [value [get_property $port slack_min_rise]] [value [get_property $port slack_min_fall]]]
          set slews {}
          foreach property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            lappend slews [value [get_property $port $property]]
          }
          puts $out "comb $from $to $slew $load [join $times { }] [join $slews { }]"
        }
      }
      unset_input_delay -clock [get_clocks model_virtual] [get_ports $from]
    }
    puts "handoff_model: outputs measured at load $load fF"
  }
}
close $out
puts "handoff_model: [llength $data_inputs] inputs, [llength $outputs] outputs and clocks $clocks measured into $::env(OUT)"
