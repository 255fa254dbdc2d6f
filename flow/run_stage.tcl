set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
set stage $::env(STAGE)
set_thread_count $::env(THREADS)

if {$stage in {floorplan outline}} {
  read_layouts
  read_timing [stage_corners $stage]
  read_verilog $build_dir/synth.v
  link_design $design
} else {
  load_stage [previous_stage $stage]
  read_timing [stage_corners $stage]
}
set ::clock_tree_built [tree_built $stage]
read_constraints
set_dont_use [read_cell_list]

# Sign-off's timer takes no speed-up for gate inputs that switch together. At
# run outline-16b the router's default read hold on such paths up to 46 ps
# worse than sign-off in the partition and 53 ps at the top.
time_inputs_singly

source $flow_dir/$::env(BLOCK)/$stage.tcl
save_stage $stage
