# Shared by the hand-off scripts

# Copy of an SDC without its set_driving_cell commands; returns the copy's path
proc without_driving_cells {sdc copy} {
  set file [open $sdc]
  set text [regsub -all {\\\n} [read $file] { }]
  close $file
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  set file [open $copy w]
  puts $file [join $kept "\n"]
  close $file
  puts "handoff: $dropped set_driving_cell commands left out of $sdc"
  return $copy
}

# Worst path that the options select as {slack startpoint endpoint}, slack in ps, or none
proc worst_path {side args} {
  set worst none
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "none" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Worst slack in ps of the paths that the options select, or none
proc worst_slack {side args} {
  set worst [worst_path $side {*}$args]
  if {$worst eq "none"} {
    return none
  }
  return [format %.2f [lindex $worst 0]]
}

# Worst slack over the paths of the clocks' own path groups
proc clocked_worst_slack {side args} {
  set worst none
  foreach clock [all_clocks] {
    set slack [worst_slack $side -path_group [get_name $clock] {*}$args]
    if {$slack ne "none" && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Timing figures, a "name value" line each: worst slacks in ps between registers, into and out of the
# RAMs and at the ports, and the value of every input held by case analysis
# The port figures leave out paths that set_max_delay -ignore_clock_latency bounds alone, such as a reset
# pin to an output in shift mode, since they do not see the clock arrival of the port delays.
proc timing_figures {} {
  set rams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend rams [get_cells [$inst getName]]
    }
  }
  set inputs [all_inputs -no_clocks]
  set figures [list \
    registers_setup [worst_slack max -from [all_registers] -to [all_registers]] \
    registers_hold [worst_slack min -from [all_registers] -to [all_registers]] \
    ram_inputs_setup [worst_slack max -to $rams] \
    ram_inputs_hold [worst_slack min -to $rams] \
    ram_outputs_setup [worst_slack max -from $rams] \
    ram_outputs_hold [worst_slack min -from $rams] \
    inputs_setup [clocked_worst_slack max -from $inputs] \
    inputs_hold [clocked_worst_slack min -from $inputs] \
    outputs_setup [clocked_worst_slack max -to [all_outputs]] \
    outputs_hold [clocked_worst_slack min -to [all_outputs]]]
  foreach port $inputs {
    with_output_to_variable text [list report_constant $port]
    if {[regexp {case=(\S+)} $text -> value]} {
      lappend figures "case:[get_full_name $port]" $value
    }
  }
  return $figures
}

proc write_timing_figures {path} {
  set file [open $path w]
  foreach {name value} [timing_figures] {
    puts $file "$name $value"
  }
  close $file
}

# Lines of "name value" as a dict
proc read_figures {path} {
  set figures {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[llength $line] == 2} {
      dict set figures {*}$line
    }
  }
  close $file
  return $figures
}
