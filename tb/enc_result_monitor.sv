module enc_result_monitor
  import enc_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] data,
  input  logic        valid,
  input  logic        last,
  output logic        ready
);

  // ready policy: 0 always ready, 1 random, 2 held low, 3 runs as a DMA shows
  // them, low for 1 to 8 cycles and high for 3 to 24 (75% on average)
  int ready_mode = 0;
  int ready_percent = 70;
  int ready_run = 0;
  bit ready_level = 1'b1;
  bit verbose = 1'b0;

  int errors = 0;
  string first_error = "";
  time first_error_time = 0;

  frame_t frames[SLOTS][$];
  int frame_count[SLOTS];
  int gap_count[SLOTS];
  int next_seq[SLOTS];
  bit seen_channel[SLOTS];
  longint beats = 0;
  longint cycle = 0;
  longint last_beat_cycle[SLOTS];

  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  bit          in_frame;
  int          words_left;
  frame_t      current;

  function automatic void fail(input string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
      first_error_time = $time;
    end
    $display("%0t ERROR result: %s", $time, text);
  endfunction

  function automatic void clear_channels();
    foreach (frames[c]) begin
      frames[c].delete();
      frame_count[c] = 0;
      gap_count[c] = 0;
      next_seq[c] = 0;
      seen_channel[c] = 1'b0;
      last_beat_cycle[c] = -1;
    end
  endfunction

  function automatic void forget(input int channel);
    frames[channel].delete();
  endfunction

  // sequence numbers restart at 0 after rst_n
  function automatic void restart_sequences();
    foreach (next_seq[c]) begin
      next_seq[c] = 0;
      seen_channel[c] = 1'b0;
    end
  endfunction

  initial begin
    verbose = $test$plusargs("verbose");
    ready = 1'b0;
    held_valid = 1'b0;
    in_frame = 1'b0;
    clear_channels();
  end

  always @(negedge rst_n) begin
    held_valid <= 1'b0;
    in_frame <= 1'b0;
    restart_sequences();
  end

  // nothing is judged before rst_n has acted once, because the design starts
  // from a random state. During rst_n the output must already be 0 at the
  // first edge after the assertion.
  bit reset_done = 1'b0;
  bit in_reset = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (in_reset && valid !== 1'b0)
        fail("res_valid_o is not 0 during rst_n");
      in_reset <= 1'b1;
      reset_done <= 1'b1;
      held_valid <= 1'b0;
      in_frame <= 1'b0;
    end else if (reset_done) begin
      in_reset <= 1'b0;
      if (valid !== 1'b0 && valid !== 1'b1)
        fail("res_valid_o is unknown");
      if (held_valid && !(valid === 1'b1 && data === held_data && last === held_last))
        fail($sformatf("beat changed before it was taken: valid %b data %h last %b, held %h last %b",
                       valid, data, last, held_data, held_last));
      held_valid <= valid && !ready;
      held_data <= data;
      held_last <= last;
      if (valid === 1'b1 && ready)
        take(data, last);
    end
  end

  // ready changes after the edge
  always @(posedge clk) begin
    case (ready_mode)
      0: ready <= 1'b1;
      1: ready <= ($urandom_range(99) < ready_percent);
      3: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? $urandom_range(24, 3) : $urandom_range(8, 1);
        end
        ready_run--;
        ready <= ready_level;
      end
      default: ready <= 1'b0;
    endcase
  end

  function automatic void take(input logic [63:0] beat, input logic is_last);
    beats++;
    if (!in_frame) begin
      current = new();
      current.channel = int'(beat[35:32]);
      current.seq = int'(beat[31:16]);
      current.status = int'(beat[15:8]);
      current.length = int'(beat[7:0]);
      if (beat[63:36] != 28'd0)
        fail($sformatf("header beat %h has bits above the channel set", beat));
      if (current.channel >= CHANNELS)
        fail($sformatf("header beat %h names channel %0d", beat, current.channel));
      words_left = current.length;
      if ((current.length == 0) != is_last)
        fail($sformatf("header of channel %0d seq %0d length %0d has res_last_o %b", current.channel,
                       current.seq, current.length, is_last));
      if (current.length == 0)
        finish_frame();
      else
        in_frame = 1'b1;
    end else begin
      current.words.push_back(beat[31:0]);
      words_left--;
      if (words_left > 0) begin
        current.words.push_back(beat[63:32]);
        words_left--;
      end else if (beat[63:32] != 32'd0)
        fail($sformatf("odd last word of channel %0d seq %0d has %h above it", current.channel,
                       current.seq, beat[63:32]));
      if ((words_left == 0) != is_last)
        fail($sformatf("channel %0d seq %0d: res_last_o %b with %0d words left", current.channel,
                       current.seq, is_last, words_left));
      if (is_last || words_left == 0) begin
        in_frame = 1'b0;
        finish_frame();
      end
    end
  endfunction

  function automatic void finish_frame();
    int c;
    c = current.channel;
    current.done_at = $time;
    current.done_cycle = cycle;
    if (seen_channel[c] && current.seq != (next_seq[c] & 16'hffff)) begin
      if (((current.seq - next_seq[c]) & 16'hffff) > 16'h8000)
        fail($sformatf("channel %0d: sequence number went back from %0d to %0d", c, next_seq[c] - 1,
                       current.seq));
      gap_count[c]++;
    end else if (!seen_channel[c] && current.seq != 0)
      gap_count[c]++;
    seen_channel[c] = 1'b1;
    next_seq[c] = (current.seq + 1) & 16'hffff;
    frame_count[c]++;
    last_beat_cycle[c] = cycle;
    frames[c].push_back(current);
    if (verbose) begin
      string text;
      text = "";
      foreach (current.words[i])
        text = {text, $sformatf(" %h", current.words[i])};
      $display("%0t frame ch %0d seq %0d status %h length %0d:%s", $time, c, current.seq, current.status,
               current.length, text);
    end
  endfunction

  task automatic wait_frames(input int channel, input int count, input int timeout_cycles, output bit ok);
    int waited;
    waited = 0;
    while (frames[channel].size() < count && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    ok = frames[channel].size() >= count;
  endtask

endmodule
