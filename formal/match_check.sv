module match_check #(
  parameter int WINDOW = 2,
  parameter int WRITTEN = 16
) (
  input logic        clk,

  input logic        write,
  input logic [3:0]  index,
  input logic [24:0] wdata,

  input logic        set_mask,
  input logic        ring_mask,
  input logic [15:0] mask_value,

  input logic        shift,
  input logic        received,
  input logic        clear,
  input logic        arriving,

  input logic        valid,
  input logic        running
);

  // A SET of MATCH_MASK shows the old mask in its first cycle and the new one
  // from cycle SET_NEW on. With the specified window of 2 that is the second
  // cycle, and each cycle added to the window delays it by one.
  localparam int SET_NEW = WINDOW;
  localparam int ENTRIES = 16;

  logic started = 1'b0;
  logic rst_n;

  // one value more than the window, which a dispatch right after a SET of
  // MATCH_MASK may still see
  logic [0:WINDOW+1][ENTRIES-1:0][24:0] entries;
  logic [0:WINDOW][15:0]              masks;
  logic [0:WINDOW]                    set_edge;
  logic [15:0]                        rx;
  logic [15:0]                        rx_before;
  logic                               cleared;
  logic                               shifted;

  logic                               hit;
  logic [7:0]                         target;

  logic                               ran;
  logic                               stopping;
  logic                               held;
  logic                               other_instruction;
  logic                               ring_stop;
  logic [4:0]                         since_access;
  logic                               stopped_since;

  // reset in the first cycle only
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign rst_n = started;

  // channel events
  always_comb begin
    if (started) begin
      // Match table: two shifts never come in consecutive cycles
      assume (!(shift && shifted));
      // Sequencer timing: one instruction executes in a cycle, and a shift,
      // an RXCLR and a SET each take an instruction of their own
      assume (!(shift && clear) && !(shift && set_mask) && !(clear && set_mask));
      // Requests meeting on one resource: a SET and a ring write of the same
      // setting cannot meet
      assume (!(set_mask && ring_mask));

      // Sequencer (enc_seq): a shift ends a WAIT with RXB = 1 in a valid IR,
      // and such a WAIT that does not end is kept in IR by its clock gate
      assume (!shift || (valid && arriving));
      assume (!held || arriving);
      // Sequencer: SET and RXCLR are decoded from a valid IR
      assume (!(set_mask || clear) || (valid && !arriving));
      // Sequencer: ir_valid loads from fetch_valid, which follows running
      assume (!valid || (running && ran));
      // Starts and triggers, and Stop: a stopping channel takes no start,
      // and a stop is served through the store queue in a later cycle
      assume (!(stopping && running));
      // Channel registers: the ring writes MATCH_MASK only while stopped,
      // and enc_channel takes it from the entries' write data
      assume (!(ring_mask && running));
      assume (!ring_mask || mask_value == wdata[15:0]);

      // Register ring, Transactions: requests that the partition performs
      // reach the channel at least 16 cycles of clk apart. A stop in a cycle
      // whose IR holds no STOP is a ring write to CTRL, seen a cycle later
      // (ring_stop). Sequencer timing: a stopped channel's clock may be
      // gated off right after an access, so the spacing holds in the
      // channel's own cycles only while it runs from one access to the next.
      assume (!(write && ring_mask));
      assume (!(write || ring_mask) || since_access >= 5'd16 || stopped_since);
      assume (!ring_stop || since_access >= 5'd17 || stopped_since);

      // the ring addresses only the entries below WRITTEN, the others stay
      // as reset
      assume (int'(index) < WRITTEN);
    end
  end

  assign ring_stop = ran && !running && other_instruction;

  // sequencer state and ring accesses of the cycles before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ran <= 1'b0;
      stopping <= 1'b0;
      held <= 1'b0;
      other_instruction <= 1'b0;
      since_access <= 5'd31;
      stopped_since <= 1'b0;
    end else begin
      ran <= running;
      stopping <= ran && !running;
      held <= valid && arriving && !shift;
      other_instruction <= !valid || set_mask || clear || arriving;
      if (write || ring_mask) begin
        since_access <= 5'd1;
        stopped_since <= !running;
      end else if (ring_stop) begin
        since_access <= 5'd2;
        stopped_since <= 1'b1;
      end else begin
        stopped_since <= stopped_since || !running;
        if (since_access != 5'd31) begin
          since_access <= since_access + 5'd1;
        end
      end
    end
  end

  // entries and mask as specified, with their values of the last WINDOW cycles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entries <= '0;
      masks <= '0;
      set_edge <= '0;
    end else begin
      for (int age = 1; age <= WINDOW; age++) begin
        masks[age] <= masks[age - 1];
        set_edge[age] <= set_edge[age - 1];
      end
      for (int age = 1; age <= WINDOW + 1; age++) begin
        entries[age] <= entries[age - 1];
      end
      if (write) begin
        entries[0][index] <= wdata;
      end
      if (set_mask || ring_mask) begin
        masks[0] <= mask_value;
      end
      set_edge[0] <= set_mask;
    end
  end

  // RX[15:0], and what changed it at the last edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx <= '0;
      rx_before <= '0;
      cleared <= 1'b0;
      shifted <= 1'b0;
    end else begin
      if (clear) begin
        rx <= '0;
      end else if (shift) begin
        rx <= {rx[14:0], received};
      end
      rx_before <= rx;
      cleared <= clear;
      shifted <= shift;
    end
  end

  // The ports carry the channel's events of cycle t as follows. write, index
  // and wdata are a ring write performed in t, which takes effect at the edge
  // that ends t, when a ring read starts to see it. mask is MATCH_MASK, which
  // a SET (set_mask) or a ring write (ring_mask) changes at the edge that ends
  // its cycle. rx is RX[15:0], cleared at the edge that ends RXCLR's cycle
  // (clear). rx_shift is the end of a WAIT with RXB = 1, which shifts rx_bit
  // into RX, and use_arriving is high while such a WAIT is in IR. scan_en is
  // 0 as in the functional mode (Clocks, resets and modes). mask_write and
  // mask_set mark the ring write and the SET, and set_value is the SET's
  // IMM. rx_wait is high while a WAIT with RXB = 1 is in a valid IR (valid
  // is the sequencer's ir_valid).
  enc_match dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .write(write),
    .index(index),
    .wdata(wdata),
    .rdata(),
    .mask(masks[0]),
    .mask_write(ring_mask),
    .mask_set(set_mask),
    .set_value(mask_value),
    .rx(rx),
    .rx_shift(shift),
    .rx_bit(received),
    .rx_clear(clear),
    .rx_wait(valid && arriving),
    .use_arriving(arriving),
    .hit(hit),
    .target(target)
  );

  // A cycle without use_arriving can execute a DISP, a BR COND 4 or a WAIT
  // with BR = 4 and RXB = 0, and a cycle with a shift can end a receive and
  // dispatch. Both are checked in every such cycle, the target on a hit only.
  logic dispatch;

  assign dispatch = started && (!arriving || shift);

  // RX as the dispatch compares it, before the clear in the cycle after RXCLR
  logic [15:0] rx_seen;
  logic [15:0] compared;

  assign rx_seen = cleared ? rx_before : rx;
  assign compared = arriving ? {rx_seen[14:0], received} : rx_seen;

  // The mask of age k (its value k cycles ago) can be seen while every write
  // since then is inside its window. Every age up to WINDOW is inside a ring
  // write's window, so only a SET can rule one out. In the cycle right after
  // a SET, a dispatch other than a receive and dispatch does not see the
  // SET's own mask, and after SETs in two consecutive cycles it may see the
  // mask from before the first.
  logic [WINDOW:0] mask_allowed;
  logic            after_set;

  assign after_set = set_edge[0];

  always_comb begin
    for (int k = 0; k <= WINDOW; k++) begin
      mask_allowed[k] = !(k == 0 && after_set && !arriving);
      for (int j = 0; j < k; j++) begin
        if (set_edge[j] && j >= SET_NEW - 1 && !(after_set && j == 1 && k == 2)) begin
          mask_allowed[k] = 1'b0;
        end
      end
    end
  end

  // Entries are seen at their last WINDOW + 1 values, and right after a SET
  // at one more.
  int oldest;

  assign oldest = after_set ? WINDOW + 1 : WINDOW;

  // With an allowed mask, each entry is seen at any of its last values. A
  // miss needs a missing value of every entry. A hit needs an entry with a
  // value that hits and gives this target, or with the target of a later
  // value of the same entry (the target is read after the compare), and a
  // missing value of each entry below it.
  logic accept_hit;
  logic accept_miss;

  always_comb begin
    accept_hit = 1'b0;
    accept_miss = 1'b0;
    for (int k = 0; k <= WINDOW; k++) begin
      logic below_miss;
      below_miss = 1'b1;
      for (int i = 0; i < ENTRIES; i++) begin
        logic can_miss;
        logic can_give;
        can_miss = 1'b0;
        can_give = 1'b0;
        for (int age = 0; age <= WINDOW + 1; age++) begin
          logic [24:0] entry;
          logic        entry_hits;
          logic        target_seen;
          entry = entries[age][i];
          entry_hits = age <= oldest && entry[24] && (((compared ^ entry[15:0]) & masks[k]) == 16'd0);
          target_seen = 1'b0;
          for (int later = 0; later <= age; later++) begin
            target_seen = target_seen || entries[later][i][23:16] == target;
          end
          can_miss = can_miss || (age <= oldest && !entry_hits);
          can_give = can_give || (entry_hits && target_seen);
        end
        if (mask_allowed[k] && below_miss && can_give) begin
          accept_hit = 1'b1;
        end
        below_miss = below_miss && can_miss;
      end
      if (mask_allowed[k] && below_miss) begin
        accept_miss = 1'b1;
      end
    end
  end

  always_comb begin
    if (dispatch) begin
      assert (hit ? accept_hit : accept_miss);
    end
  end

endmodule
