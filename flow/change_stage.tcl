set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/lib/flow.tcl
source $flow_dir/$::env(BLOCK)/setup.tcl
source $flow_dir/lib/change.tcl
set_thread_count $::env(THREADS)
set step $::env(STEP)

read_db $::env(START)
read_timing {slow fast}
set ::clock_tree_built 1
read_constraints
set_dont_use [read_cell_list]

source $flow_dir/$::env(BLOCK)/[expr {$step eq "final" ? "final" : "change_$step"}].tcl
save_stage $::env(STAGE)
