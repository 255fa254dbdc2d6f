// bound to every enc_clock_gate in the builds of tb.mk only, because sign-off
// takes a bind for a bench that reaches inside the design
module enc_clock_gate_check (
  input logic clk,
  input logic scan_en,
  input logic gated_clk
);

  bit counted = 1'b0;

  // while scan_en is 1 the gated clock follows the clock: high in each high
  // phase after a low phase with scan_en at 1, and low in each low phase
  shift_high: assert property (@(negedge clk) scan_en && $past(scan_en) |-> gated_clk)
    else enc_tb.fail($sformatf("%m: gated clock low in a high phase of clk with scan_en at 1"));

  shift_low: assert property (@(posedge clk) scan_en |-> !gated_clk)
    else enc_tb.fail($sformatf("%m: gated clock high in a low phase of clk with scan_en at 1"));

  always @(negedge clk)
    if (scan_en === 1'b1 && !counted) begin
      counted = 1'b1;
      enc_tb.clock_gates_checked++;
    end

endmodule

bind enc_clock_gate enc_clock_gate_check u_scan_check (.clk(clk), .scan_en(scan_en), .gated_clk(gated_clk));
