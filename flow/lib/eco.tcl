# Setup and hold are repaired on extracted wires in both modes, with the same
# SRAM margin and held mux nets as before routing; a round reroutes only what it
# touched.
proc routed_repair {} {
  global hold_margin sram_hold_margin routed_setup_margin routed_limit_margin
  set held [hold_address_mux]
  foreach mode {func shift} {
    read_constraints $mode
    extract_corners
    if {[llength [sram_clock_pins]] > 0} {
      set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] [sram_clock_pins]
    }
    repair_routed $routed_setup_margin $hold_margin [corner_rules slow] [corner_rules fast] $routed_limit_margin
  }
  release_address_mux $held
  read_constraints func
  if {[llength [sram_clock_pins]] > 0} {
    unset_clock_uncertainty -hold [sram_clock_pins]
  }
  extract_corners
}

# worst slack of each mode, on a fresh extraction of sign-off's
proc report_modes {stage} {
  extract_as_signoff
  foreach mode {shift func} {
    read_signoff_extraction $mode
    puts [format "timing %s: setup %.3f, hold %.3f" $mode [worst_slack -max] [worst_slack -min]]
    report_checks -path_delay min -group_path_count 5 -format end > [stage_path $stage]_hold_$mode.rpt
  }
}
