# Routing of the changed nets alone, in a scratch session from the patched DEF
# Every other net is made special with its drawn shapes, so the router treats it as fixed metal and can
# neither move nor rip it up. Only the changed nets are routed, on M2 to M5 with M1 for pin access,
# so nothing is drawn on V5 or above.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCH)/patched.def

set block [ord::get_db_block]
set changed [dict create]
foreach name [split [string trim [read [open $::env(ECO_PATCH)/changed_nets.txt]]] "\n"] {
  dict set changed $name 1
}

# Held nets
set held 0
set held_shapes 0
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wiring, $held_shapes shapes"

# Changed nets
set_routing_layers -signal M2-M5
set_thread_count $::env(ROUTE_THREADS)
global_route -allow_congestion
detailed_route -output_drc $::env(ECO_ROUTE)/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)

write_def $::env(ECO_ROUTE)/routed.def
