module enc_fbuf
  import enc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // store queue pushes from the channels
  input  logic [CHANNELS-1:0]            push_valid,
  input  logic [CHANNELS-1:0][1:0]       push_kind,
  input  logic [CHANNELS-1:0][31:0]      push_data,
  input  logic [CHANNELS-1:0][47:0]      push_pos,

  // channel status
  output logic [CHANNELS-1:0]            overflow,
  output logic [CHANNELS-1:0]            frame_open,
  output logic [CHANNELS-1:0]            stopping,
  output logic [CHANNELS-1:0][15:0]      seq,
  input  logic [CHANNELS-1:0]            overflow_clear,

  // frame buffer port A, registered at the macro pins
  output logic                           a_write,
  output logic [FBUF_ABITS-1:0]          a_addr,
  output logic [31:0]                    a_wdata,

  // whether port A writes this word at the next edge
  input  logic [FBUF_ABITS-1:0]          probe_addr,
  output logic                           probe_hit,

  // committed frames and their release by the packer
  output logic [CHANNELS-1:0]            frame_ready,
  input  logic                           release_valid,
  input  logic [CHAN_BITS-1:0]           release_chan,
  input  logic [7:0]                     release_words,

  // positions
  output logic                           pos_valid_o,
  output logic [CHAN_BITS-1:0]           pos_chan_o,
  output logic [47:0]                    pos_data_o
);

  localparam int OFFSET_BITS = FBUF_ABITS - CHAN_BITS;
  localparam int DEPTH = 4;

  localparam logic [1:0] ENTRY_STORE = 2'd0;
  localparam logic [1:0] ENTRY_GOOD = 2'd1;
  localparam logic [1:0] ENTRY_BAD = 2'd2;

  // store queues
  logic [CHANNELS-1:0][DEPTH-1:0][1:0]   entry_kind;
  logic [CHANNELS-1:0][DEPTH-1:0][31:0]  entry_data;
  logic [CHANNELS-1:0][1:0]              write_index;
  logic [CHANNELS-1:0][1:0]              read_index;
  logic [CHANNELS-1:0][2:0]              count;

  // push-side frame state
  logic [CHANNELS-1:0]                   bad;
  logic [CHANNELS-1:0][7:0]              length;
  logic [CHANNELS-1:0][7:0]              occupancy;

  // write-side region state
  logic [CHANNELS-1:0][OFFSET_BITS-1:0]  write_ptr;
  logic [CHANNELS-1:0][OFFSET_BITS-1:0]  header_ptr;
  logic [CHANNELS-1:0]                   written_open;
  logic [CHANNELS-1:0][7:0]              frames;

  // arbiter
  logic [CHANNELS-1:0]                   after_grant;
  logic [CHANNELS-1:0]                   waiting;
  logic [CHANNELS-1:0]                   candidates;
  logic [CHANNELS-1:0]                   grant;
  logic [CHAN_BITS-1:0]                  grant_chan;
  logic [OFFSET_BITS-1:0]                grant_target;
  logic [31:0]                           grant_data;
  logic [CHANNELS-1:0]                   head_bad;
  logic [CHANNELS-1:0]                   pop;
  logic [CHANNELS-1:0]                   served_good;
  logic                                  a_write_next;
  logic [FBUF_ABITS-1:0]                 a_addr_next;

  // positions waiting for pos_*
  logic [CHANNELS-1:0]                   pos_held;
  logic [CHANNELS-1:0][47:0]             pos_hold;
  logic [CHANNELS-1:0]                   pos_new;
  logic [CHANNELS-1:0]                   pos_sent;
  logic [CHAN_BITS-1:0]                  pos_chan;
  logic [47:0]                           pos_next;

  // per-channel decisions
  logic [CHANNELS-1:0]                   is_store;
  logic [CHANNELS-1:0]                   is_commit;
  logic [CHANNELS-1:0]                   is_stop;
  logic [CHANNELS-1:0]                   accept;
  logic [CHANNELS-1:0][1:0]              reserve;
  logic [CHANNELS-1:0][1:0]              head_kind;
  logic [CHANNELS-1:0][31:0]             head_data;
  logic [CHANNELS-1:0][OFFSET_BITS-1:0]  target;
  logic [CHANNELS-1:0][OFFSET_BITS-1:0]  next_write_ptr;
  logic [CHANNELS-1:0]                   stop_served;
  logic [CHANNELS-1:0][7:0]              freed;
  logic [CHANNELS-1:0][7:0]              occupancy_base;
  logic [CHANNELS-1:0]                   released;

  // release of this cycle, by channel
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      released[c] = release_valid && release_chan == CHAN_BITS'(c);
    end
  end

  // push acceptance
  // A pop in the same cycle is not counted, which keeps the room check
  // on registers only and still never drops within the burst limit.
  // occupancy takes a release one edge late, so the room is also found
  // without the released words, and the release selects between the two
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic queue_room;
      logic [7:0] occupancy_left;
      logic region_one;
      logic region_two;

      queue_room = count[c] != 3'(DEPTH);
      occupancy_left = occupancy[c] - release_words;
      region_one = released[c] ? occupancy_left < 8'(REGION_WORDS) : occupancy[c] < 8'(REGION_WORDS);
      region_two = released[c] ? occupancy_left < 8'(REGION_WORDS - 1) : occupancy[c] < 8'(REGION_WORDS - 1);

      is_store[c] = push_valid[c] && push_kind[c] == PUSH_STORE;
      is_commit[c] = push_valid[c] && push_kind[c] == PUSH_COMMIT;
      is_stop[c] = push_valid[c] && push_kind[c] == PUSH_STOP;

      accept[c] = 1'b0;
      reserve[c] = 2'd0;
      if (is_store[c] && queue_room && (frame_open[c] ? region_one : region_two)) begin
        accept[c] = 1'b1;
        reserve[c] = frame_open[c] ? 2'd1 : 2'd2;
      end
      if (is_commit[c] && queue_room && (frame_open[c] || region_one)) begin
        accept[c] = 1'b1;
        reserve[c] = frame_open[c] ? 2'd0 : 2'd1;
      end

      pos_new[c] = is_commit[c] && accept[c] && !bad[c] && push_data[c][8];
    end
  end

  // queue heads and their word addresses
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      head_kind[c] = entry_kind[c][read_index[c]];
      head_data[c] = entry_data[c][read_index[c]];

      target[c] = write_ptr[c];
      next_write_ptr[c] = write_ptr[c];
      case (head_kind[c])
        ENTRY_STORE: begin
          target[c] = written_open[c] ? write_ptr[c] : write_ptr[c] + 1'b1;
          next_write_ptr[c] = target[c] + 1'b1;
        end
        ENTRY_GOOD: begin
          target[c] = written_open[c] ? header_ptr[c] : write_ptr[c];
          next_write_ptr[c] = written_open[c] ? write_ptr[c] : write_ptr[c] + 1'b1;
        end
        default: begin
          next_write_ptr[c] = written_open[c] ? header_ptr[c] : write_ptr[c];
        end
      endcase

      stop_served[c] = stopping[c] && count[c] == 3'd0;

      // A discarded frame writes nothing, so its commit leaves without
      // waiting for port A.
      waiting[c] = count[c] != 3'd0 && head_kind[c] != ENTRY_BAD;
      head_bad[c] = count[c] != 3'd0 && head_kind[c] == ENTRY_BAD;
    end
  end

  // round robin, starting after the last grant
  always_comb begin
    candidates = (waiting & after_grant) != '0 ? waiting & after_grant : waiting;
    grant = candidates & (~candidates + 1'b1);
    grant_chan = '0;
    grant_target = '0;
    grant_data = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c]) begin
        grant_chan = grant_chan | CHAN_BITS'(c);
        grant_target = grant_target | target[c];
        grant_data = grant_data | head_data[c];
      end
    end
    pop = grant | head_bad;
  end

  assign a_write_next = grant != '0;
  assign a_addr_next = {grant_chan, grant_target};

  // each head is compared beside the arbiter, not behind it
  always_comb begin
    probe_hit = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (grant[c] && {CHAN_BITS'(c), target[c]} == probe_addr) begin
        probe_hit = 1'b1;
      end
    end
  end

  // words given back: a discarded frame, or a frame the packer has read
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      freed[c] = '0;
      if (head_bad[c]) begin
        freed[c] = head_data[c][7:0];
      end
      if (stop_served[c] && frame_open[c]) begin
        freed[c] = length[c] + 8'd1;
      end
      if (released[c]) begin
        freed[c] = freed[c] + release_words;
      end
      occupancy_base[c] = occupancy[c] - freed[c];
    end
  end

  // port A pins, no reset
  always_ff @(posedge clk) begin
    a_write <= a_write_next;
    a_addr <= a_addr_next;
    a_wdata <= grant_data;
  end

  // queues and frame state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      bad <= '0;
      length <= '0;
      occupancy <= '0;
      overflow <= '0;
      frame_open <= '0;
      stopping <= '0;
      seq <= '0;
      write_ptr <= '0;
      header_ptr <= '0;
      written_open <= '0;
      frames <= '0;
      served_good <= '0;
      after_grant <= '0;
    end else begin
      if (grant != '0) begin
        after_grant <= ~(grant | (grant - 1'b1));
      end

      for (int c = 0; c < CHANNELS; c++) begin
        count[c] <= count[c] + 3'(accept[c]) - 3'(pop[c]);
        occupancy[c] <= occupancy_base[c] + 8'(reserve[c]);

        // push, a discarded frame's commit carrying the words it frees
        if (accept[c]) begin
          write_index[c] <= write_index[c] + 1'b1;
        end

        if (is_store[c]) begin
          if (accept[c]) begin
            frame_open[c] <= 1'b1;
            length[c] <= length[c] + 8'd1;
          end else begin
            bad[c] <= 1'b1;
          end
        end

        if (is_commit[c]) begin
          seq[c] <= seq[c] + 16'd1;
          if (accept[c]) begin
            frame_open[c] <= 1'b0;
            bad[c] <= 1'b0;
            length[c] <= '0;
          end else begin
            bad[c] <= 1'b1;
          end
        end

        if (is_stop[c]) begin
          stopping[c] <= 1'b1;
        end

        if ((is_store[c] || is_commit[c]) && !accept[c]) begin
          overflow[c] <= 1'b1;
        end else if (overflow_clear[c]) begin
          overflow[c] <= 1'b0;
        end

        // service
        if (pop[c]) begin
          read_index[c] <= read_index[c] + 1'b1;
          write_ptr[c] <= next_write_ptr[c];
          written_open[c] <= head_kind[c] == ENTRY_STORE;
          if (head_kind[c] == ENTRY_STORE && !written_open[c]) begin
            header_ptr[c] <= write_ptr[c];
          end
        end

        // The stop is served once every entry ahead of it is written.
        if (stop_served[c]) begin
          stopping[c] <= 1'b0;
          frame_open[c] <= 1'b0;
          bad[c] <= 1'b0;
          length[c] <= '0;
          written_open[c] <= 1'b0;
          if (frame_open[c]) begin
            write_ptr[c] <= header_ptr[c];
            seq[c] <= seq[c] + 16'd1;
          end
        end

        // a frame is counted a cycle after its header goes to the pins
        served_good[c] <= grant[c] && head_kind[c] == ENTRY_GOOD;
        frames[c] <= frames[c] + 8'(served_good[c]) - 8'(released[c]);
      end
    end
  end

  // a frame released in this cycle no longer counts
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      frame_ready[c] = frames[c] > 8'(released[c]);
    end
  end

  // queue entries and held positions, one clock gate each
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_store
    logic [1:0]  kind_next;
    logic [31:0] data_next;
    logic        pos_clk;

    assign kind_next = is_store[c] ? ENTRY_STORE : bad[c] ? ENTRY_BAD : ENTRY_GOOD;
    assign data_next = is_store[c] ? push_data[c] : {seq[c], push_data[c][7:0], bad[c] ? length[c] + 8'd1 : length[c]};

    for (genvar k = 0; k < DEPTH; k++) begin : gen_entry
      logic entry_clk;

      enc_clock_gate u_gate (
        .clk(clk),
        .enable(accept[c] && write_index[c] == 2'(k)),
        .scan_en(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_kind[c][k] <= '0;
          entry_data[c][k] <= '0;
        end else begin
          entry_kind[c][k] <= kind_next;
          entry_data[c][k] <= data_next;
        end
      end
    end

    assign pos_hold[c] = push_pos[c];
  end

  // position sender, lowest channel first
  always_comb begin
    pos_sent = '0;
    pos_chan = '0;
    pos_next = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (pos_held[c]) begin
        pos_sent = '0;
        pos_sent[c] = 1'b1;
        pos_chan = CHAN_BITS'(c);
        pos_next = pos_hold[c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_held <= '0;
      pos_valid_o <= 1'b0;
      pos_chan_o <= '0;
      pos_data_o <= '0;
    end else begin
      pos_valid_o <= pos_held != '0;
      if (pos_held != '0) begin
        pos_chan_o <= pos_chan;
        pos_data_o <= pos_next;
      end

      for (int c = 0; c < CHANNELS; c++) begin
        if (pos_new[c]) begin
          pos_held[c] <= 1'b1;
        end else if (pos_sent[c]) begin
          pos_held[c] <= 1'b0;
        end
      end
    end
  end

endmodule
