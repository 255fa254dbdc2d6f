module enc_irq
  import enc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               res_valid,
  input  logic                               res_last,
  input  logic [3:0]                         res_chan,
  input  logic                               res_ready,
  input  logic [ALL_CHANNELS-1:0]            irq_pulse,

  input  logic [ALL_CHANNELS-1:0]            irq_clear,
  input  logic [ALL_CHANNELS-1:0]            irq_enable,
  output logic [ALL_CHANNELS-1:0]            irq_status,
  output logic [ALL_CHANNELS-1:0]            irq_o
);

  logic frame_done;
  logic [ALL_CHANNELS-1:0] irq_set;

  assign frame_done = res_valid & res_last & res_ready;

  always_comb begin
    for (int c = 0; c < ALL_CHANNELS; c++) begin
      irq_set[c] = irq_pulse[c] | (frame_done & (res_chan == 4'(c)));
    end
  end

  // a set in the same cycle as a clear wins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq_o <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_o <= irq_status & irq_enable;
    end
  end

endmodule
