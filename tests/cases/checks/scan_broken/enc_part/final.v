module enc_part(clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_mode, scan_in, scan_out, data_i);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_i;
  wire first;
  wire second;
  wire third;
  wire fourth;

  sg13g2_sdfrbpq_1 \u_a.q[0]  (.Q(first), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(data_i), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_a.q[1]  (.Q(second), .CLK(clk), .RESET_B(rst_n), .SCD(first), .D(data_i), .SCE(scan_en));
  // broken stitch: the third flop takes the first one's output
  sg13g2_sdfrbpq_1 \u_a.q[2]  (.Q(third), .CLK(clk), .RESET_B(rst_n), .SCD(first), .D(data_i), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_b.q[0]  (.Q(fourth), .CLK(ring_clk), .RESET_B(ring_rst_n), .SCD(scan_in[1]), .D(data_i), .SCE(scan_en));
  sg13g2_buf_1 u_out0 (.A(third), .X(scan_out[0]));
  sg13g2_buf_1 u_out1 (.A(fourth), .X(scan_out[1]));
endmodule
