# usage: gatesyn tools/synth.tcl TOP OUTPUT_DIR SDC DONT_USE_LIST THREADS RTL_FILE ...
lassign $argv top output_dir sdc dont_use_list threads
set sources [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $threads

# libraries, macros last since the first sets the units
set handle [open $dont_use_list]
set dont_use [split [string trim [read $handle]] \n]
close $handle
read_liberty -dont_use $dont_use $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$top ne "enc_top"} {
  foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# registers stay as written, so the sign-off check can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the hardened partition is a black box at the top
if {$top eq "enc_top"} {
  read_rtl -top $top -blackbox enc_part {*}$sources
} else {
  read_rtl -top $top {*}$sources
}
read_sdc -read_dir /opt/signoff $sdc

synthesize
file mkdir $output_dir
report_results > $output_dir/synth_results.txt
report_cell_usage > $output_dir/synth_cells.txt
report_checks -path_count 5 > $output_dir/synth_paths.txt
write_netlist $output_dir/synth.v
