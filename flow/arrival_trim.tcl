# Root trim of the clk tree: the mean arrival at the registers held to a target at both corners
# Each candidate at the root (the root buffer in another size, or one or two more buffers of one size
# ahead of it) is tried in turn on placement estimates, and the one whose worse corner lies nearest
# its target is kept. The trim mostly adds delay, so the choice of tree before it aims a little early.

set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm clk] getNet]
set targets [dict create slow $::env(ARRIVAL_TARGET_SLOW) fast $::env(ARRIVAL_TARGET_FAST)]

set root_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend root_pins $iterm
  }
}
if {[llength $root_pins] != 1 || ![string match "BUF*" [[[[lindex $root_pins 0] getInst] getMaster] getName]]} {
  error "arrival_trim: the clk port drives [llength $root_pins] pins, not one root buffer"
}
set root [[lindex $root_pins 0] getInst]
set root_input [lindex $root_pins 0]
set root_net [[$root findITerm Y] getNet]
set root_master [$root getMaster]

proc trim_measure {} {
  estimate_parasitics -placement
  set found [::clock_arrival::sinks clk]
  set means {}
  foreach corner {slow fast} {
    dict set means $corner [::clock_arrival::mean [dict get $found $corner]]
  }
  return $means
}

set results {}
proc trim_try {label} {
  set means [trim_measure]
  set cost 0.0
  foreach corner {slow fast} {
    set cost [expr {max($cost, abs([dict get $means $corner] - [dict get $::targets $corner]))}]
  }
  lappend ::results [list $cost $label [dict get $means slow] [dict get $means fast]]
  puts [format "arrival_trim: %-28s slow %.1f fast %.1f, off by up to %.1f" $label \
    [dict get $means slow] [dict get $means fast] $cost]
}

# Buffers ahead of the root are inserted at the port and taken out again.
proc add_ahead {cells} {
  set added {}
  foreach cell $cells {
    insert_buffer -net [$::port_net getName] -buffer_cell $cell -buffer_name arrival_trim -net_name arrival_trim_net
    set inst ""
    foreach iterm [$::port_net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
      }
    }
    lappend added $inst
  }
  return $added
}

proc remove_ahead {added} {
  $::root_input disconnect
  $::root_input connect $::port_net
  foreach inst $added {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# The root's sizes and the buffers ahead of it come from the tree's buffer list, or from a list of the
# trim's own where the tree builder chooses its buffers (revision A)
if {[info exists ::env(ARRIVAL_TRIM_BUFFERS)] && $::env(ARRIVAL_TRIM_BUFFERS) ne ""} {
  set trim_buffers $::env(ARRIVAL_TRIM_BUFFERS)
} else {
  set trim_buffers $::env(CTS_BUFFERS)
}

trim_try "as built ([$root_master getName])"
foreach cell $trim_buffers {
  $root swapMaster [$db findMaster $cell]
  trim_try "root $cell"
}
$root swapMaster $root_master

foreach count {1 2} {
  foreach cell $trim_buffers {
    set added [add_ahead [lrepeat $count $cell]]
    trim_try "$count $cell ahead of the root"
    remove_ahead $added
  }
}

# Faster top levels
# Where every candidate above leaves the tree late, a setting (ARRIVAL_TRIM_LEVELS) lets the buffers of
# the top levels take their SLVT twins, the root's level first, one level more in each candidate. The
# top levels hold few buffers, so the SLVT share hardly moves.
proc tree_levels {count} {
  set levels [list [list $::root]]
  while {[llength $levels] < $count} {
    set next {}
    foreach inst [lindex $levels end] {
      foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match "BUF*" [[$load getMaster] getName]]} {
          lappend next $load
        }
      }
    }
    if {![llength $next]} break
    lappend levels $next
  }
  return $levels
}

proc swap_levels {levels from to} {
  foreach level $levels {
    foreach inst $level {
      set name [[$inst getMaster] getName]
      if {[string match "*$from" $name]} {
        $inst swapMaster [$::db findMaster "[string range $name 0 end-[string length $from]]$to"]
      }
    }
  }
}

set trim_levels 0
if {[info exists ::env(ARRIVAL_TRIM_LEVELS)] && $::env(ARRIVAL_TRIM_LEVELS) ne ""} {
  set trim_levels $::env(ARRIVAL_TRIM_LEVELS)
}
set levels [tree_levels $trim_levels]
for {set count 1} {$count <= [llength $levels]} {incr count} {
  set top [lrange $levels 0 [expr {$count - 1}]]
  swap_levels $top _ASAP7_75t_L _ASAP7_75t_SL
  trim_try "top $count levels in SLVT ([llength [concat {*}$top]] buffers)"
  swap_levels $top _ASAP7_75t_SL _ASAP7_75t_L
}

# The best candidate is applied again.
set best [lindex [lsort -real -index 0 $results] 0]
lassign $best cost label
if {[string match "root *" $label]} {
  $root swapMaster [$db findMaster [lindex $label 1]]
} elseif {[string match "* ahead of the root" $label]} {
  add_ahead [lrepeat [lindex $label 0] [lindex $label 1]]
} elseif {[string match "top * levels in SLVT*" $label]} {
  swap_levels [lrange $levels 0 [expr {[lindex $label 1] - 1}]] _ASAP7_75t_L _ASAP7_75t_SL
}
set means [trim_measure]
puts [format "arrival_trim: kept %s, clk mean %.1f ps slow and %.1f ps fast against %.1f and %.1f" $label \
  [dict get $means slow] [dict get $means fast] [dict get $targets slow] [dict get $targets fast]]
