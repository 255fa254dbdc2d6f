# steps of the layout that use the place-and-route tool's own commands and options

proc extract_routed {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}

proc extract_to_spef {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
}

# Repair on extracted wires, rerouting what a round touched. The tool extracts
# one set of rules for every corner, so setup is repaired on the slow corner's
# and hold on the fast corner's.
proc repair_routed {setup_margin hold_margin slow_rules fast_rules limit_margin} {
  repair_routed_timing -setup_margin $setup_margin -skip_hold \
    -extract_args [list -ext_model_file $slow_rules] \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin]
  repair_routed_timing -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $fast_rules] -hold_args {-max_buffer_percent 2}
}

# inputs of a gate that carry one signal are timed one by one
proc time_inputs_singly {} {
  set_joint_inputs 0
}

proc check_routed_drc {report} {
  detailed_route -check_only -output_drc $report
}

# setup repair that changes only cells of failing paths, never makes one smaller
# and moves none
proc repair_failing_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells -skip_size_down -skip_buffer_removal -skip_cell_moves
}

# Buffers nets of ports under case analysis as well, which repair_design leaves
# alone otherwise (scan_en, scan_mode).
proc repair_limits {args} {
  repair_design -case_ports {*}$args
}

# Buffers only: with inverters allowed, one tree behind a channel's clock gate
# came out with an odd number of them on the branch to the program memory and
# an even number on the branch to IR, which clocked the memory on the falling
# edge (read path -2.43 ns).
proc build_clock_trees {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr none -no_inverters
}

proc rise_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Every port keeps a buffer of its own through later repairs, which sign-off
# asks for at each port that switches.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}
