# Revision B netlist change on revision A's routed database: spare cells rewired, nothing else
# Writes the patched database and DEF with the wires of every changed net removed, the list of those
# nets, the spares used and the chain list with the overrun register in it.

source flow/load.tcl

set block [ord::get_db_block]
set out $::env(ECO_PATCH)

# Spare groups
# Each spare is named spare_gNN_ROLE_I. A cell is free while every input is on its group's tie net.
set group_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group role index]} {
    dict lappend group_cells $group [list $role $inst]
  }
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set group_center [dict create]
dict for {group cells} $group_cells {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [inst_center [lindex $cell 1]] x y
    lappend xs $x
    lappend ys $y
  }
  dict set group_center $group [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

proc group_tie_net {group} {
  set tie [[ord::get_db_block] findInst spare_g${group}_tielo_0]
  [$tie findITerm L] getNet
}

proc spare_is_free {inst tie_net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne $tie_net} {
      return 0
    }
  }
  return 1
}

proc complete_group {group} {
  global group_cells
  set tie_net [group_tie_net $group]
  foreach cell [dict get $group_cells $group] {
    if {![spare_is_free [lindex $cell 1] $tie_net]} {
      return 0
    }
  }
  return 1
}

# Existing nets by path from a register
# Registers are named by their RTL name, the instance name up to its $ suffix and without escapes.
set register_index [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict lappend register_index [lindex [split $name $] 0] $inst
}

proc register_inst {name} {
  global register_index
  if {![dict exists $register_index $name] || [llength [dict get $register_index $name]] != 1} {
    error "register $name is not one instance"
  }
  lindex [dict get $register_index $name] 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

proc resolve_net {path} {
  set first [lindex $path 0]
  if {![regexp {^(.*)/([A-Z0-9]+)$} $first -> register pin]} {
    error "bad path $path"
  }
  set iterm [[register_inst $register] findITerm $pin]
  set net [$iterm getNet]
  foreach step [lrange $path 1 end] {
    if {[string index $step 0] eq "/"} {
      set driver [[net_driver $net] getInst]
      set net [[$driver findITerm [string range $step 1 end]] getNet]
    } elseif {$step eq ">inv"} {
      set inverters {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [string match INV* [[[$load getInst] getMaster] getName]]} {
          lappend inverters [$load getInst]
        }
      }
      if {[llength $inverters] != 1} {
        error "[$net getName] drives [llength $inverters] inverters, path $path"
      }
      set net [[[lindex $inverters 0] findITerm Y] getNet]
    } else {
      error "bad step $step in $path"
    }
    if {$net eq "NULL" || $net eq ""} {
      error "path $path ends on an open pin"
    }
  }
  return $net
}

# The clock port behind a clock pin, through buffers only
proc clock_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match CKBUF* [$master getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# A net whose wires reach V5 or above can't be routed again without changing those masks.
proc wired_above_m5 {net} {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return 0
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || $via eq ""} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 5} {
      return 1
    }
  }
  return 0
}

# Gate map
set gates {}
set moves {}
set scan_gate ""
proc eco_gate {name role cluster pins} {
  global gates
  lappend gates [list $name $role $cluster $pins]
}
proc eco_move {pin gate} {
  global moves
  lappend moves [list $pin $gate]
}
proc eco_scan {gate clock {hold_role ""}} {
  global scan_gate scan_clock scan_hold_role
  set scan_gate $gate
  set scan_clock $clock
  set scan_hold_role $hold_role
}
source $::env(GATE_MAP)

set gate_names [lmap gate $gates {lindex $gate 0}]
set sources [dict create]
set cluster_points [dict create]
foreach gate $gates {
  lassign $gate name role cluster pins
  foreach {pin source} $pins {
    if {$source in $gate_names} {
      continue
    }
    set net [resolve_net $source]
    dict set sources $source $net
    dict lappend cluster_points $cluster [inst_center [[net_driver $net] getInst]]
  }
}
set move_pins [dict create]
foreach move $moves {
  lassign $move pin gate
  regexp {^(.*)/([A-Z0-9]+)$} $pin -> register pin_name
  set iterm [[register_inst $register] findITerm $pin_name]
  dict set move_pins $pin $iterm
  set cluster [lindex [lsearch -inline -index 0 $gates $gate] 2]
  dict lappend cluster_points $cluster [inst_center [$iterm getInst]]
}

# Cluster anchors, the mean of the cells that each cluster touches
set anchors [dict create]
dict for {cluster points} $cluster_points {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set anchors $cluster [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Spares, from the nearest group with a free cell of the role
# A gate aims at the mean of the cells it connects to that are known so far: the drivers of its
# existing nets, the registers it feeds and the spares already taken for its inputs, and also at the
# spares already taken for its cluster, which keeps a cluster in few groups. A gate with none of these
# aims at its cluster's anchor.
set complete {}
foreach group [dict keys $group_cells] {
  if {[complete_group $group]} {
    lappend complete $group
  }
}
puts "eco: [llength $complete] complete spare groups before the change"
set taken [dict create]
set spare_of [dict create]
foreach gate $gates {
  lassign $gate name role cluster pins
  set points {}
  foreach {pin source} $pins {
    if {[dict exists $sources $source]} {
      lappend points [inst_center [[net_driver [dict get $sources $source]] getInst]]
    } elseif {[dict exists $spare_of $source]} {
      lappend points [inst_center [dict get $spare_of $source]]
    }
  }
  foreach move $moves {
    if {[lindex $move 1] eq $name} {
      lappend points [inst_center [[dict get $move_pins [lindex $move 0]] getInst]]
    }
  }
  foreach other [dict keys $spare_of] {
    if {[lindex [lsearch -inline -index 0 $gates $other] 2] eq $cluster} {
      lappend points [inst_center [dict get $spare_of $other]]
    }
  }
  if {$points eq ""} {
    lassign [dict get $anchors $cluster] ax ay
  } else {
    set ax [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set ay [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  }
  set order [lsort -real -index 1 [lmap group $complete {
    lassign [dict get $group_center $group] gx gy
    list $group [expr {hypot($gx - $ax, $gy - $ay)}]
  }]]
  set chosen ""
  foreach entry $order {
    set group [lindex $entry 0]
    foreach cell [dict get $group_cells $group] {
      lassign $cell cell_role inst
      if {$cell_role ne $role || [dict exists $taken [$inst getName]]} {
        continue
      }
      if {$role eq "sdfh" && [clock_root [[$inst findITerm CLK] getNet]] ne $scan_clock} {
        continue
      }
      set chosen $inst
      break
    }
    if {$chosen ne ""} {
      break
    }
  }
  if {$chosen eq ""} {
    error "no free spare $role for gate $name"
  }
  dict set taken [$chosen getName] $name
  dict set spare_of $name $chosen
  lassign [inst_center $chosen] x y
  puts [format "eco: gate %-16s %-6s %-8s -> %-22s at %7.2f %7.2f, %5.1f um from its aim" $name $role $cluster \
    [$chosen getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {hypot($x - $ax, $y - $ay) / 1000.0}]]
}

# Spares and tie nets are dont_touch, which also bars connections, so the flag is lifted for the
# change and set again after it.
set guarded {}
foreach name [dict keys $spare_of] {
  lappend guarded [dict get $spare_of $name]
}
foreach group $complete {
  lappend guarded [group_tie_net $group]
}
foreach object $guarded {
  $object setDoNotTouch 0
}

# Netlist change
# Every net whose pins change loses its wires and is routed again.
set changed [dict create]
proc mark {net} {
  global changed
  dict set changed [$net getName] $net
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc reconnect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    mark $old
    $iterm disconnect
  }
  $iterm connect $net
  mark $net
}

set gate_net [dict create]
foreach gate $gates {
  set name [lindex $gate 0]
  set inst [dict get $spare_of $name]
  set net [odb::dbNet_create $block eco_$name]
  [output_pin $inst] connect $net
  mark $net
  dict set gate_net $name $net
}
foreach gate $gates {
  lassign $gate name role cluster pins
  set inst [dict get $spare_of $name]
  foreach {pin source} $pins {
    if {[dict exists $gate_net $source]} {
      set net [dict get $gate_net $source]
    } else {
      set net [dict get $sources $source]
    }
    reconnect [$inst findITerm $pin] $net
  }
}
foreach move $moves {
  lassign $move pin gate
  reconnect [dict get $move_pins $pin] [dict get $gate_net $gate]
}

# Scan chain
# The register goes into the shortest chain of its clock, between the two flops where it adds the
# least wire, with the enable of the flop after it. The chain list follows.
set chain_lines [split [string trim [read [open $::env(CHAIN_FILE)]]] "\n"]
set chains [dict create]
set header {}
foreach line $chain_lines {
  if {[string index $line 0] eq "#"} {
    lappend header $line
  } elseif {[regexp {^chain (\d+) (\S+) } $line -> chain clock]} {
    dict set chains $chain [dict create clock $clock flops {}]
  } elseif {[regexp {^flop \d+ \d+ (\S+)$} $line -> flop]} {
    dict with chains $chain {
      lappend flops $flop
    }
  }
}
set shortest {}
dict for {chain info} $chains {
  if {[dict get $info clock] eq $scan_clock} {
    lappend shortest [list $chain [llength [dict get $info flops]]]
  }
}
set least [lindex [lsort -integer -index 1 $shortest] 0 1]
set scan_inst [dict get $spare_of $scan_gate]
lassign [inst_center $scan_inst] fx fy
set candidates {}
foreach entry $shortest {
  lassign $entry chain length
  if {$length != $least} {
    continue
  }
  set flops [dict get $chains $chain flops]
  for {set index 0} {$index + 1 < [llength $flops]} {incr index} {
    lassign [inst_center [$block findInst [lindex $flops $index]]] ax ay
    lassign [inst_center [$block findInst [lindex $flops $index+1]]] bx by
    set cost [expr {hypot($fx - $ax, $fy - $ay) + hypot($fx - $bx, $fy - $by) - hypot($bx - $ax, $by - $ay)}]
    lappend candidates [list $chain [expr {$index + 1}] $cost]
  }
}

# The link and the enable of the chosen place are routed again, so both must lie below V5.
set best {}
foreach candidate [lsort -real -index 2 $candidates] {
  lassign $candidate chain position
  set flop [$block findInst [lindex [dict get $chains $chain flops] $position]]
  if {![wired_above_m5 [[$flop findITerm SI] getNet]] && ![wired_above_m5 [[$flop findITerm SE] getNet]]} {
    set best $candidate
    break
  }
}
if {$best eq ""} {
  error "no place in a chain of $scan_clock whose link and enable lie below V5"
}
lassign $best scan_chain scan_position scan_cost
set next_flop [$block findInst [lindex [dict get $chains $scan_chain flops] $scan_position]]
set link [[$next_flop findITerm SI] getNet]

# A hold cell, when the map asks for one, delays the link into the register.
if {$scan_hold_role ne ""} {
  set hold_inst ""
  foreach entry [lsort -real -index 1 [lmap group $complete {
    lassign [dict get $group_center $group] gx gy
    list $group [expr {hypot($gx - $fx, $gy - $fy)}]
  }]] {
    foreach cell [dict get $group_cells [lindex $entry 0]] {
      lassign $cell cell_role inst
      if {$cell_role eq $scan_hold_role && ![dict exists $taken [$inst getName]]} {
        set hold_inst $inst
        break
      }
    }
    if {$hold_inst ne ""} {
      break
    }
  }
  if {$hold_inst eq ""} {
    error "no free spare $scan_hold_role for the scan link"
  }
  set hold_name ${scan_gate}_scan_hold
  dict set taken [$hold_inst getName] $hold_name
  dict set spare_of $hold_name $hold_inst
  lappend gates [list $hold_name $scan_hold_role scan {}]
  $hold_inst setDoNotTouch 0
  lappend guarded $hold_inst
  set hold_net [odb::dbNet_create $block eco_$hold_name]
  [output_pin $hold_inst] connect $hold_net
  mark $hold_net
  reconnect [$hold_inst findITerm A] $link
  puts "eco: scan link through [$hold_inst getName]"
  set link $hold_net
}
reconnect [$scan_inst findITerm SI] $link
reconnect [$next_flop findITerm SI] [dict get $gate_net $scan_gate]
reconnect [$scan_inst findITerm SE] [[$next_flop findITerm SE] getNet]
puts [format "eco: scan chain %d position %d, before %s, %.1f um of added distance" $scan_chain $scan_position \
  [$next_flop getName] [expr {$scan_cost / 1000.0}]]

dict with chains $scan_chain {
  set flops [linsert $flops $scan_position [$scan_inst getName]]
}
set chain_out [open $::env(OUT_CHAIN_FILE) w]
puts $chain_out [join $header "\n"]
dict for {chain info} $chains {
  set flops [dict get $info flops]
  set length [llength $flops]
  puts $chain_out "chain $chain [dict get $info clock] $length [expr {$length % 2}]"
  set position 0
  foreach flop $flops {
    puts $chain_out "flop $position [expr {$position % 2}] $flop"
    incr position
  }
}
close $chain_out

foreach object $guarded {
  $object setDoNotTouch 1
}

# Wires of the changed nets
foreach name [lsort [dict keys $changed]] {
  if {[wired_above_m5 [dict get $changed $name]]} {
    error "changed net $name has wires on V5 or above"
  }
}
set changed_out [open $out/changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [dict get $changed $name]
  set wire [$net getWire]
  if {$wire ne "NULL" && $wire ne ""} {
    odb::dbWire_destroy $wire
  }
  puts $changed_out $name
}
close $changed_out
puts "eco: [dict size $changed] nets changed"

set used_out [open $out/spares_used.txt w]
puts $used_out "# gate role cluster instance"
foreach gate $gates {
  lassign $gate name role cluster
  puts $used_out "$name $role $cluster [[dict get $spare_of $name] getName]"
}
close $used_out

write_db $out/patched.odb
write_def $out/patched.def
