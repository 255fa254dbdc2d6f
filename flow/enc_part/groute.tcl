source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# capacity
# Metal2 is kept the emptiest because the cells' pins are reached through it, and
# a crowded Metal2 slows the detailed router most.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$top_routing_layer 0.15

global_route -congestion_report_file $build_dir/7_groute_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 7_groute_before_repair

# repair on global routes
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin
source $flow_dir/lib/hold.tcl
set parasitics_source -global_routing
repair_hold_both_modes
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
