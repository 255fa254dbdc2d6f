read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers share} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $share
}

remove_fillers
global_route -start_incremental

# new cones in, old cones out
lassign [apply_change [read_change $::env(CHANGE)] sg13g2_buf_1] added data_nets
set lost_pins [sweep_dead_logic $data_nets {^sg13g2_(s?dfrbp|dllrq|slgcp|lgcp)}]

# placement beside the channel's logic, no released cell moved
seed_positions $added $::change_presets
place_only $added $place_density
global_connect

# only the changed nets are routed again
unroute_nets [concat [nets_of $added] $lost_pins]
global_route -end_incremental -congestion_report_file $build_dir/change_1_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing change_1_before_repair

# repair of the new logic on global routes, the released design held
set held [hold_released change_]
set existing [instance_names]
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
set repaired [prefix_new_cells $existing change_]
place_only $repaired
release_held $held
unroute_nets [nets_of $repaired]
global_route -end_incremental -congestion_report_file $build_dir/change_1_congestion.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_stage_timing change_1_netlist
