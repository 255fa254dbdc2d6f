module enc_top(clk, data_i, data_o);
  input clk;
  input data_i;
  output data_o;

  enc_part u_part0 (.clk(clk), .data_i(data_i), .data_o(data_o));
endmodule
