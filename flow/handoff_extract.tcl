# Parasitics of the routed block as sign-off extracts them
# The routed DEF is read with the kit's LEF views into a fresh database, the platform's layer and via
# resistances are set on it (the kit's LEF gives vias none), and the wires are extracted with the
# platform's rules at their first process corner. The kit has one set of rules, so both corners share
# the result. Run by openroad, whose extraction sign-off uses.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
# The platform's resistance settings are in the libraries' units.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_def $::env(DEF)
source $::env(RC_TCL)

# For the comparison of two revisions, the wires of the nets that a change rewired can be taken out
# first (STRIP_NETS, a file of net names), so that the rest of the layout is extracted alone.
if {[info exists ::env(STRIP_NETS)]} {
  set file [open $::env(STRIP_NETS)]
  set stripped 0
  foreach name [split [string trim [read $file]]] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  close $file
  puts "handoff_extract: wires of $stripped nets of $::env(STRIP_NETS) taken out"
}

set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
    puts [format "handoff_extract: via layer %s %.2f ohm" [$layer getName] [$layer getResistance]]
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUT_SPEF)
