# Scan chains stitched by location on the global placement

source flow/load.tcl
source flow/scan_procs.tcl

set block [ord::get_db_block]

# Clock domains
set domain_flops [dict create clk {} hclk {}]
set clock_of_net [dict create]
set clock_of_flop [dict create]
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $clock_of_net $net_name]} {
    dict set clock_of_net $net_name [clock_port $clock_net]
  }
  set clock [dict get $clock_of_net $net_name]
  if {![dict exists $domain_flops $clock]} {
    error "scan: flop [$inst getName] is clocked from '$clock', not from clk or hclk"
  }
  dict lappend domain_flops $clock $inst
  dict set clock_of_flop [$inst getName] $clock
}

# Synchronizer pairs
# A synchronizer's first stage is followed in its chain by its own second stage, so the first stage
# never ends a chain and its output still reaches only the second stage.
set first_stages [dict create]
set second_stages [dict create]
foreach clock {clk hclk} {
  foreach inst [dict get $domain_flops $clock] {
    set name [$inst getName]
    if {[string match "*sync*stage1*" $name]} {
      regsub {\$.*} [regsub {stage1} $name {stage2}] {} key
      dict set first_stages $key $inst
    } elseif {[string match "*sync*stage2*" $name]} {
      regsub {\$.*} $name {} key
      dict set second_stages $key $inst
    }
  }
}
set partner [dict create]
dict for {key inst} $first_stages {
  if {![dict exists $second_stages $key]} {
    error "scan: synchronizer first stage [$inst getName] has no second stage"
  }
  set second [dict get $second_stages $key]
  if {[dict get $clock_of_flop [$inst getName]] ne [dict get $clock_of_flop [$second getName]]} {
    error "scan: synchronizer stages [$inst getName] and [$second getName] are on different clocks"
  }
  dict set partner [$inst getName] $second
  puts "scan: [$inst getName] is followed by [$second getName]"
}

# Chain ports by domain
set chain_ports [dict create clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} hclk {14 15}]

# Bands and serpentine order
# Each domain is cut into vertical bands of balanced flop counts, one chain a band, matched to the
# ports from west to east. Within a band the chain runs up and down an even number of strips, so it
# starts and ends at the south edge, where the scan pins are.
set chains {}
foreach clock {clk hclk} {
  set units {}
  foreach inst [dict get $domain_flops $clock] {
    if {[string match "*sync*stage2*" [$inst getName]] && [lsearch -exact [dict values $partner] $inst] >= 0} {
      continue
    }
    set members [list $inst]
    if {[dict exists $partner [$inst getName]]} {
      lappend members [dict get $partner [$inst getName]]
    }
    lassign [center $inst] x y
    lappend units [list $x $y $members]
  }
  set units [lsort -integer -index 0 $units]

  set ports [dict get $chain_ports $clock]
  set count [llength $ports]
  set total 0
  foreach unit $units {
    incr total [llength [lindex $unit 2]]
  }
  set base [expr {$total / $count}]
  set extra [expr {$total % $count}]

  set port_order {}
  foreach port $ports {
    set in_box [[$block findBTerm "scan_in\[$port\]"] getBBox]
    set out_box [[$block findBTerm "scan_out\[$port\]"] getBBox]
    lappend port_order [list $port [expr {([$in_box xMin] + [$out_box xMin]) / 2}] [$in_box xMin]]
  }
  set port_order [lsort -integer -index 1 $port_order]

  set index 0
  for {set band 0} {$band < $count} {incr band} {
    set target [expr {$base + ($band < $extra ? 1 : 0)}]
    set band_units {}
    set filled 0
    while {$filled < $target} {
      if {$index >= [llength $units]} {
        error "scan: $clock flops ran out while filling band $band"
      }
      # A pair that would overflow the band swaps places with the next single flop.
      if {[llength [lindex $units $index 2]] > $target - $filled} {
        set swap [expr {$index + 1}]
        while {$swap < [llength $units] && [llength [lindex $units $swap 2]] != 1} {
          incr swap
        }
        if {$swap >= [llength $units]} {
          error "scan: no single flop left to balance band $band of $clock"
        }
        set held [lindex $units $index]
        lset units $index [lindex $units $swap]
        lset units $swap $held
      }
      set unit [lindex $units $index]
      lappend band_units $unit
      incr filled [llength [lindex $unit 2]]
      incr index
    }

    lassign [lindex $port_order $band] port middle in_x
    set xs [lmap unit $band_units { lindex $unit 0 }]
    set ys [lmap unit $band_units { lindex $unit 1 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    set width [expr {max($x1 - $x0, 1)}]
    set height [expr {max($y1 - $y0, 1)}]

    # Strip count that balances the vertical step along a strip against the sideways step within it
    set strips [expr {2 * max(1, round(sqrt([llength $band_units] * double($width) / (3.0 * $height)) / 2.0))}]
    set strip_width [expr {double($width) / $strips}]
    set west_first [expr {$in_x <= ($x0 + $x1) / 2}]
    set keyed {}
    foreach unit $band_units {
      lassign $unit x y
      set strip [expr {min($strips - 1, int(($x - $x0) / $strip_width))}]
      if {!$west_first} {
        set strip [expr {$strips - 1 - $strip}]
      }
      set along [expr {$strip % 2 == 0 ? $y : -$y}]
      lappend keyed [list $strip $along $unit]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]

    set flops {}
    foreach entry $keyed {
      lappend flops {*}[lindex $entry 2 2]
    }
    lappend chains [list $port $clock $flops]
    puts "scan: chain $port on $clock, [llength $flops] flops in $strips strips"
  }
  if {$index != [llength $units]} {
    error "scan: [expr {[llength $units] - $index}] $clock flops left out of the chains"
  }
}
set chains [lsort -integer -index 0 $chains]

# Stitching
set description [open $::env(CHAIN_FILE) w]
puts $description "# chain PORT CLOCK LENGTH SCAN_OUT_PARITY, then flop POSITION PARITY NAME from scan_in on"
set wire 0
foreach chain $chains {
  lassign $chain port clock flops
  set length [llength $flops]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$port\]"]
    $scan_in connect $in_net
  }
  puts $description "chain $port $clock $length [expr {$length % 2}]"

  set previous_net $in_net
  set previous [list [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]]
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    puts $description "flop $position [expr {$position % 2}] [$inst getName]"
    set here [center $inst]
    incr wire [expr {abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
    set previous_net [output_net $block $inst]
    incr position
  }

  set last [lindex $flops end]
  if {[string match "*sync*stage1*" [$last getName]]} {
    error "scan: chain $port ends on synchronizer first stage [$last getName]"
  }
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous_net
  if {$old_net ne "NULL"} {
    remove_unloaded $block $old_net
  }
  set out_box [$scan_out getBBox]
  incr wire [expr {abs([$out_box xMin] - [lindex $previous 0]) + abs([$out_box yMin] - [lindex $previous 1])}]
}
close $description
puts [format "scan: %d chains, %.0f um of chain wire by distance" [llength $chains] [expr {$wire / double([$block getDefUnits])}]]

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
