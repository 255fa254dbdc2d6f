module enc_merge
  import enc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic [PARTS-1:0]                   in_valid,
  input  logic [PARTS-1:0]                   in_last,
  input  logic [PARTS-1:0][63:0]             in_data,
  output logic [PARTS-1:0]                   in_ready,

  output logic                               res_valid,
  output logic                               res_last,
  output logic [63:0]                        res_data,
  output logic [3:0]                         res_chan,
  input  logic                               res_ready
);

  localparam int BEAT_BITS = 65;

  // skid buffers, two slots per partition, {last, data}
  logic [PARTS-1:0][1:0][BEAT_BITS-1:0] slot;
  logic [PARTS-1:0][1:0] slot_full;
  logic [PARTS-1:0] write_slot;
  logic [PARTS-1:0] read_slot;

  logic [PARTS-1:0] arrive;
  logic [PARTS-1:0] push;
  logic [PARTS-1:0] pop;
  logic [PARTS-1:0] head_valid;
  logic [PARTS-1:0][BEAT_BITS-1:0] head;
  logic [PARTS-1:0][1:0] full_next;

  // owner's beats that pass an empty buffer
  logic [PARTS-1:0] pass;
  logic [PARTS-1:0] pass_take;
  logic [PARTS-1:0][BEAT_BITS-1:0] source;

  // output stage and arbiter
  logic busy;
  logic [PARTS-1:0] owner;
  logic [PARTS-1:0] pick;
  logic [PARTS-1:0] grant;
  logic found;
  logic load;
  logic take;
  logic [BEAT_BITS-1:0] beat;

  // skid buffer heads
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      head_valid[p] = slot_full[p][read_slot[p]];
      head[p] = slot[p][read_slot[p]];
      arrive[p] = in_valid[p] & in_ready[p];
      pop[p] = load & grant[p] & head_valid[p];
    end
  end

  // In the middle of a frame, a beat of the owner that finds its buffer empty
  // goes straight to the output registers, which saves the cycle in the slot.
  // The selects come from registers, and the slot is written anyway, so only
  // the occupancy waits for res_ready.
  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      pass[p] = busy & owner[p] & ~head_valid[p];
      pass_take[p] = load & pass[p] & arrive[p];
      push[p] = arrive[p] & ~pass_take[p];
      source[p] = pass[p] ? {in_last[p], in_data[p]} : head[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int s = 0; s < 2; s++) begin
        full_next[p][s] = (slot_full[p][s] & ~(pop[p] & (read_slot[p] == 1'(s))))
                        | (push[p] & (write_slot[p] == 1'(s)));
      end
    end
  end

  // in_ready looks at the slots after this edge, because a beat can arrive in any cycle in which it is 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      slot_full <= '0;
      write_slot <= '0;
      read_slot <= '0;
      in_ready <= '0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        if (arrive[p]) begin
          slot[p][write_slot[p]] <= {in_last[p], in_data[p]};
        end
        if (push[p]) begin
          write_slot[p] <= ~write_slot[p];
        end
        if (pop[p]) begin
          read_slot[p] <= ~read_slot[p];
        end
        slot_full[p] <= full_next[p];
        in_ready[p] <= ~(full_next[p][0] & full_next[p][1]);
      end
    end
  end

  // round robin by frame, starting after the last owner
  always_comb begin
    pick = '0;
    for (int o = 0; o < PARTS; o++) begin
      found = 1'b0;
      for (int step = 1; step <= PARTS; step++) begin
        pick[(o + step) % PARTS] = pick[(o + step) % PARTS] | (owner[o] & head_valid[(o + step) % PARTS] & ~found);
        found = found | head_valid[(o + step) % PARTS];
      end
    end
  end

  assign grant = busy ? owner : pick;
  assign take = |(grant & (head_valid | (pass & arrive)));
  assign load = ~res_valid | res_ready;

  always_comb begin
    beat = '0;
    for (int p = 0; p < PARTS; p++) begin
      beat = beat | ({BEAT_BITS{grant[p]}} & source[p]);
    end
  end

  // output registers
  // a header beat carries its channel in bits 35 to 32, kept for the rest of the frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
      res_data <= '0;
      res_chan <= '0;
      busy <= 1'b0;
      owner <= PARTS'(1) << (PARTS - 1);
    end else if (load) begin
      res_valid <= take;
      res_last <= beat[64];
      res_data <= beat[63:0];
      if (!busy) begin
        res_chan <= beat[35:32];
      end
      if (take) begin
        busy <= ~beat[64];
        owner <= grant;
      end
    end
  end

endmodule
