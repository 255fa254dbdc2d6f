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
  localparam int QUEUE_WORDS = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_WORDS);

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    LENGTH,
    BODY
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
  logic                                 frame_done;

  // frame pacing
  logic [8:0]                           since;
  logic [7:0]                           pace_length;
  logic [9:0]                           pace_limit;
  logic                                 paced;

  // reads in flight: pins, macro, data register
  logic [2:0]                           flight;
  logic [2:0]                           flight_ring;
  logic [2:0]                           flight_frame;
  logic [31:0]                          read_data;
  logic                                 ring_busy;
  logic                                 ring_waiting;
  logic                                 ring_issue;
  logic                                 frame_issue;
  logic                                 frame_wants;
  logic                                 word_arrives;

  // word queue, sized to the reads in flight
  logic [QUEUE_WORDS-1:0][31:0]         queue;
  logic [QUEUE_BITS-1:0]                queue_head;
  logic [QUEUE_BITS-1:0]                queue_tail;
  logic [QUEUE_BITS:0]                  queue_count;
  logic [QUEUE_BITS:0]                  queue_count_next;
  logic [QUEUE_BITS:0]                  queue_pop;
  logic                                 queue_push;
  logic                                 queue_room;
  logic [31:0]                          head_word;
  logic [31:0]                          second_word;

  // beats
  logic                                 header_pending;
  logic [7:0]                           unsent;
  logic [3:0]                           global_chan;
  logic                                 out_free;
  logic                                 payload_coming;
  logic                                 pair_ready;
  logic                                 bypass;
  logic                                 send_header;
  logic                                 send_single;
  logic                                 send_pair;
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

  // beat formation
  // A beat is loaded only into an empty output register, which keeps
  // res_ready_i off the data enables and limits a partition to a beat every
  // second cycle.
  assign flight_frame = flight & ~flight_ring;
  assign word_arrives = flight_frame[2];
  assign out_free = !res_valid_o;
  assign head_word = queue[queue_head];
  assign second_word = queue_count >= (QUEUE_BITS + 1)'(2) ? queue[queue_head + 1'b1] : read_data;
  assign pair_ready = queue_count >= (QUEUE_BITS + 1)'(2) || queue_count == (QUEUE_BITS + 1)'(1) && word_arrives;

  // The header beat waits until the first payload read has passed the pins,
  // so the payload follows it at the full beat rate and the merge is not held
  // waiting for the frame's reads.
  assign payload_coming = queue_count >= (QUEUE_BITS + 1)'(2) || flight_frame[2] || flight_frame[1];

  assign send_header = out_free && header_pending && queue_count != '0 && (unsent == 8'd0 || payload_coming);
  assign send_single = out_free && !header_pending && queue_count != '0 && unsent == 8'd1;
  assign send_pair = out_free && !header_pending && unsent >= 8'd2 && pair_ready;
  assign to_beat = send_header || send_single || send_pair;
  assign bypass = send_pair && queue_count == (QUEUE_BITS + 1)'(1);

  assign global_chan = 4'(part_id) * 4'(CHANNELS) + 4'(current);

  always_comb begin
    if (send_header) begin
      beat_data = {28'd0, global_chan, head_word};
      beat_last = unsent == 8'd0;
    end else if (send_single) begin
      beat_data = {32'd0, head_word};
      beat_last = 1'b1;
    end else begin
      beat_data = {second_word, head_word};
      beat_last = unsent == 8'd2;
    end
  end

  // queue accounting
  assign queue_push = word_arrives && !bypass;
  assign queue_pop = send_pair && !bypass ? (QUEUE_BITS + 1)'(2) : (QUEUE_BITS + 1)'(to_beat);
  assign queue_count_next = queue_count + (QUEUE_BITS + 1)'(queue_push) - queue_pop;

  // A frame read is issued only when its word has a place in the queue,
  // counting the reads still out after this edge.
  assign queue_room = queue_count_next + (QUEUE_BITS + 1)'(flight_frame[0]) + (QUEUE_BITS + 1)'(flight_frame[1])
                      < (QUEUE_BITS + 1)'(QUEUE_WORDS);

  // Port B takes a read every cycle. A ring read goes ahead of the frame's
  // reads, but not while port A writes that word at the same edge, because
  // the macro has no collision handling. The packer stands back while a
  // ring read waits, which keeps the compare off its state.
  assign ring_waiting = ring_read_req && !ring_busy;
  assign ring_issue = ring_waiting && !probe_hit;

  // Back to back, frames leave 4L + 7 cycles apart, the packer's rate in the
  // design plan. The payload reads of a frame wait until its last beat can
  // leave that long after the last beat of the frame before, and then run
  // at one a cycle, so the frame holds the merge for only about L cycles.
  assign pace_length = state == LENGTH ? read_data[7:0] : frame_words - 8'd1;
  assign pace_limit = 10'(pace_length) * 10'd3 + 10'd3 - 10'(pace_length[0]);
  assign paced = 10'(since) >= pace_limit;

  assign frame_wants = state == HEADER
                       || state == LENGTH && word_arrives && read_data[7:0] != 8'd0 && paced
                       || state == BODY && remaining != 8'd0 && paced;
  assign frame_issue = frame_wants && !ring_waiting && queue_room;

  // the frame ends when its last beat leaves the partition
  assign frame_done = state == BODY && res_valid_o && res_ready_i && res_last_o;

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
      release_valid <= 1'b0;
      release_chan <= '0;
      release_words <= '0;
      since <= '1;
    end else begin
      release_valid <= 1'b0;

      if (frame_done) begin
        since <= '0;
      end else if (since != '1) begin
        since <= since + 1'b1;
      end

      flight <= {flight[1:0], ring_issue || frame_issue};
      flight_ring <= {flight_ring[1:0], ring_issue};

      if (ring_issue) begin
        ring_busy <= 1'b1;
      end else if (ring_read_done) begin
        ring_busy <= 1'b0;
      end

      if (frame_issue) begin
        offset <= offset + 1'b1;
      end

      case (state)
        // The fbuf shows frame_ready with a release of this cycle already
        // taken off, so the next frame is chosen at once.
        IDLE: begin
          if (frame_ready != '0) begin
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
            state <= BODY;
            remaining <= read_data[7:0] - 8'(frame_issue);
            frame_words <= read_data[7:0] + 8'd1;
          end
        end
        BODY: begin
          if (frame_issue) begin
            remaining <= remaining - 8'd1;
          end

          // The region's words stay counted until the frame's last beat has
          // left the partition, so a stalled stream holds back new stores.
          if (frame_done) begin
            state <= IDLE;
            read_ptr[current] <= offset;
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

  // queue pointers and beat state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      header_pending <= 1'b0;
      unsent <= '0;
      res_valid_o <= 1'b0;
      res_last_o <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_head <= queue_head + QUEUE_BITS'(queue_pop);
      if (queue_push) begin
        queue_tail <= queue_tail + 1'b1;
      end

      if (state == IDLE && frame_ready != '0) begin
        header_pending <= 1'b1;
      end else if (send_header) begin
        header_pending <= 1'b0;
      end

      if (state == LENGTH && word_arrives) begin
        unsent <= read_data[7:0];
      end else if (send_single) begin
        unsent <= unsent - 8'd1;
      end else if (send_pair) begin
        unsent <= unsent - 8'd2;
      end

      if (to_beat) begin
        res_valid_o <= 1'b1;
        res_last_o <= beat_last;
      end else if (res_ready_i) begin
        res_valid_o <= 1'b0;
      end
    end
  end

  // queue entries, one clock gate each
  for (genvar k = 0; k < QUEUE_WORDS; k++) begin : gen_queue
    logic entry_clk;

    enc_clock_gate u_gate (
      .clk(clk),
      .enable(queue_push && queue_tail == QUEUE_BITS'(k)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[k] <= read_data;
    end
  end

  logic beat_clk;

  enc_clock_gate u_beat_gate (
    .clk(clk),
    .enable(to_beat),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_data_o <= '0;
    end else begin
      res_data_o <= beat_data;
    end
  end

endmodule
