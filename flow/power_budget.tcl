# Power of a routed level at TT for the chip's budget, by the static timer, from the activity of a
# simulated window or from the clocks alone

set activity $::env(ACTIVITY)
if {$activity ne "clocks" && ![file readable $activity]} {
  error "power_budget: no activity file $activity"
}

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design gaeta_ser
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Activity
# From a window, every net of the netlist gets the transitions per clk period and the duty that the
# simulation gave it, clock nets too, so gated branches count as they ran. Idle takes only the clock
# network's nets from its window and holds every input at its idle level (resets released, test pins
# off), so the data nets stay still whatever the testbench drove on lines that were not valid. From the
# clocks alone, the inputs are held the same way and the timer's own propagation runs every gated
# branch at its clock's rate.
set main_clock [get_clocks clk]
set annotated 0
set missing 0
set clock_only [expr {[info exists ::env(ACTIVITY_NETS)] && $::env(ACTIVITY_NETS) eq "clock"}]

proc hold_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports * -filter "direction == input"] {
    if {[lsearch -exact $clock_ports [get_full_name $port]] >= 0} {
      continue
    }
    set duty [expr {[lsearch -exact $::env(HIGH_INPUTS) [get_full_name $port]] >= 0 ? 1.0 : 0.0}]
    set_power_activity -input_ports $port -activity 0 -duty $duty
  }
}

# Nets of the clock network: those whose driver carries a clock
proc clock_nets {} {
  set nets [dict create]
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] > 0 && [llength [get_property [lindex $drivers 0] clocks]] > 0} {
      dict set nets [get_full_name $net] 1
    }
  }
  return $nets
}

proc net_activity {name density duty} {
  if {$::clock_only && ![dict exists $::clock_net_names $name]} {
    return
  }
  set net [get_nets -quiet $name]
  if {[llength $net] != 1} {
    if {[incr ::missing] <= 10} {
      puts "activity: no net $name"
    }
    return
  }
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins] > 0} {
    set_power_activity -pins $pins -activity $density -duty $duty -clock $::main_clock
  }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
    set_power_activity -input_ports $port -activity $density -duty $duty -clock $::main_clock
  }
  incr ::annotated
}

if {$activity eq "clocks"} {
  hold_inputs
  puts "activity: clocks alone"
} else {
  if {$clock_only} {
    hold_inputs
    set clock_net_names [clock_nets]
    set nets [dict size $clock_net_names]
  } else {
    set nets [llength [get_nets *]]
  }
  source $activity
  puts [format "activity: %d nets of %d annotated over %.1f cycles, %d names not found%s" \
    $annotated $nets $activity_cycles $missing [expr {$clock_only ? ", clock network only" : ""}]]
  if {$missing > 0 || $annotated < ($clock_only ? $nets : 0.99 * $nets)} {
    error "power_budget: the activity file covers too few of the netlist's nets"
  }
}

# Power by group
with_output_to_variable report {report_power -digits 6}
puts $report
foreach group {Sequential Combinational Clock Macro Total} {
  if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
    error "power_budget: no $group line in the power report"
  }
  puts [format "power: %s %.4f mW, leakage %.4f mW" [string tolower $group] [expr {$total * 1e3}] \
    [expr {$leakage * 1e3}]]
}
report_power -instances [get_cells * -filter "ref_name =~ fakeram*"] -digits 6
