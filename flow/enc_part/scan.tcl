source $flow_dir/lib/scan.tcl
read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# chains, stitched by placement
stitch_scan_chains $scan_chains $scan_column_width $build_dir/scan_chains.tsv
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  insert_buffer -net "scan_in\[$chain\]" -buffer_cell sg13g2_buf_1 \
    -buffer_name scan_in_buffer_$chain -net_name scan_in_buffered_$chain
}

# scan_en tree and the new loads
estimate_parasitics -placement
repair_limits -slew_margin 30 -cap_margin 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing scan
