module enc_top(clk, data_i, data_o);
  input clk;
  input data_i;
  output data_o;
  wire launch;
  wire arrive;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(data_i), .RESET_B(1'b1), .Q(launch));
  enc_part u_part0 (.clk(clk), .data_i(launch), .data_o(arrive));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(arrive), .RESET_B(1'b1), .Q(data_o));
endmodule
