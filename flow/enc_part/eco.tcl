read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/lib/hold.tcl
source $flow_dir/lib/eco.tcl

routed_repair
detailed_route -output_drc $build_dir/9_eco_drc.rpt -verbose 1
check_antennas -report_file $build_dir/9_eco_antenna.rpt

report_modes eco
report_hold_cells
report_stage_timing eco
