module enc_part(clk, data_i, data_o);
  input clk;
  input data_i;
  output data_o;
  wire clock_leaf;
  wire stage;

  sg13g2_buf_1 u_clock_buffer (.A(clk), .X(clock_leaf));
  sg13g2_dfrbpq_1 u_first (.CLK(clock_leaf), .D(data_i), .RESET_B(1'b1), .Q(stage));
  sg13g2_dfrbpq_1 u_second (.CLK(clock_leaf), .D(stage), .RESET_B(1'b1), .Q(data_o));
endmodule
