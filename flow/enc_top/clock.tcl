source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# trees for clk and ring_clk
# The partitions' clock pins carry their insertion delay in their timing views,
# so the tree delays the strip's registers to meet them.
buffer_small_clocks {clk ring_clk} sg13g2_buf_4
build_clock_trees $cts_cluster_size $cts_max_skew
report_cts
detailed_placement

# chains again, now that the leaves are known
restitch_scan_chains $build_dir/scan_chains.tsv $scan_column_width
fix_clock_sinks
check_placement -verbose

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_scan_leaves $build_dir/scan_chains.tsv
report_partition_clocks
report_stage_timing clock
