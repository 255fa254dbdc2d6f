create_clock -name clk -period 8.0 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay -clock clk 0.0 [get_ports data_i]
set_output_delay -clock clk 0.0 [get_ports data_o]
