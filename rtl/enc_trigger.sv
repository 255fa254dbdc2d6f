module enc_trigger
  import enc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [7:0]                         trig_i,
  input  logic [31:0]                        tbase_i,

  input  logic [ALL_CHANNELS-1:0][3:0]       start_sel,
  input  logic [ALL_CHANNELS-1:0]            start_now,

  output logic [7:0]                         trig_rising,
  output logic [31:0]                        tbase_o,
  output logic [7:0][31:0]                   trig_ts,
  output logic [ALL_CHANNELS-1:0]            start_o
);

  localparam int TRIGGERS = 8;

  logic [TRIGGERS-1:0] trig_sample;
  logic [TRIGGERS-1:0] trig_event;
  logic [31:0] tbase_sample;
  logic [ALL_CHANNELS-1:0] start_pulse;

  // input registers
  // the edge is also given out ahead of its register for the snapshot unit to register its copy decision
  assign trig_rising = trig_i & ~trig_sample;

  // trig_sample resets to 1 to keep a trigger held high across reset from counting as an edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_sample <= '1;
      trig_event <= '0;
      tbase_sample <= '0;
    end else begin
      trig_sample <= trig_i;
      trig_event <= trig_rising;
      tbase_sample <= tbase_i;
    end
  end

  assign tbase_o = tbase_sample;

  // time stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_ts <= '0;
    end else begin
      for (int k = 0; k < TRIGGERS; k++) begin
        if (trig_event[k]) begin
          trig_ts[k] <= tbase_sample;
        end
      end
    end
  end

  // starts
  always_comb begin
    for (int c = 0; c < ALL_CHANNELS; c++) begin
      start_pulse[c] = start_now[c] | (start_sel[c][3] & trig_event[start_sel[c][2:0]]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_o <= '0;
    end else begin
      start_o <= start_pulse;
    end
  end

endmodule
