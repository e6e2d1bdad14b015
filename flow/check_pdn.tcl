# Stack pads on M8 against their own net's straps, in a saved database

source flow/load.tcl
source flow/strap_tabs.tcl

set faults 0
dict for {net_name count} [strap_tabs $::env(PAD_CLEARANCE)] {
  lassign $count pads inside past near
  incr faults [expr {$past + $near}]
}
if {$faults > 0} {
  error "check_pdn: $faults stack pads on M8 stand past a strap of their net or too near it"
}
