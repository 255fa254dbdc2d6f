// a four-input mux and a tri-state buffer, both off the cell list
module off_list (input a, b, c, d, s0, s1, en_n, clk, rst_n, output y, z);
  wire m;
  sg13g2_mux4_1 u_mux (.A0(a), .A1(b), .A2(c), .A3(d), .S0(s0), .S1(s1), .X(m));
  sg13g2_ebufn_2 u_drive (.A(m), .TE_B(en_n), .Z(z));
  sg13g2_dfrbpq_1 u_flop (.CLK(clk), .D(m), .RESET_B(rst_n), .Q(y));
endmodule
