  // The design plan's worst case has all sixteen channels run the SSI program
  // in lockstep at the model's shortest period. The model reaches that period
  // with a trigger already pending whenever the program returns to its wait,
  // so a rising edge on trig_i[0] comes every 8 cycles after the first.
  localparam int RATE_FRAMES = 64;
  localparam int RATE_PERIOD = 226;
  localparam int RATE_TRIGGER_STEP = 8;

  // the model's frame, stamped 3 cycles after the trigger and 206 cycles later
  localparam int RATE_FIRST_STAMP = 3;
  localparam int RATE_SPAN = 206;
  localparam int RATE_LENGTH = 4;
  localparam logic [7:0] RATE_STATUS = 8'h31;

  // packer cycles of a frame of L words while res_ready_i stays 1
  function automatic int packer_cycles(input int length);
    return 4 * length + 7;
  endfunction

  function automatic logic [31:0] gray_of(input logic [47:0] position);
    return 32'(position ^ (position >> 1));
  endfunction

  task automatic rate_frames_right(input logic [31:0] first_stamp, input bit checkers);
    for (int c = 0; c < CHANNELS; c++) begin
      int wrong;
      wrong = 0;
      check(results.frames[c].size() == RATE_FRAMES,
            $sformatf("rate: channel %0d delivered %0d frames, expected %0d", c, results.frames[c].size(), RATE_FRAMES));
      check(frames_started[c] == RATE_FRAMES,
            $sformatf("rate: encoder %0d served %0d frames, expected %0d", c, frames_started[c], RATE_FRAMES));
      check(results.gap_count[c] == 0, $sformatf("rate: channel %0d skipped SEQ %0d times", c, results.gap_count[c]));
      for (int k = 0; k < results.frames[c].size() && k < positions_sent[c].size(); k++) begin
        frame_t frame;
        logic [31:0] start;
        string difference;
        frame = results.frames[c][k];
        start = first_stamp + RATE_FIRST_STAMP + RATE_PERIOD * k;
        difference = "";
        if (frame.seq != k || frame.status != RATE_STATUS || frame.length != RATE_LENGTH)
          difference = $sformatf("header seq %0d status %h length %0d, expected seq %0d status %h length %0d",
                                 frame.seq, frame.status, frame.length, k, RATE_STATUS, RATE_LENGTH);
        else if (frame.words[0] !== start)
          difference = $sformatf("start stamp %h, expected %h", frame.words[0], start);
        else if (frame.words[1] !== positions_sent[c][k][31:0])
          difference = $sformatf("position %h, the encoder sent %h", frame.words[1], positions_sent[c][k][31:0]);
        else if (frame.words[2] !== gray_of(positions_sent[c][k]))
          difference = $sformatf("RX %h, the encoder sent %h", frame.words[2], gray_of(positions_sent[c][k]));
        else if (frame.words[3] !== start + RATE_SPAN)
          difference = $sformatf("end stamp %h, expected %h", frame.words[3], start + RATE_SPAN);
        if (difference != "") begin
          if (wrong == 0)
            fail($sformatf("rate: channel %0d frame %0d: %s", c, k, difference));
          wrong++;
        end
      end
      if (checkers)
        check(positions_matched[c] == RATE_FRAMES,
              $sformatf("rate: channel %0d sent %0d positions on pos_*, expected %0d", c, positions_matched[c],
                        RATE_FRAMES));
    end
  endtask

  // The four frames of a partition that one trigger starts are committed
  // within a few cycles, so from the second on the packer takes each as soon
  // as the one before has left, and the distance between their last beats is
  // the packer's cycles for the later frame. The first frame of each burst
  // waits for its commit and is not measured. The merge may hold a partition's
  // res_ready_i low while it sends another partition's frame, and such frames
  // are counted apart.
  task automatic rate_packer_cycles(output int most, output int measured, output int held_back);
    most = 0;
    measured = 0;
    held_back = 0;
    for (int p = 0; p < PARTS; p++) begin
      int wrong;
      wrong = 0;
      check(part_frames[p].size() == PART_CHANNELS * RATE_FRAMES,
            $sformatf("rate: partition %0d sent %0d frames at its result port, expected %0d", p, part_frames[p].size(),
                      PART_CHANNELS * RATE_FRAMES));
      for (int n = 1; n < part_frames[p].size(); n++) begin
        part_frame_t frame;
        longint distance;
        frame = part_frames[p][n];
        distance = frame.last_edge - part_frames[p][n - 1].last_edge;
        if (distance >= RATE_PERIOD / 2)
          continue;
        measured++;
        if (!frame.ready_held)
          held_back++;
        if (distance > most)
          most = int'(distance);
        if (distance != packer_cycles(frame.length)) begin
          if (wrong == 0)
            fail($sformatf("rate: partition %0d frame %0d (channel %0d, %0d words) took the packer %0d cycles, expected %0d",
                           p, n, frame.channel, frame.length, distance, packer_cycles(frame.length)));
          wrong++;
        end
      end
    end
    check(measured == PARTS * (PART_CHANNELS - 1) * RATE_FRAMES,
          $sformatf("rate: %0d frames measured at the partitions' result ports, expected %0d", measured,
                    PARTS * (PART_CHANNELS - 1) * RATE_FRAMES));
  endtask

  // cycles from each frame's end stamp to its last beat on the top's res_*
  function automatic int rate_delivery_cycles();
    int most;
    most = 0;
    for (int c = 0; c < CHANNELS; c++)
      foreach (results.frames[c][k])
        if (results.frames[c][k].words.size() == RATE_LENGTH
            && int'(results.frames[c][k].done_cycle - longint'(results.frames[c][k].words[3])) > most)
          most = int'(results.frames[c][k].done_cycle - longint'(results.frames[c][k].words[3]));
    return most;
  endfunction

  // One pass of the worst case. With stall set the DMA takes beats in runs,
  // 75% of the cycles on average (results monitor, ready mode 3), and the
  // figures of the pass are named with _stalled. +poke=IMAGE loads another
  // program into channel +poke_channel=N after the SSI program. The checkers
  // inside the design exist only in the builds of tb.mk, so sign-off's own
  // build checks the frames, SEQ and OVERFLOW alone.
  task automatic rate_pass(input bit stall);
    logic [31:0] words[$];
    logic [31:0] first_stamp;
    logic [31:0] stamp;
    longint first;
    longint last_trigger;
    string poke;
    string suffix;
    int poke_channel;
    int length;
    int overflows;
    int delivered;
    int most;
    int measured;
    int held_back;
    bit checkers;

    suffix = stall ? "_stalled" : "";
    checkers = part_watchers != 0 || sequencers_watched != 0;
    if (checkers)
      check(part_watchers == PARTS && sequencers_watched == CHANNELS,
            $sformatf("rate: %0d partition and %0d sequencer watchers are built in, expected %0d and %0d",
                      part_watchers, sequencers_watched, PARTS, CHANNELS));
    else
      $display("rate: no checkers inside the design in this build, so pos_* and the packers are not checked");

    // set-up
    read_image({cases_dir, "/ucode/ssi.hex"}, words);
    load_broadcast(words);
    poke_channel = 0;
    if ($value$plusargs("poke=%s", poke)) begin
      void'($value$plusargs("poke_channel=%d", poke_channel));
      load_image(poke_channel, poke, length);
    end
    ring.write(broadcast_reg(REG_DELAY), 32'd5);
    for (int c = 0; c < CHANNELS; c++) begin
      encoder(c, MODE_SSI);
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h8);
    end
    ring.write(top_addr(TOP_IRQ_ENABLE), 32'h0);
    ring.write(broadcast_reg(REG_CTRL), 32'h1);
    cycles(40);
    for (int c = 0; c < CHANNELS; c++) begin
      results.forget(c);
      results.gap_count[c] = 0;
      positions_matched[c] = 0;
      overflow_cycles[c] = 0;
    end
    foreach (part_frames[p])
      part_frames[p].delete();
    results.ready_mode = stall ? 3 : 0;

    // Triggers stop before the last frame's wait, so each channel runs
    // exactly RATE_FRAMES frames.
    first = edge_count + 20;
    raise_trigger(0, first, 4, first_stamp);
    last_trigger = first + RATE_PERIOD * (RATE_FRAMES - 1) - 3 * RATE_TRIGGER_STEP;
    for (longint at = first + RATE_TRIGGER_STEP; at <= last_trigger; at += RATE_TRIGGER_STEP)
      raise_trigger(0, at, 4, stamp);
    while (edge_count < first + RATE_PERIOD * RATE_FRAMES + 600)
      @(negedge clk);
    results.ready_mode = 0;
    cycles(200);

    // results
    rate_frames_right(first_stamp, checkers);
    overflows = 0;
    delivered = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] status;
      logic [31:0] seq;
      get_reg(c, REG_STATUS, status);
      get_reg(c, REG_SEQ, seq);
      delivered += results.frames[c].size();
      if (status[ST_OVERFLOW] || overflow_cycles[c] != 0)
        overflows++;
      check(!status[ST_OVERFLOW], $sformatf("rate: channel %0d reads OVERFLOW", c));
      check(overflow_cycles[c] == 0,
            $sformatf("rate: channel %0d showed OVERFLOW to its sequencer in %0d cycles", c, overflow_cycles[c]));
      check(seq == RATE_FRAMES, $sformatf("rate: channel %0d reads SEQ %0d, expected %0d", c, seq, RATE_FRAMES));
    end
    $display("FIGURE rate%s_frames %0d", suffix, delivered);
    $display("FIGURE rate%s_overflow_channels %0d", suffix, overflows);
    $display("FIGURE rate%s_delivery_cycles %0d", suffix, rate_delivery_cycles());
    if (!stall && checkers) begin
      rate_packer_cycles(most, measured, held_back);
      $display("FIGURE rate_packer_cycles %0d", most);
      $display("FIGURE rate_frames_held_back %0d", held_back);
    end

    ring.write(broadcast_reg(REG_CTRL), 32'h2);
    wait_all_stopped(0, CHANNELS - 1);
  endtask

  task automatic test_rate();
    int stall;
    stall = 0;
    void'($value$plusargs("stall=%d", stall));
    rate_pass(stall != 0);
  endtask
