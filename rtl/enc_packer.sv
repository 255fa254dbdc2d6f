module enc_packer
  import enc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 part_id,

  // committed frames
  input  logic [CHANNELS-1:0]        frame_ready,
  output logic                       release_valid,
  output logic [CHAN_BITS-1:0]       release_chan,
  output logic [7:0]                 release_words,

  // the write that port A takes at the next edge
  input  logic                       a_write_next,
  input  logic [FBUF_ABITS-1:0]      a_addr_next,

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
  localparam int DEPTH = 4;

  typedef enum logic [1:0] {
    IDLE,
    HEADER,
    PAYLOAD
  } state_t;

  // frame reader
  state_t                               state;
  logic [CHANNELS-1:0][OFFSET_BITS-1:0] read_ptr;
  logic [CHAN_BITS-1:0]                 current;
  logic [OFFSET_BITS-1:0]               offset;
  logic [7:0]                           remaining;
  logic [7:0]                           frame_words;
  logic                                 header_issued;
  logic                                 ring_busy;

  // read pipeline: pins, macro, data register
  logic [2:0]                           tag_valid;
  logic [2:0]                           tag_ring;
  logic [2:0]                           tag_header;
  logic [2:0]                           tag_last;
  logic [2:0][CHAN_BITS-1:0]            tag_chan;
  logic [31:0]                          read_data;

  // word queue ahead of the beat register
  logic [DEPTH-1:0][31:0]               word_data;
  logic [DEPTH-1:0]                     word_header;
  logic [DEPTH-1:0]                     word_last;
  logic [DEPTH-1:0][CHAN_BITS-1:0]      word_chan;
  logic [3:0]                           global_chan;
  logic [1:0]                           word_head;
  logic [1:0]                           word_tail;
  logic [2:0]                           word_count;

  logic                                 collision;
  logic                                 ring_issue;
  logic                                 frame_issue;
  logic                                 in_flight_room;
  logic [2:0]                           in_flight;
  logic [CHAN_BITS-1:0]                 next_chan;
  logic                                 next_found;
  logic                                 push_word;
  logic [1:0]                           pop_words;
  logic                                 beat_ready;
  logic [63:0]                          beat_data;
  logic                                 beat_last;
  logic                                 beat_load;
  logic [1:0]                           second;

  // round robin by frame
  always_comb begin
    next_chan = '0;
    next_found = 1'b0;
    for (int step = 1; step <= CHANNELS; step++) begin
      logic [CHAN_BITS-1:0] index;
      index = current + CHAN_BITS'(step);
      if (!next_found && frame_ready[index]) begin
        next_chan = index;
        next_found = 1'b1;
      end
    end
  end

  // Port B goes to a ring read unless port A writes that word at the same
  // edge, because the macro has no collision handling. The packer stands
  // back while a ring read waits, which keeps the compare off its state.
  assign collision = a_write_next && a_addr_next == ring_read_addr;
  assign ring_issue = ring_read_req && !ring_busy && !collision;

  assign in_flight = 3'(tag_valid[0] && !tag_ring[0]) + 3'(tag_valid[1] && !tag_ring[1])
                     + 3'(tag_valid[2] && !tag_ring[2]);
  assign in_flight_room = word_count + in_flight < 3'(DEPTH);
  assign frame_issue = !(ring_read_req && !ring_busy) && in_flight_room
                       && (state == HEADER && !header_issued || state == PAYLOAD && remaining != 8'd0);

  // port B pins, no reset
  always_ff @(posedge clk) begin
    b_read <= ring_issue || frame_issue;
    b_addr <= ring_issue ? ring_read_addr : {current, offset};
  end

  // The macro data is registered with nothing ahead of the register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= b_rdata;
    end
  end

  assign ring_read_done = tag_valid[2] && tag_ring[2];
  assign ring_read_data = read_data;

  // frame reader
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      read_ptr <= '0;
      current <= '0;
      offset <= '0;
      remaining <= '0;
      frame_words <= '0;
      header_issued <= 1'b0;
      ring_busy <= 1'b0;
      release_valid <= 1'b0;
      release_chan <= '0;
      release_words <= '0;
      tag_valid <= '0;
      tag_ring <= '0;
      tag_header <= '0;
      tag_last <= '0;
      tag_chan <= '0;
    end else begin
      release_valid <= 1'b0;

      tag_valid <= {tag_valid[1:0], ring_issue || frame_issue};
      tag_ring <= {tag_ring[1:0], ring_issue};
      tag_header <= {tag_header[1:0], state == HEADER};
      tag_last <= {tag_last[1:0], state == PAYLOAD && remaining == 8'd1};
      tag_chan <= {tag_chan[1:0], current};

      if (ring_issue) begin
        ring_busy <= 1'b1;
      end else if (ring_read_done) begin
        ring_busy <= 1'b0;
      end

      case (state)
        // the fbuf counts lag a release by one cycle
        IDLE: begin
          if (next_found && !release_valid) begin
            state <= HEADER;
            current <= next_chan;
            offset <= read_ptr[next_chan];
            header_issued <= 1'b0;
          end
        end
        HEADER: begin
          if (frame_issue) begin
            header_issued <= 1'b1;
            offset <= offset + 1'b1;
          end
          if (tag_valid[2] && tag_header[2] && !tag_ring[2]) begin
            remaining <= read_data[7:0];
            frame_words <= read_data[7:0] + 8'd1;
            if (read_data[7:0] == 8'd0) begin
              state <= IDLE;
              release_valid <= 1'b1;
              release_chan <= current;
              release_words <= 8'd1;
              read_ptr[current] <= offset;
            end else begin
              state <= PAYLOAD;
            end
          end
        end
        PAYLOAD: begin
          if (frame_issue) begin
            remaining <= remaining - 8'd1;
            offset <= offset + 1'b1;
            if (remaining == 8'd1) begin
              state <= IDLE;
              release_valid <= 1'b1;
              release_chan <= current;
              release_words <= frame_words;
              read_ptr[current] <= offset + 1'b1;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // beats from the word queue
  assign second = word_head + 2'd1;
  assign push_word = tag_valid[2] && !tag_ring[2];

  // channels are numbered densely across the partitions
  assign global_chan = 4'(part_id) * 4'(CHANNELS) + 4'(word_chan[word_head]);

  always_comb begin
    beat_ready = 1'b0;
    beat_data = '0;
    beat_last = 1'b0;
    pop_words = 2'd0;
    if (word_count != 3'd0) begin
      if (word_header[word_head]) begin
        beat_ready = 1'b1;
        beat_data = {28'd0, global_chan, word_data[word_head]};
        beat_last = word_data[word_head][7:0] == 8'd0;
        pop_words = 2'd1;
      end else if (word_last[word_head]) begin
        beat_ready = 1'b1;
        beat_data = {32'd0, word_data[word_head]};
        beat_last = 1'b1;
        pop_words = 2'd1;
      end else if (word_count >= 3'd2) begin
        beat_ready = 1'b1;
        beat_data = {word_data[second], word_data[word_head]};
        beat_last = word_last[second];
        pop_words = 2'd2;
      end
    end
  end

  assign beat_load = beat_ready && (!res_valid_o || res_ready_i);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data <= '0;
      word_header <= '0;
      word_last <= '0;
      word_chan <= '0;
      word_head <= '0;
      word_tail <= '0;
      word_count <= '0;
      res_data_o <= '0;
      res_valid_o <= 1'b0;
      res_last_o <= 1'b0;
    end else begin
      if (push_word) begin
        word_data[word_tail] <= read_data;
        word_header[word_tail] <= tag_header[2];
        word_last[word_tail] <= tag_last[2];
        word_chan[word_tail] <= tag_chan[2];
        word_tail <= word_tail + 2'd1;
      end

      if (beat_load) begin
        word_head <= word_head + pop_words;
      end
      word_count <= word_count + 3'(push_word) - (beat_load ? 3'(pop_words) : 3'd0);

      if (beat_load) begin
        res_valid_o <= 1'b1;
        res_data_o <= beat_data;
        res_last_o <= beat_last;
      end else if (res_ready_i) begin
        res_valid_o <= 1'b0;
      end
    end
  end

endmodule
