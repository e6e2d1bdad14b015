# Abstract, netlists and a wrapper netlist of the routed block

source flow/load.tcl

set block [ord::get_db_block]

# Abstract
# Every layer that the block uses is closed over the whole die. The reserved M6 and M7 tracks are
# opened again afterwards by scripts/abstract_lef.py.
write_abstract_lef -bloat_occupied_layers $::env(OUT_RAW_LEF)

# Netlists
# Fillers and taps have no signal pins. They stay in the netlist with supplies and leave the other.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $::env(OUT_PHYSICAL_NETLIST)
write_verilog -remove_cells $physical $::env(OUT_NETLIST)

set physical_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr physical_count
  }
}
set file [open $::env(OUT_COUNTS) w]
puts $file "instances [llength [$block getInsts]]"
puts $file "physical $physical_count"
close $file

# Wrapper netlist
# A top with the block's signal ports, each wired to the port of the same name, for the read-back
# of the abstract and the timing model.
set directions {}
set indices {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
    dict lappend indices $name $index
  }
  dict set directions $name [string tolower [$term getIoType]]
}
set declarations {}
set connections {}
dict for {name direction} $directions {
  set range ""
  if {[dict exists $indices $name]} {
    set bits [dict get $indices $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
}
set file [open $::env(OUT_WRAPPER) w]
puts $file "module gaeta_ser_wrapper ([join [dict keys $directions] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  gaeta_ser u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
