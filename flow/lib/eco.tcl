# Setup and hold are repaired on extracted wires in both modes, with the same
# SRAM margin and held mux nets as before routing; a round reroutes only what it
# touched.
proc routed_repair {} {
  global hold_margin sram_hold_margin imem_master setup_margin
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set held {}
  if {[info exists imem_master]} {
    set held [address_mux_nets $imem_master A_ADDR* 2]
  }
  foreach net $held {
    $net setDoNotTouch 1
  }
  foreach mode {func shift} {
    read_constraints $mode
    if {[llength [sram_clock_pins]] > 0} {
      set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] [sram_clock_pins]
    }
    extract_parasitics -for_timing -ext_model_file $rules
    repair_routed_timing -setup_margin 0.0 -hold_margin $hold_margin \
      -extract_args [list -ext_model_file $rules] -hold_args {-max_buffer_percent 2}
  }
  foreach net $held {
    $net setDoNotTouch 0
  }
  read_constraints func
  if {[llength [sram_clock_pins]] > 0} {
    unset_clock_uncertainty -hold [sram_clock_pins]
  }
  extract_parasitics -for_timing -ext_model_file $rules
}

# worst slack of each mode, from a fresh extraction
proc report_modes {stage} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  foreach mode {shift func} {
    read_constraints $mode
    extract_parasitics -for_timing -ext_model_file $rules
    puts [format "timing %s: setup %.3f, hold %.3f" $mode [worst_slack -max] [worst_slack -min]]
    report_checks -path_delay min -group_path_count 5 -format end > [stage_path $stage]_hold_$mode.rpt
  }
}
