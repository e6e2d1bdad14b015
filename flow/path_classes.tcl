# Worst setup paths by class at the slow corner, on a saved stage: register to register, the ring and
# prefix RAM reads, the packer's writes into the ring, the scope stack loop, and every stream and AHB port

source flow/load.tcl
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
source flow/timing.tcl
estimate_parasitics -placement

set path_count $::env(PATH_COUNT)

proc pin_name {pin} {
  return [get_full_name $pin]
}

# Paths of every group come back group by group, so they are sorted by slack here.
proc report_class {name paths} {
  if {![llength $paths]} {
    puts "class: $name no paths"
    return
  }
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [pin_name [get_property $path startpoint]] \
      [pin_name [get_property $path endpoint]]]
  }
  set rows [lrange [lsort -real -index 0 $rows] 0 [expr {$::path_count - 1}]]
  puts [format "class: %s worst %.1f" $name [lindex $rows 0 0]]
  foreach row $rows {
    puts [format "  %8.1f  %s -> %s" {*}$row]
  }
}

# Registers and RAMs
set clk_registers {}
foreach cell [all_registers -clock clk -edge_triggered] {
  if {![string match fakeram* [get_property $cell ref_name]]} {
    lappend clk_registers $cell
  }
}
set ring_rams [get_cells -filter "ref_name =~ fakeram*_256x*" *]
set slot_rams [get_cells -filter "ref_name == fakeram7_64x28" *]

report_class "register to register, clk" [find_timing_paths -path_delay max -from $clk_registers -to $clk_registers \
  -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "ring read" [find_timing_paths -path_delay max -from $ring_rams \
  -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "ring read into the splice" [find_timing_paths -path_delay max -from $ring_rams \
  -to [get_cells u_splice.*] -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "packer into the ring" [find_timing_paths -path_delay max -from [get_cells u_packer.*] \
  -to [get_cells u_ring.*] -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "prefix slot read" [find_timing_paths -path_delay max -from $slot_rams \
  -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "into the RAMs" [find_timing_paths -path_delay max -to [concat $ring_rams $slot_rams] \
  -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "scope stack" [find_timing_paths -path_delay max -from [get_cells u_scope_stack.*] \
  -to [get_cells u_scope_stack.*] -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]

# Paths that grow with the lane count
report_class "descriptor reads" [find_timing_paths -path_delay max -from [get_cells u_desc_table.*] \
  -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "scope stack lane sums" [find_timing_paths -path_delay max -from [get_cells g_lane*] \
  -to [get_cells u_scope_stack.*] -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "scope stack change position" [find_timing_paths -path_delay max -from [get_cells u_scope_stack.cursor_*] \
  -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
report_class "packer third merge level" [find_timing_paths -path_delay max -from [get_cells u_packer.p3_*] \
  -to [get_cells u_packer.p4_*] -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]

# Ports, each alone
# The two stream handshake outputs pass the reset gate after their flop, so they are listed by name.
foreach port {m_axis_tvalid s_axis_tready} {
  report_class "output $port" [find_timing_paths -path_delay max -to [get_ports $port] -group_path_count 1]
}
foreach {name pattern} {"stream inputs" {s_axis_* m_axis_tready} "AHB inputs" ahb_*} {
  set rows {}
  foreach port [get_ports -filter "direction == input" $pattern] {
    set paths [find_timing_paths -path_delay max -from $port -group_path_count 1]
    if {[llength $paths]} {
      lappend rows [list [get_property [lindex $paths 0] slack] [get_full_name $port]]
    }
  }
  set rows [lsort -real -index 0 $rows]
  puts [format "class: %s worst %.1f" $name [lindex $rows 0 0]]
  foreach row [lrange $rows 0 [expr {$path_count - 1}]] {
    puts [format "  %8.1f  %s" {*}$row]
  }
}
foreach {name pattern} {"stream outputs" {m_axis_* s_axis_tready} "AHB outputs" ahb_*} {
  report_class $name [find_timing_paths -path_delay max -to [get_ports -filter "direction == output" $pattern] \
    -group_path_count $path_count -endpoint_path_count 1 -unique_paths_to_endpoint]
}
