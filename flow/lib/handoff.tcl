# Views of a finished level for its integration, one mode a session: the
# constraints as applied in that mode and, in the func session, the routed
# netlist, DEF and parasitics. The abstract and the timing views come from
# abstract.tcl, one corner a session.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set mode $::env(MODE)
set out $::env(HANDOFF_DIR)
file mkdir $out

load_stage final
read_timing slow
read_wire_rc
set ::clock_tree_built 1
read_constraints $mode
write_sdc -no_timestamp $out/$design.$mode.sdc

if {$mode eq "func"} {
  # parasitics of each corner, those of sign-off's extraction that the
  # timing views were written from
  foreach corner {slow typ fast} {
    file copy -force $build_dir/rc/openrcx_$corner.spef $out/$design.$corner.spef
  }
  extract_corners
  write_verilog $out/$design.v
  write_def $out/$design.def
  report_checks -path_delay max -group_path_count 1 -format end > $out/$design.func_slow_setup.rpt
}
