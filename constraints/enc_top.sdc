set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clocks
if {$mode eq "shift"} {
  set clk_period 50.0
  set ring_period 50.0
} else {
  set clk_period 8.0
  set ring_period 25.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -setup 0.75 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {clk ring_clk}]
}

# modes
if {$mode eq "shift"} {
  # scan shift holds both scan controls high, and capture is not a timed mode
  set_case_analysis 1 [get_ports {scan_mode scan_en}]
} else {
  # functional mode holds both scan controls low
  set_case_analysis 0 [get_ports {scan_mode scan_en}]
}

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_max_fanout 8 [current_design]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_ring [at_mean_arrival ring_clk]

# south edge, encoders
# enc_clk_o comes from a register in the line unit and is timed as data against clk
set encoder_outputs [get_ports {enc_clk_o* enc_en_o* enc_data_o*}]
set_output_delay {*}$on_clk -max 4.4 $encoder_outputs
set_output_delay {*}$on_clk -min 0.0 $encoder_outputs

# enc_data_i has no clock and is sampled by a two-stage synchronizer in the partition.
# The input delay on clk only gives the port a launch. It names no reference
# register, so that the bound below starts at the pin and does not count a
# register's clock arrival.
set_input_delay -clock clk 0.0 [get_ports enc_data_i*]
# the bound replaces the setup check and keeps the pin-to-stage-1 delay within half a cycle
set_max_delay 4.0 -from [get_ports enc_data_i*] -ignore_clock_latency
# no hold check on an asynchronous input
set_false_path -hold -from [get_ports enc_data_i*]

# south edge, triggers and time base
set trigger_inputs [get_ports {trig_i* tbase_i*}]
set_input_delay {*}$on_clk -max 3.6 $trigger_inputs
set_input_delay {*}$on_clk -min 0.0 $trigger_inputs

# north edge, result stream and interrupts
set_input_delay {*}$on_clk -max 3.2 [get_ports res_ready_i]
set_input_delay {*}$on_clk -min 0.0 [get_ports res_ready_i]
set result_outputs [get_ports {res_data_o* res_valid_o res_last_o irq_o*}]
set_output_delay {*}$on_clk -max 3.2 $result_outputs
set_output_delay {*}$on_clk -min 0.0 $result_outputs

# north edge, ring
set_input_delay {*}$on_ring -max 10.0 [get_ports ring_in_*]
set_input_delay {*}$on_ring -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$on_ring -max 10.0 [get_ports ring_out_*]
set_output_delay {*}$on_ring -min 0.0 [get_ports ring_out_*]

# resets
set_input_delay {*}$on_clk 0.0 [get_ports rst_n]
set_input_delay {*}$on_ring 0.0 [get_ports ring_rst_n]
# In shift mode scan_mode bypasses the reset synchronizers and the raw
# reset reaches every flop of both levels at the 50 ns test clock, so its
# bound is 40% of that period there.
if {$mode eq "shift"} {
  set reset_bound 20.0
} else {
  set reset_bound 8.0
}
# the resets assert asynchronously and are released through a synchronizer in each level, so only their arrival is bounded
set_max_delay $reset_bound -from [get_ports {rst_n ring_rst_n}] -ignore_clock_latency
# no hold check on an asynchronous reset
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings
# clk to ring_clk is asynchronous and has handshake state on both sides, so only its latency is bounded
set_max_delay 8.0 -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk is asynchronous and has handshake state on both sides, so only its latency is bounded
set_max_delay 8.0 -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
# no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan chains, 0 to 6 on clk and 7 on ring_clk
# The budgets are 40% of the period, so the chains are timed in func as well.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$on_clk -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$on_clk -min 0.0 $clk_scan_in
set_output_delay {*}$on_clk -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$on_clk -min 0.0 $clk_scan_out
set_input_delay {*}$on_ring -max [expr {0.4 * $ring_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$on_ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$on_ring -max [expr {0.4 * $ring_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$on_ring -min 0.0 [get_ports {scan_out[7]}]
