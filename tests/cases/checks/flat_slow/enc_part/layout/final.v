module enc_part(clk, data_i, data_o);
  input clk;
  input data_i;
  output data_o;

  sg13g2_buf_1 u_buffer (.A(data_i), .X(data_o));
endmodule
