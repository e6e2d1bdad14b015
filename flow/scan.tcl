# Scan flop swap ahead of placement

source flow/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Plain flops become SDFH scan flops of the same size, Vt and name, since the pin sets differ and
# swapMaster refuses them. Both have only QN, so the stored value
# keeps its sense. SI takes the flop's own D until the chains are stitched, so shifting changes nothing
# before then. The hclk reset synchronizer's flops have an asynchronous clear, have no scan twin and stay out.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> size vt]} {
    if {[string match "DFF*" $name]} {
      incr kept
    }
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set register [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster "SDFHx${size}_ASAP7_75t_$vt"] $register]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops swapped, $kept other flops kept"

global_connect
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
