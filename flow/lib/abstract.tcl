# One corner a session, because a session with several corners loaded writes the
# slow clock-to-output into the fast view.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
set abstract $build_dir/abstract
file mkdir $abstract

load_stage final
read_timing $corner
read_wire_rc

# The views are written without port drivers, since the clock port's driver would
# otherwise be counted into every arc of the model. The clocks are propagated, so
# the views carry the routed tree's insertion delay.
set ::timing_model 1
set ::clock_tree_built 1
read_constraints
extract_corners

write_timing_model -library_name ${design}_$corner $abstract/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract/$design.lef
}

# Sign-off's antenna check counts the gate area behind a pin on every layer,
# whatever layer the view names, so the view names none and the top's router
# then repairs the nets into the partition by the same reading.
if {$corner eq "slow"} {
  set handle [open $abstract/$design.lef]
  set text [read $handle]
  close $handle
  regsub -all {(ANTENNAGATEAREA [0-9.]+) LAYER \S+ ;} $text {\1 ;} text
  set handle [open $abstract/$design.lef w]
  puts -nonewline $handle $text
  close $handle
}
