read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build_dir/8_route_drc.rpt -verbose 1
check_antennas -report_file $build_dir/8_route_antenna.rpt

extract_as_signoff
read_signoff_extraction func
report_stage_timing route
