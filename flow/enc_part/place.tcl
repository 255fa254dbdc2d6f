read_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers

# global placement
global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# ports and electrical limits
keep_port_buffers
buffer_ports
repair_limits -slew_margin 30 -cap_margin 20

# tie cells, shared along the macros' pin edges
source $flow_dir/lib/ties.tcl
share_macro_ties $tie_loads $tie_span

# legal placement
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing place
