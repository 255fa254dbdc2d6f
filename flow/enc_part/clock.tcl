source $flow_dir/lib/scan.tcl
source $flow_dir/lib/clock.tcl
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock gates beside their registers
place_clock_gates
detailed_placement

# trees for clk and ring_clk
# Liberty's fanout limit of 8 binds the clock nets too, so leaves take at most 8 sinks.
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

# SRAM clocks no later than their capture registers
check_sram_clocks $macro_masters $cts_cluster_size
report_clock_skew
report_scan_leaves $build_dir/scan_chains.tsv
report_stage_timing clock
