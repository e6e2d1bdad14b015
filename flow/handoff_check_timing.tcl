# Read-back of the routed netlist with the stand-alone constraints and the SPEF of one mode and corner

source flow/handoff_load.tcl
source flow/handoff_report.tcl

set faults {}
set sdc $::env(HANDOFF_SDC)

# Netlist without fillers and taps
set counts [read_figures $::env(COUNTS)]
set instances [llength [[ord::get_db_block] getInsts]]
set expected [expr {[dict get $counts instances] - [dict get $counts physical]}]
if {$instances != $expected} {
  lappend faults "the netlist has $instances instances, the routed block $expected besides fillers and taps"
}

# Stand-alone constraints
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern what} {
  {(^|\n)\s*source\s} "sources a file"
  {reference_pin} "names a reference register"
  {at_mean_arrival|mean_clock_arrival|clock_tree_built} "needs the sign-off helper"
} {
  if {[regexp $pattern $text]} {
    lappend faults "$sdc $what"
  }
}

# Any message while the constraints are read, such as a name that matches nothing, is a fault.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} error]
set messages [sta::redirect_string_end]
if {$failed || [regexp {WARNING|ERROR|Warning|Error} $messages]} {
  puts $messages
  lappend faults "$sdc does not read clean[expr {$failed ? ": $error" : ""}]"
}

# Parasitics
# A driver whose net has no load has no wire and stays out of the SPEF, so only a loaded one counts.
read_spef $::env(SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  lappend faults "the parasitic annotation report could not be read"
} else {
  set loaded 0
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[string match "Found*" $line]} {
      set listing [regexp {^Found \d+ unannotated drivers} $line]
      continue
    }
    if {!$listing || [string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      lappend faults "unannotated driver [string trim $line] matches no pin"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
      lappend faults "driver [get_full_name $pin] has loads but no parasitics"
      incr loaded
    }
  }
  if {$partial > 0} {
    lappend faults "$partial drivers are partly annotated from $::env(SPEF)"
  }
  puts "handoff: $unannotated drivers without parasitics, $loaded of them with loads"
}

# Gaps in the constraints
# An input without an input delay passes only where every path from it is still bounded, as the
# resets are by set_max_delay alone.
proc listed_objects {text} {
  set objects {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
      continue
    }
    if {[string trim $line] ne ""} {
      lappend objects [list $kind [string trim $line]]
    }
  }
  return $objects
}

proc bounded {side object} {
  return [expr {[llength [find_timing_paths -path_delay max $side $object -group_path_count 1]] > 0}]
}

with_output_to_variable gaps {check_setup -verbose -no_input_delay -no_output_delay -no_clock -multiple_clock \
  -loops -generated_clocks}
foreach entry [listed_objects $gaps] {
  lassign $entry kind name
  set port [get_ports -quiet $name]
  if {[regexp {^input ports? missing} $kind] && $port ne "" && [bounded -from $port]} {
    continue
  }
  lappend faults "check_setup: $name ($kind)"
}

with_output_to_variable open_ends {check_setup -verbose -unconstrained_endpoints}
foreach entry [listed_objects $open_ends] {
  lassign $entry kind name
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    lappend faults "unconstrained endpoint $name matches no pin or port"
  } elseif {![bounded -to $object]} {
    lappend faults "$name is an unconstrained endpoint"
  }
}

# Figures against the signed-off constraints
# Paths between registers and through the RAMs do not see the port delays, so they must time exactly
# as with the signed-off constraints, and so must the inputs held by case analysis. Port paths lose
# only the credit for a clock path shared with the reference register, so they may time worse but
# never better.
set reference [read_figures $::env(FIGURES)]
set figures [timing_figures]
dict for {name value} $reference {
  if {![dict exists $figures $name]} {
    lappend faults "$name is $value with the signed-off constraints and missing here"
    continue
  }
  set here [dict get $figures $name]
  puts [format "figure: %-18s signed off %8s  stand-alone %8s" $name $value $here]
  set numbers [expr {[string is double -strict $value] && [string is double -strict $here]}]
  if {[regexp {^(inputs|outputs)_} $name]} {
    if {$value ne $here && (!$numbers || $here > $value + 0.011)} {
      lappend faults "$name is $here, better than $value with the signed-off constraints"
    }
  } elseif {$value ne $here && !($numbers && abs($value - $here) <= 0.011)} {
    lappend faults "$name is $here, against $value with the signed-off constraints"
  }
}
dict for {name value} $figures {
  if {![dict exists $reference $name]} {
    lappend faults "$name is $value here but not set with the signed-off constraints"
  }
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] read-back checks of $sdc failed"
}
puts "check: $sdc reads clean with [file tail $::env(NETLIST)] and [file tail $::env(SPEF)], every endpoint constrained"
