# Hold at the fast corner once the tree is built and before any hold repair, in one mode
# The tree is built on the placed database as the clock tree stage builds it. With RESTITCH set, the
# chains are stitched again in tree order first, as that stage does.

source flow/corners.tcl
source $::env(RULES)
source flow/timing.tcl
source flow/padding.tcl
source flow/report.tcl
source $::env(LAYOUT_HOOKS)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
estimate_parasitics -placement
set_cts_config -apply_ndr none
build_clock_tree

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
if {$::env(RESTITCH)} {
  source flow/scan_restitch.tcl
  estimate_parasitics -placement
}
report_corners

set out_dir $::env(REPORTS)

# Clock arrival at every register, midway between early and late
set out [open $out_dir/arrivals.txt w]
foreach clock {clk hclk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    dict for {pin time} $pins {
      puts $out "$clock $corner [get_full_name $pin] $time"
    }
  }
}
close $out

# Scan flops with their clock net and the driver of SI, and the clock cells with their input and output
set block [ord::get_db_block]
proc driver_name {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set out [open $out_dir/tree.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[string match "SDFH*" $master]} {
    set driver [driver_name [[$inst findITerm SI] getNet]]
    set from [expr {$driver eq "" ? "port" : [string map {\\ {}} [$driver getName]]}]
    puts $out "flop $name [[[$inst findITerm CLK] getNet] getName] $from"
  } elseif {[regexp {^(BUF|INV)} $master] && [string match "clk*" $name] || [string match "ICG*" $master]} {
    set input [expr {[string match "ICG*" $master] ? "CLK" : "A"}]
    set output [expr {[string match "ICG*" $master] ? "GCLK" : "Y"}]
    puts $out "cell $name $master [[[$inst findITerm $input] getNet] getName] [[[$inst findITerm $output] getNet] getName]"
  }
}
close $out

# Hold paths under the repair margin
with_output_to_variable text {
  report_checks -path_delay min -scene fast -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $::env(HOLD_MARGIN) -format full -digits 1
}
set out [open $out_dir/paths.txt w]
puts $out $text
close $out
