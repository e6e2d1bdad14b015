# Scan chains stitched again in clock tree order, once the tree is built and timed
#
# The chains from placement run by location, so neighbours in a chain often hang from different leaf
# buffers. Hold on such a link then pays the derates on every clock buffer that the two flops do not
# share, which took one or more hold buffers on most links of release 1.0. Here each chain walks the
# tree depth first: the flops of one leaf net stay together, and a chain moves on to the next leaf
# under the same parent. Among the branches of a net the one with the latest clock goes first, so a
# link between leaves is captured no later than it is launched. Shift at 100 MHz has the setup time
# that these links spend.

source flow/scan_procs.tcl

set block [ord::get_db_block]

# Chains of the placement stage: port, clock and flops, from scan_in on
set chain_file [open $::env(PLACE_CHAIN_FILE)]
set old_chains {}
while {[gets $chain_file line] >= 0} {
  if {[string match "#*" $line]} continue
  set words [split $line " "]
  if {[lindex $words 0] eq "chain"} {
    lappend old_chains [list [lindex $words 1] [lindex $words 2] {}]
  } elseif {[lindex $words 0] eq "flop"} {
    set inst [$block findInst [join [lrange $words 3 end] " "]]
    if {$inst eq "NULL"} {
      error "scan: flop [lrange $words 3 end] of the placement's chains is not in the design"
    }
    lset old_chains end 2 end+1 $inst
  } else {
    error "scan: unparsed line '$line' in $::env(PLACE_CHAIN_FILE)"
  }
}
close $chain_file

# Clock arrivals at the fast corner, where hold binds
set arrival [dict create]
foreach clock {clk hclk} {
  dict for {pin time} [dict get [::clock_arrival::sinks $clock] fast] {
    dict set arrival [get_full_name $pin] $time
  }
}
proc flop_arrival {inst} {
  set name "[string map {\\ {}} [$inst getName]]/CLK"
  if {![dict exists $::arrival $name]} {
    error "scan: no clock arrival at $name"
  }
  return [dict get $::arrival $name]
}

# Synchronizer pairs
# A first stage is followed by its own second stage, as in the placement's chains.
set followed_by [dict create]
foreach chain $old_chains {
  set flops [lindex $chain 2]
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set inst [lindex $flops $index]
    if {[string match "*sync*stage1*" [$inst getName]]} {
      dict set followed_by [$inst getName] [lindex $flops $index+1]
    }
  }
}
set second_stages [lmap inst [dict values $followed_by] {$inst getName}]

# Depth-first walk of the tree
# Each branch is a group of flops on one net or a subtree behind a clock cell. Branches go latest
# first by their mean arrival, and the flops of one net go by nearest neighbour from where the chain
# stands, starting from the flop nearest the last one placed in the chain.
proc scan_flops_on {net} {
  set flops {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    # Spare flops hang on the tree but belong to no chain
    if {[string match "spare_*" [$inst getName]]} continue
    if {[string match "SDFH*" $master] && $pin eq "CLK"} {
      lappend flops $inst
    } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend cells [$out getNet]
        }
      }
    }
  }
  return [list $flops $cells]
}

proc subtree_flops {net} {
  lassign [scan_flops_on $net] flops cells
  foreach child $cells {
    lappend flops {*}[subtree_flops $child]
  }
  return $flops
}

proc mean_arrival {flops} {
  set total 0.0
  foreach inst $flops {
    set total [expr {$total + [flop_arrival $inst]}]
  }
  return [expr {$total / [llength $flops]}]
}

proc walk_tree {net position} {
  lassign [scan_flops_on $net] flops cells
  set branches {}
  if {[llength $flops]} {
    lappend branches [list [mean_arrival $flops] flops $flops]
  }
  foreach child $cells {
    set below [subtree_flops $child]
    if {[llength $below]} {
      lappend branches [list [mean_arrival $below] net $child]
    }
  }
  set order {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    lassign $branch time kind item
    if {$kind eq "net"} {
      set part [walk_tree $item $position]
    } else {
      set part {}
      set left $item
      while {[llength $left]} {
        set best 0
        set best_distance ""
        for {set index 0} {$index < [llength $left]} {incr index} {
          lassign [center [lindex $left $index]] x y
          set distance [expr {abs($x - [lindex $position 0]) + abs($y - [lindex $position 1])}]
          if {$best_distance eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        lappend part [lindex $left $best]
        set position [center [lindex $left $best]]
        set left [lreplace $left $best $best]
      }
    }
    if {[llength $part]} {
      set position [center [lindex $part end]]
      lappend order {*}$part
    }
  }
  return $order
}

# Chain ports and their positions on the south edge
proc port_center {block name} {
  set box [[$block findBTerm $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port ends of the placement's chains
# scan_in reaches its first flop through the port buffer, and the last flop reaches scan_out through
# the output buffer, so the new ends join the same nets and pins.
set port_in_net [dict create]
set port_out_pin [dict create]
foreach chain $old_chains {
  lassign $chain port clock flops
  dict set port_in_net $port [[[lindex $flops 0] findITerm SI] getNet]
  set net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set pin [$block findBTerm "scan_out\[$port\]"]
  set last_net [[[lindex $flops end] findITerm QN] getNet]
  for {set depth 0} {$net ne $last_net} {incr depth} {
    set driver ""
    set sinks [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr sinks
      }
    }
    if {$depth > 8 || $driver eq ""} {
      error "scan: scan_out\[$port\] is not reached from [[lindex $flops end] getName] through buffers"
    }
    # Repair may have put the way to scan_out behind inverters or buffers that also feed functional
    # loads. The chain then leaves at the last buffer whose output feeds nothing but the way to
    # scan_out, and the new last flop drives that buffer, so no functional load moves.
    if {![string match "BUF*" [[$driver getMaster] getName]] || $sinks != 1} {
      if {$depth == 0} {
        error "scan: scan_out\[$port\] has no buffer of its own"
      }
      break
    }
    set pin [$driver findITerm A]
    set net [$pin getNet]
  }
  dict set port_out_pin $port $pin
}

# Order and cut
# Each clock's walk is cut into as many chains as it has ports, of equal length within one flop; a
# cut never falls between a synchronizer's stages.
set chains {}
foreach clock {clk hclk} {
  set root [[$block findBTerm $clock] getNet]
  set first_port [lindex [lsort -integer [lmap chain $old_chains {
    expr {[lindex $chain 1] eq $clock ? [lindex $chain 0] : 1000}
  }]] 0]
  set walk [walk_tree $root [port_center $block "scan_in\[$first_port\]"]]

  set order {}
  foreach inst $walk {
    if {[$inst getName] in $::second_stages} continue
    lappend order $inst
    if {[dict exists $followed_by [$inst getName]]} {
      lappend order [dict get $followed_by [$inst getName]]
    }
  }
  set expected 0
  set ports {}
  foreach chain $old_chains {
    if {[lindex $chain 1] eq $clock} {
      incr expected [llength [lindex $chain 2]]
      lappend ports [lindex $chain 0]
    }
  }
  if {[llength $order] != $expected} {
    error "scan: the $clock tree reaches [llength $order] scan flops, the chains hold $expected"
  }

  set count [llength $ports]
  set segments {}
  set start 0
  for {set index 1} {$index <= $count} {incr index} {
    set end [expr {round(double($index) * [llength $order] / $count)}]
    if {$end < [llength $order] && [string match "*sync*stage1*" [[lindex $order $end-1] getName]]} {
      incr end
    }
    lappend segments [lrange $order $start $end-1]
    set start $end
  }

  # Segments go to the ports from west to east by their mean x.
  set ranked {}
  foreach segment $segments {
    set xs [lmap inst $segment {lindex [center $inst] 0}]
    lappend ranked [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $segment]
  }
  set ranked [lsort -real -index 0 $ranked]
  set port_xs [lsort -real -index 1 [lmap port $ports {list $port [lindex [port_center $block "scan_in\[$port\]"] 0]}]]
  foreach entry $ranked port_entry $port_xs {
    lappend chains [list [lindex $port_entry 0] $clock [lindex $entry 1]]
  }
}
set chains [lsort -integer -index 0 $chains]

# Stitching
# Every SI is taken off its net first. Nets left with no load lose their buffers, except the port
# buffers' nets, which the new first flops join.
set old_nets [dict create]
foreach chain $old_chains {
  foreach inst [lindex $chain 2] {
    set si [$inst findITerm SI]
    dict set old_nets [[$si getNet] getName] [$si getNet]
    $si disconnect
  }
}

set description [open $::env(CHAIN_FILE) w]
puts $description "# chain PORT CLOCK LENGTH SCAN_OUT_PARITY, then flop POSITION PARITY NAME from scan_in on"
set wire 0
set leaf_changes 0
foreach chain $chains {
  lassign $chain port clock flops
  set length [llength $flops]
  puts $description "chain $port $clock $length [expr {$length % 2}]"
  set previous_net [dict get $port_in_net $port]
  set previous [port_center $block "scan_in\[$port\]"]
  set previous_leaf ""
  set position 0
  foreach inst $flops {
    [$inst findITerm SI] connect $previous_net
    puts $description "flop $position [expr {$position % 2}] [$inst getName]"
    set here [center $inst]
    incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    set previous $here
    set previous_net [output_net $block $inst]
    incr position
  }
  set last [lindex $flops end]
  if {[string match "*sync*stage1*" [$last getName]]} {
    error "scan: chain $port ends on synchronizer first stage [$last getName]"
  }
  set pin [dict get $port_out_pin $port]
  set old_net [$pin getNet]
  $pin disconnect
  $pin connect $previous_net
  dict set old_nets [$old_net getName] $old_net
  set out [port_center $block "scan_out\[$port\]"]
  incr wire [expr {abs([lindex $out 0] - [lindex $previous 0]) + abs([lindex $out 1] - [lindex $previous 1])}]
  puts "scan: chain $port on $clock, $length flops"
}
close $description

set kept_nets [lmap net [dict values $port_in_net] {$net getName}]
set removed 0
foreach name [dict keys $old_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL" || $name in $kept_nets || [llength [$net getBTerms]]} continue
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {!$loaded} {
    remove_unloaded $block $net
    incr removed
  }
}
puts [format "scan: %d chains stitched in tree order, %d changes of leaf net, %.0f um of chain wire by distance, %d unloaded nets removed" \
  [llength $chains] $leaf_changes [expr {$wire / double([$block getDefUnits])}] $removed]
