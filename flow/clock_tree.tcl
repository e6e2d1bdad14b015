# Tree
# The RAM clock pins stay on clk. This tree builder takes them as sinks of the register tree rather than
# giving them a tree of their own, and report_ram_clocks shows where each lands against the register
# mean. The builder's own rule on the upper levels is left off, since the trunk rule of the clock tree
# stage replaces it. Settings may name the tree's buffers, the longest distance between them and the
# number of registers on a leaf buffer.
estimate_parasitics -placement
set_cts_config -apply_ndr none
if {[info exists ::env(CTS_BUFFERS)] && $::env(CTS_BUFFERS) ne ""} {
  set_cts_config -buf_list $::env(CTS_BUFFERS)
}
if {[info exists ::env(CTS_BUFFER_DISTANCE)] && $::env(CTS_BUFFER_DISTANCE) ne ""} {
  set_cts_config -distance_between_buffers $::env(CTS_BUFFER_DISTANCE)
}
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
  set_cts_config -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
build_clock_tree
