source $flow_dir/lib/scan.tcl
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# chains, stitched by placement ahead of the first partition's
stitch_scan_chains $scan_chains $scan_column_width $build_dir/scan_chains.tsv stitch_into_partition

# scan_en tree and the new loads
estimate_parasitics -placement
repair_limits -slew_margin 30 -cap_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing scan
