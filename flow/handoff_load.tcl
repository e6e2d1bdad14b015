# Kit views at one corner and the routed design, for views that must see that corner alone
# With both corners loaded, a view written for the fast corner takes the slow clock-to-output, which
# hides hold misses at the chip level. The design is read from the routed DEF into a fresh database,
# as sign-off reads it, or from a netlist.

define_corners $::env(CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $::env(CORNER) $lib
}

if {[info exists ::env(DEF)]} {
  read_def $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design gaeta_ser
}
