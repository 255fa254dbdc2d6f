module enc_snapshot
  import enc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [7:0]                         trig_rising,
  input  logic [31:0]                        tbase,
  input  logic [3:0]                         snap_ctrl,
  input  logic                               snap_now,

  input  logic [PARTS-1:0]                   pos_valid,
  input  logic [PARTS-1:0][CHAN_BITS-1:0]    pos_chan,
  input  logic [PARTS-1:0][47:0]             pos_data,

  output logic [ALL_CHANNELS-1:0][47:0]      snap_pos,
  output logic [31:0]                        snap_ts,
  output logic [15:0]                        snap_seq
);

  logic [ALL_CHANNELS-1:0][47:0] last_pos;
  logic [ALL_CHANNELS-1:0] pos_load;
  logic copy_next;
  logic copy;

  // last position of every channel
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        pos_load[p * CHANNELS + c] = pos_valid[p] & (pos_chan[p] == CHAN_BITS'(c));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pos <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (pos_load[p * CHANNELS + c]) begin
            last_pos[p * CHANNELS + c] <= pos_data[p];
          end
        end
      end
    end
  end

  // copy on the selected trigger or a ring request
  // the decision is registered with the trigger sample and the copy lands with TRIG_TS
  assign copy_next = snap_now | (snap_ctrl[3] & trig_rising[snap_ctrl[2:0]]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy <= 1'b0;
    end else begin
      copy <= copy_next;
    end
  end

  // the copy takes last_pos before this edge's update and leaves out a position arriving now
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pos <= '0;
      snap_ts <= '0;
      snap_seq <= '0;
    end else if (copy) begin
      snap_pos <= last_pos;
      snap_ts <= tbase;
      snap_seq <= snap_seq + 16'd1;
    end
  end

endmodule
