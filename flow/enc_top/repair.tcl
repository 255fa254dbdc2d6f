read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup and limits behind the tree
source $flow_dir/lib/hold.tcl
set parasitics_source -placement
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $max_wire_length
repair_setup_both_modes
detailed_placement

# hold at both corners, in both modes
repair_hold_both_modes
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_hold_cells
report_stage_timing repair
