read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# capacity held back for the detailed router
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

global_route -congestion_report_file $build_dir/7_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 7_groute_before_repair

# repair on global routes
source $flow_dir/lib/hold.tcl
set parasitics_source -global_routing
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $max_wire_length
repair_setup_both_modes
repair_hold_both_modes
# Only the limits that the hold cells broke: with the wire length again, this
# pass put single-drive repeaters back on paths that setup repair had just
# sized, and a top run ended at -2.97 ns.
repair_design -slew_margin 30 -cap_margin 20
buffer_bare_ports sg13g2_buf_4
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/7_groute_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build_dir/7_groute_antenna.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_hold_cells
report_stage_timing groute
