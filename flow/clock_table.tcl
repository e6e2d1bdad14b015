# Clock arrival at the registers of each clock at one corner, from the hand-off netlist, SPEF and
# stand-alone constraints: earliest with the early derate, latest with the late derate, and the mean
# of each register's arrival midway between the two. RAMs and clock gates are left out.

foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design gaeta_ser
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set file [open $::env(OUT) w]
foreach clock {clk hclk} {
  set early 1e9
  set late -1e9
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} {
        set gate 1
      }
    }
    if {$gate} continue
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {$min eq "" || $max eq ""} {
      error "clock_table: no arrival at [get_full_name $pin]"
    }
    set early [expr {min($early, $min)}]
    set late [expr {max($late, $max)}]
    set total [expr {$total + ($min + $max) / 2.0}]
    incr count
  }
  puts $file [format "clock %s %s registers %d earliest %.1f latest %.1f mean %.2f ps" \
    $clock $::env(CORNER) $count $early $late [expr {$total / $count}]]
}
close $file
