# Kit views at one corner and the design, for views that must see that corner alone
# With both corners loaded, a view written for the fast corner takes the slow clock-to-output, which
# hides hold misses at the chip level.

define_corners $::env(CORNER)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(CORNER_LIBS) {
  read_liberty -corner $::env(CORNER) $lib
}

if {[info exists ::env(LOAD_DB)]} {
  read_db $::env(LOAD_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design gaeta_ser
}
