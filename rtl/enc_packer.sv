module enc_packer
  import enc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 part_id,

  // committed frames
  input  logic [CHANNELS-1:0]        frame_ready,
  output logic                       release_valid,
  output logic [CHAN_BITS-1:0]       release_chan,
  output logic [7:0]                 release_words,

  // port A writes the ring read's word at the next edge
  input  logic                       probe_hit,

  // frame buffer port B, registered at the macro pins
  output logic                       b_read,
  output logic [FBUF_ABITS-1:0]      b_addr,
  input  logic [31:0]                b_rdata,

  // ring reads, address stable while requested
  input  logic                       ring_read_req,
  input  logic [FBUF_ABITS-1:0]      ring_read_addr,
  output logic                       ring_read_done,
  output logic [31:0]                ring_read_data,

  // result stream
  output logic [63:0]                res_data_o,
  output logic                       res_valid_o,
  output logic                       res_last_o,
  input  logic                       res_ready_i
);

  localparam int OFFSET_BITS = FBUF_ABITS - CHAN_BITS;

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    LENGTH,
    PAYLOAD,
    DRAIN
  } state_t;

  // frame reader
  state_t                               state;
  logic [CHANNELS-1:0][OFFSET_BITS-1:0] read_ptr;
  logic [CHAN_BITS-1:0]                 current;
  logic [OFFSET_BITS-1:0]               offset;
  logic [7:0]                           remaining;
  logic [7:0]                           frame_words;
  logic [CHANNELS-1:0]                  after_current;
  logic [CHANNELS-1:0]                  candidates;
  logic [CHANNELS-1:0]                  next_grant;
  logic [CHAN_BITS-1:0]                 next_chan;
  logic [OFFSET_BITS-1:0]               next_offset;

  // one read at a time: pins, macro, data register
  logic [2:0]                           flight;
  logic [2:0]                           flight_ring;
  logic [31:0]                          read_data;
  logic                                 ring_busy;

  // the frame word, kept aside so that ring reads can pass it
  logic                                 held;
  logic [31:0]                          held_word;
  logic [31:0]                          word;
  logic                                 word_header;
  logic                                 word_last;
  logic [CHAN_BITS-1:0]                 word_chan;
  logic [3:0]                           global_chan;
  logic                                 word_valid;
  logic                                 word_arrives;

  // even word waiting for its pair
  logic                                 low_valid;

  logic                                 port_free;
  logic                                 frame_free;
  logic                                 ring_waiting;
  logic                                 ring_issue;
  logic                                 frame_issue;
  logic                                 out_free;
  logic                                 to_low;
  logic                                 to_beat;
  logic [63:0]                          beat_data;
  logic                                 beat_last;

  // round robin by frame, starting after the current channel
  always_comb begin
    candidates = (frame_ready & after_current) != '0 ? frame_ready & after_current : frame_ready;
    next_grant = candidates & (~candidates + 1'b1);
    next_chan = '0;
    next_offset = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (next_grant[c]) begin
        next_chan = next_chan | CHAN_BITS'(c);
        next_offset = next_offset | read_ptr[c];
      end
    end
  end

  // One read is out at a time. A frame read also waits until the last frame
  // word has left, so the stream never holds more than one word.
  assign port_free = flight == 3'd0;
  assign frame_free = port_free && !held;

  // Port B goes to a ring read unless port A writes that word at the same
  // edge, because the macro has no collision handling. The packer stands
  // back while a ring read waits, which keeps the compare off its state.
  assign ring_waiting = ring_read_req && !ring_busy;
  assign ring_issue = ring_waiting && port_free && !probe_hit;
  assign frame_issue = !ring_waiting && frame_free
                       && (state == HEADER || state == PAYLOAD && remaining != 8'd0);

  // port B pins, no reset
  always_ff @(posedge clk) begin
    b_read <= ring_issue || frame_issue;
    b_addr <= ring_waiting ? ring_read_addr : {current, offset};
  end

  // The macro data is registered with nothing ahead of the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= b_rdata;
    end
  end

  assign ring_read_done = flight[2] && flight_ring[2];
  assign ring_read_data = read_data;

  // frame reader
  assign word_arrives = flight[2] && !flight_ring[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_ptr <= '0;
      current <= '0;
      after_current <= '0;
      offset <= '0;
      remaining <= '0;
      frame_words <= '0;
      flight <= '0;
      flight_ring <= '0;
      ring_busy <= 1'b0;
      word_header <= 1'b0;
      word_last <= 1'b0;
      word_chan <= '0;
      release_valid <= 1'b0;
      release_chan <= '0;
      release_words <= '0;
    end else begin
      release_valid <= 1'b0;

      flight <= {flight[1:0], ring_issue || frame_issue};
      flight_ring <= {flight_ring[1:0], ring_issue};

      if (ring_issue) begin
        ring_busy <= 1'b1;
      end else if (ring_read_done) begin
        ring_busy <= 1'b0;
      end

      if (frame_issue) begin
        word_header <= state == HEADER;
        word_last <= state == PAYLOAD && remaining == 8'd1;
        word_chan <= current;
        offset <= offset + 1'b1;
      end

      case (state)
        // the fbuf counts lag a release by one cycle
        IDLE: begin
          if (frame_ready != '0 && !release_valid) begin
            state <= HEADER;
            current <= next_chan;
            after_current <= ~(next_grant | (next_grant - 1'b1));
            offset <= next_offset;
          end
        end
        HEADER: begin
          if (frame_issue) begin
            state <= LENGTH;
          end
        end
        LENGTH: begin
          if (word_arrives) begin
            remaining <= read_data[7:0];
            frame_words <= read_data[7:0] + 8'd1;
            if (read_data[7:0] == 8'd0) begin
              state <= DRAIN;
              read_ptr[current] <= offset;
            end else begin
              state <= PAYLOAD;
            end
          end
        end
        PAYLOAD: begin
          if (frame_issue) begin
            remaining <= remaining - 8'd1;
            if (remaining == 8'd1) begin
              state <= DRAIN;
              read_ptr[current] <= offset + 1'b1;
            end
          end
        end
        // The region's words stay counted until the frame's last beat has
        // left the partition, so a stalled stream holds back new stores.
        DRAIN: begin
          if (res_valid_o && res_ready_i && res_last_o) begin
            state <= IDLE;
            release_valid <= 1'b1;
            release_chan <= current;
            release_words <= frame_words;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // beats: an even payload word waits in low_word for its pair
  // channels are numbered densely across the partitions
  assign global_chan = 4'(part_id) * 4'(CHANNELS) + 4'(word_chan);
  assign word_valid = word_arrives || held;
  assign word = held ? held_word : read_data;
  // A beat is loaded only into an empty output register, which keeps
  // res_ready_i off the data enables. Beats are at least three cycles
  // apart, so no throughput is lost.
  assign out_free = !res_valid_o;
  assign to_low = word_valid && !word_header && !word_last && !low_valid && out_free;
  assign to_beat = word_valid && !to_low && out_free;

  always_comb begin
    if (word_header) begin
      beat_data = {28'd0, global_chan, word};
      beat_last = word[7:0] == 8'd0;
    end else begin
      beat_data = {low_valid ? word : 32'd0, low_valid ? res_data_o[31:0] : word};
      beat_last = word_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      low_valid <= 1'b0;
      res_valid_o <= 1'b0;
      res_last_o <= 1'b0;
    end else begin
      held <= word_valid && !to_low && !to_beat;

      if (to_low) begin
        low_valid <= 1'b1;
      end else if (to_beat && !word_header) begin
        low_valid <= 1'b0;
      end

      if (to_beat) begin
        res_valid_o <= 1'b1;
        res_last_o <= beat_last;
      end else if (res_ready_i) begin
        res_valid_o <= 1'b0;
      end
    end
  end

  logic held_clk;

  enc_clock_gate u_held_gate (
    .clk(clk),
    .enable(word_arrives),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word <= read_data;
  end

  logic beat_clk;

  enc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(to_beat | to_low),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data_o <= '0;
    end else if (to_low) begin
      res_data_o[31:0] <= word;
    end else begin
      res_data_o <= beat_data;
    end
  end

endmodule
