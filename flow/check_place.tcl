# Checks on the placed design in one mode: constraints, legal placement, supplies

source flow/load.tcl

set faults {}

# Constraints
# Any warning while the SDC is read, such as a name that matches no port, pin or cell, is a fault.
sta::redirect_string_begin
read_sdc $::env(SDC)
set messages [sta::redirect_string_end]
if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
  puts $messages
  lappend faults "$::env(SDC) does not read clean"
}

# Input delays are left out because the resets are bounded by set_max_delay alone.
if {![check_setup -verbose -no_output_delay -no_clock -multiple_clock -loops -generated_clocks]} {
  lappend faults "check_setup finds gaps in $::env(SDC)"
}

# Unconstrained endpoints
# check_setup also lists an endpoint whose only bound is a set_max_delay from a reset pin, so each
# listed endpoint is taken as unconstrained only when no path to it carries a finite requirement.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listed [sta::redirect_string_end]
foreach line [split $listed "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Warning*" $pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $pin_name]
  }
  if {$pin eq ""} {
    lappend faults "unconstrained endpoint list holds $pin_name, which matches no pin"
    continue
  }
  set bounded 0
  foreach path [find_timing_paths -to $pin -path_delay max -group_path_count 1] {
    if {[$path slack] < 1e20} {
      set bounded 1
    }
  }
  if {!$bounded} {
    lappend faults "$pin_name is an unconstrained endpoint"
  }
}

# Placement
if {[catch {check_placement -verbose} message]} {
  puts $message
  lappend faults "the placement is not legal"
}

# Every macro is fixed inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] lies outside the core"
  }
}

# Supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message] || !$message} {
    lappend faults "$net is not in one piece"
  }
}

foreach fault $faults {
  puts "check: $fault"
}
if {[llength $faults] > 0} {
  error "[llength $faults] placement checks failed"
}
puts "check: placement, constraints and supplies clean for $::env(SDC)"
