read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
source $flow_dir/lib/hold.tcl
source $flow_dir/lib/eco.tcl

detailed_route -output_drc $build_dir/change_2_route_drc.rpt -verbose 1

# routed repair of the new logic in both modes, the released design held
set held [hold_released change_]
set existing [instance_names]
foreach mode {func shift} {
  read_constraints $mode
  extract_corners
  repair_change $routed_setup_margin $hold_margin [corner_rules slow] [corner_rules fast] $routed_limit_margin
}
prefix_new_cells $existing change_
release_held $held
read_constraints func
extract_corners

check_antennas -report_file $build_dir/change_2_antenna.rpt
check_routed_drc $build_dir/change_2_route_drc.rpt
report_modes change_2_route
report_stage_timing change_2_route
