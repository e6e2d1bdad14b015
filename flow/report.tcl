# Shared by the clock tree and routing stages: the clock trunk nets, and timing and clock summaries in ps

proc report_corners {} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {side name} {max setup min hold} {
      set worst [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e12}]
      puts [format "timing: %s %s wns %.1f tns %.1f" $corner $name $worst $total]
    }
  }
}

# Clock arrival at the registers of each clock: insertion delay, spread and mean, and the spread of the
# stream port registers around that mean, which the port budgets count from.
proc report_clock_arrivals {} {
  set port_registers {}
  foreach pin [get_fanout -from [get_ports {s_axis_* m_axis_tready}] -endpoints_only -only_cells] {
    lappend port_registers [get_full_name $pin]
  }
  foreach pin [get_fanin -to [get_ports {s_axis_tready m_axis_*}] -startpoints_only -only_cells] {
    lappend port_registers [get_full_name $pin]
  }
  foreach clock {clk hclk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set line [format "clock: %s %s registers %d insertion %.1f to %.1f mean %.1f" \
        $clock $corner [llength $times] $low $high $mean]
      if {$clock eq "clk"} {
        set offset 0.0
        dict for {pin time} $pins {
          if {[get_full_name [$pin instance]] in $port_registers} {
            set offset [expr {max($offset, abs($time - $mean))}]
          }
        }
        append line [format " stream registers within %.1f of the mean" $offset]
      }
      puts $line
    }
  }
}

# Nets that drive a clock buffer, inverter or gate, found from the clock ports through such cells; with
# gated 0 the walk stops at the clock gates, so only the trunk ahead of them is returned
proc clock_trunk_nets {{gated 1}} {
  set block [ord::get_db_block]
  set trunks {}
  foreach port {clk hclk} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      set feeds_cells 0
      foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|ICG|HB)} $master]} continue
        set feeds_cells 1
        if {!$gated && [string match "ICG*" $master]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      }
      if {$feeds_cells} {
        lappend trunks $net
      }
    }
  }
  return $trunks
}

# Clock arrival at each RAM clock pin against the mean of the registers, midway between early and late
proc report_ram_clocks {} {
  set means {}
  dict for {corner pins} [::clock_arrival::sinks clk] {
    dict set means $corner [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set line "clock: RAM $name"
    dict for {corner mean} $means {
      with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $name/clk]]
      if {[scan [string range $text [string first "(clk ^) r " $text]+10 end] %f:%f early late] == 2} {
        append line [format " %s %+.1f" $corner [expr {($early + $late) / 2 - $mean}]]
      }
    }
    puts $line
  }
}
