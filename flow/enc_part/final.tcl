read_wire_rc
source $flow_dir/lib/hold.tcl
source $flow_dir/lib/eco.tcl

# fill cells only: the kit's decap cells break Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose
check_routed_drc $build_dir/final_drc.rpt
check_antennas -report_file $build_dir/final_antenna.rpt

report_modes final
report_hold_cells
report_stage_timing final
