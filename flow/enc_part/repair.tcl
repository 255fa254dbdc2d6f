read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# setup and limits behind the tree
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# hold at both corners, in both modes
# The SRAMs' inputs get a larger margin than the rest, because their hold window
# is wide and moves with the macro's own clock tree.
source $flow_dir/lib/hold.tcl
set parasitics_source -placement
repair_hold_both_modes
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_hold_cells
report_stage_timing repair
