  // the model's burst scenario: every channel started by one trigger, storing in lockstep
  task automatic frames_model_burst();
    int length;
    logic [31:0] stamps[$];
    logic [31:0] stamp;
    logic [31:0] status;
    longint lost;

    fresh_core();
    load_expected({cases_dir, "/model/burst.exp"});
    for (int c = 0; c < CHANNELS; c++) begin
      results.forget(c);
      load_image(c, {cases_dir, "/ucode/burst.hex"}, length);
      set_reg(c, REG_LINECFG, 32'h4);
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h8);
    end
    pulse_trigger(0, stamp);
    stamps.push_back(stamp);
    cycles(600);
    lost = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      void'(compare_channel(c, stamps, "burst", lost));
      get_reg(c, REG_STATUS, status);
      check(!status[ST_OVERFLOW], $sformatf("burst: channel %0d overflowed at the burst limit", c));
    end
  endtask

  task automatic frames_model_overflow();
    int length;
    logic [31:0] stamps[$];
    logic [31:0] stamp;
    logic [31:0] status;
    longint lost;
    longint start;

    fresh_core();
    load_expected({cases_dir, "/model/overflow.exp"});
    results.forget(6);
    load_image(6, {cases_dir, "/ucode/overflow.hex"}, length);
    ring.write(top_addr(TOP_START_SEL + 13'd6), 32'h8);
    results.ready_mode = 2;
    start_channel(6);
    start = edge_count;
    while (edge_count < start + 3000)
      @(negedge clk);
    get_reg(6, REG_STATUS, status);
    check(status[ST_OVERFLOW], "overflow: OVERFLOW is not set after the region filled");
    results.ready_mode = 0;
    while (edge_count < start + 4990)
      @(negedge clk);
    pulse_trigger(0, stamp);
    stamps.push_back(stamp);
    while (edge_count < start + 6000)
      @(negedge clk);
    lost = 0;
    void'(compare_channel(6, stamps, "overflow", lost));
    check(results.gap_count[6] > 0, "overflow: no gap in the sequence numbers");

    // OVERFLOW is sticky until written with 1
    wait_stopped(6);
    get_reg(6, REG_STATUS, status);
    check(status[ST_OVERFLOW], "overflow: OVERFLOW cleared itself");
    set_reg(6, REG_STATUS, 32'h2);
    get_reg(6, REG_STATUS, status);
    check(!status[ST_OVERFLOW], "overflow: writing 1 did not clear OVERFLOW");
    results.ready_mode = 1;
  endtask

  task automatic frames_model_stop();
    int length;
    logic [31:0] stamps[$];
    longint lost;
    longint start;

    fresh_core();
    load_expected({cases_dir, "/model/stop.exp"});
    results.forget(9);
    load_image(9, {cases_dir, "/ucode/stop.hex"}, length);
    start_channel(9);
    start = edge_count;
    while (edge_count < start + 200)
      @(negedge clk);
    stop_channel(9);
    while (edge_count < start + 400)
      @(negedge clk);
    start_channel(9);
    while (edge_count < start + 600)
      @(negedge clk);
    stop_channel(9);
    cycles(200);
    lost = 0;
    void'(compare_channel(9, stamps, "stop", lost));
  endtask

  // start timing: a trigger sampled at E0 runs the first instruction in the cycle of E4
  task automatic frames_trigger_start();
    logic [31:0] words[$];
    logic [31:0] stamp;
    logic [31:0] trig_ts;
    bit ok;

    fresh_core();
    words = '{ctl(FN_STAMP), store(S_TS), commit(8'h5A), stop()};
    load_broadcast(words);
    ring.write(broadcast_reg(REG_LINECFG), 32'h4);
    for (int c = 0; c < CHANNELS; c++) begin
      results.forget(c);
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'hD);
    end
    pulse_trigger(5, stamp);
    cycles(100);
    ring.read(top_addr(TOP_TRIG_TS + 13'd5), trig_ts);
    check(trig_ts == stamp, $sformatf("TRIG_TS[5] is %h, the time base at E0 was %h", trig_ts, stamp));
    for (int c = 0; c < CHANNELS; c++) begin
      results.wait_frames(c, 1, 100, ok);
      if (!ok)
        fail($sformatf("trigger start: no frame from channel %0d", c));
      else
        check(results.frames[c][0].words[0] == stamp + 3,
              $sformatf("trigger start: channel %0d stamped %h, E0 was %h (STAMP first, expected E0 + 3)", c,
                        results.frames[c][0].words[0], stamp));
    end
  endtask

  // stores and a commit still queued when a STOP runs: the frame is published
  // whole and the stop finds no open frame, so no SEQ value is spent. Stores
  // with no commit are discarded by the stop, which spends one.
  task automatic frames_stop_with_queue();
    logic [31:0] closed[$];
    logic [31:0] open[$];
    logic [31:0] seq;
    logic [31:0] stamp;
    int channels;

    fresh_core();
    channels = PART_CHANNELS;
    closed = '{store(S_IMM, 16'h0001), store(S_IMM, 16'h0002), store(S_IMM, 16'h0003), commit(8'h55), stop()};
    open = '{store(S_IMM, 16'h0004), store(S_IMM, 16'h0005), stop()};
    for (int c = 0; c < channels; c++) begin
      results.forget(c);
      set_reg(c, REG_LINECFG, 32'h4);
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h8);
    end

    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < channels; c++)
        load_program(c, round == 1 ? open : closed);
      pulse_trigger(0, stamp);
      cycles(60);
      wait_all_stopped(0, channels - 1);
      for (int c = 0; c < channels; c++) begin
        get_reg(c, REG_SEQ, seq);
        check(seq == round + 1, $sformatf("stop with a queue, round %0d: channel %0d SEQ is %0d", round,
                                                      c, seq));
        check(results.frames[c].size() == (round == 0 ? 1 : round == 1 ? 1 : 2),
              $sformatf("stop with a queue, round %0d: channel %0d published %0d frames", round, c,
                        results.frames[c].size()));
      end
    end
    for (int c = 0; c < channels; c++)
      for (int i = 0; i < results.frames[c].size(); i++) begin
        frame_t frame;
        frame = results.frames[c][i];
        check(frame.length == 3 && frame.status == 8'h55 && frame.words[0] == 1 && frame.words[2] == 3,
              $sformatf("stop with a queue: channel %0d published length %0d status %h", c, frame.length,
                        frame.status));
        check(frame.seq == (i == 0 ? 0 : 2), $sformatf("stop with a queue: channel %0d frame %0d has SEQ %0d", c, i,
                                                        frame.seq));
      end
  endtask

  // a ring stop at each cycle across a burst of three stores and a commit
  task automatic frames_stop_sweep();
    logic [31:0] words[$];
    logic [31:0] seq;
    logic [31:0] previous;
    int channel;
    int published;
    int discarded;
    int untouched;

    fresh_core();
    channel = 4;
    words = '{
      ldi(D_TIMER, 16'd50),
      wait_for(EV_TIMER),
      store(S_IMM, 16'h0011),
      store(S_IMM, 16'h0022),
      store(S_IMM, 16'h0033),
      commit(8'h66),
      ldi(D_TIMER, 16'd200),
      wait_for(EV_TIMER),
      stop()
    };
    load_program(channel, words);
    results.forget(channel);
    previous = 0;
    published = 0;
    discarded = 0;
    untouched = 0;
    for (int offset = 0; offset < 24; offset++) begin
      int frames_before;
      frames_before = results.frames[channel].size();
      start_channel(channel);
      cycles(offset);
      ring.write(reg_addr(channel, REG_CTRL), 32'h2);
      wait_stopped(channel);
      cycles(40);
      get_reg(channel, REG_SEQ, seq);
      if (verbose)
        $display("stop sweep, offset %0d: SEQ %0d, %0d frames", offset, seq, results.frames[channel].size());
      if (results.frames[channel].size() > frames_before) begin
        frame_t frame;
        frame = results.frames[channel][results.frames[channel].size() - 1];
        published++;
        check(results.frames[channel].size() == frames_before + 1, "stop sweep: more than one frame");
        check(frame.length == 3 && frame.words[0] == 32'h11 && frame.words[1] == 32'h22 && frame.words[2] == 32'h33,
              $sformatf("stop sweep, offset %0d: a frame of length %0d was published", offset, frame.length));
        check(frame.seq == previous && seq == previous + 1,
              $sformatf("stop sweep, offset %0d: frame SEQ %0d and SEQ %0d after %0d", offset, frame.seq, seq, previous));
      end else begin
        if (seq == previous + 1)
          discarded++;
        else
          untouched++;
        check(seq == previous || seq == previous + 1,
              $sformatf("stop sweep, offset %0d: SEQ went from %0d to %0d with no frame", offset, previous, seq));
      end
      previous = seq;
    end
    $display("stop sweep: %0d stops before the first store, %0d open frames discarded, %0d frames published",
             untouched, discarded, published);
    check(published > 0 && discarded > 0 && untouched > 0, "stop sweep did not reach every side of the burst");
  endtask

  // a frame of no words, the open-frame condition, and a frame read back over the ring
  task automatic frames_small(input int channel);
    logic [31:0] words[$];
    logic [31:0] stored[$];
    bit ok;

    fresh_core();
    words = '{
      branch(C_OPEN, 4),
      store(S_IMM, 16'h00A1),
      branch(C_OPEN, 5),
      store(S_IMM, 16'h0BAD),
      stop(),
      commit(8'h21),
      commit(8'h12),
      store(S_IMM, 16'h0011),
      store(S_IMM, 16'h0022),
      store(S_IMM, 16'h0033),
      commit(8'h44),
      stop()
    };
    load_program(channel, words);
    results.forget(channel);
    results.ready_mode = 2;
    start_channel(channel);
    wait_stopped(channel);

    // the region holds headers and words in order from its first word
    stored = '{32'h0000_2101, 32'h0000_00A1, 32'h0001_1200, 32'h0002_4403, 32'h11, 32'h22, 32'h33};
    foreach (stored[i])
      ring.read_expect(fbuf_addr(channel / PART_CHANNELS, 128 * (channel % PART_CHANNELS) + i), stored[i],
                       $sformatf("frame buffer word %0d of channel %0d", i, channel));
    results.ready_mode = 1;
    results.wait_frames(channel, 3, 200, ok);
    if (!ok)
      fail($sformatf("small frames: channel %0d delivered %0d of 3 frames", channel, results.frames[channel].size()));
    else begin
      check(results.frames[channel][0].status == 8'h21 && results.frames[channel][0].length == 1 &&
            results.frames[channel][0].words[0] == 32'hA1, "small frames: the frame opened by a store");
      check(results.frames[channel][1].status == 8'h12 && results.frames[channel][1].length == 0 &&
            results.frames[channel][1].seq == 1, "small frames: the frame of no words");
      check(results.frames[channel][2].status == 8'h44 && results.frames[channel][2].length == 3 &&
            results.frames[channel][2].seq == 2, "small frames: the frame after the empty one");
    end
  endtask

  // Every region filled to its last word with res_ready_i held low. A frame
  // whose header and 127 words fill the region drops its 128th store, and a
  // frame closed at 127 words leaves no room for the header and first word of
  // the next. Both frames that lost a store are discarded by their commits,
  // and only the frame of 126 words comes out once the stream is released.
  task automatic frames_region_full();
    logic [31:0] words[$];
    int loop;

    fresh_core();
    words = '{ldi(4'd0, 16'd32)};
    loop = words.size();
    for (int k = 0; k < 4; k++)
      words.push_back(store(S_IMM, 16'h00A1 + 16'(k)));
    words.push_back(ldi(D_TIMER, 16'd12));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(djnz(0, loop));
    words.push_back(commit(8'hA0));
    words.push_back(ldi(D_TIMER, 16'd12));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(ldi(4'd0, 16'd31));
    loop = words.size();
    for (int k = 0; k < 4; k++)
      words.push_back(store(S_IMM, 16'h00B1 + 16'(k)));
    words.push_back(ldi(D_TIMER, 16'd12));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(djnz(0, loop));
    words.push_back(store(S_IMM, 16'h00B5));
    words.push_back(store(S_IMM, 16'h00B6));
    words.push_back(commit(8'hB0));
    words.push_back(ldi(D_TIMER, 16'd12));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(store(S_IMM, 16'h0BAD));
    words.push_back(commit(8'hB1));
    words.push_back(stop());
    load_broadcast(words);
    ring.write(broadcast_reg(REG_LINECFG), 32'h4);
    for (int c = 0; c < CHANNELS; c++)
      results.forget(c);
    results.ready_mode = 2;
    start_now(ALL_MASK);
    cycles(1400);
    wait_all_stopped(0, CHANNELS - 1);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] status;
      get_reg(c, REG_STATUS, status);
      check(status[ST_OVERFLOW], $sformatf("full region: channel %0d OVERFLOW is not set", c));
      ring.read_expect(reg_addr(c, REG_SEQ), 32'd3, $sformatf("full region: channel %0d SEQ", c));
    end

    // the packer reads a word every four cycles, so a partition drains its
    // four regions in about 2,000 cycles
    results.ready_mode = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      bit ok;
      results.wait_frames(c, 1, 2500, ok);
    end
    cycles(100);
    for (int c = 0; c < CHANNELS; c++) begin
      frame_t frame;
      int wrong;
      if (results.frames[c].size() != 1) begin
        fail($sformatf("full region: channel %0d delivered %0d frames, expected only SEQ 1", c, results.frames[c].size()));
        continue;
      end
      frame = results.frames[c][0];
      wrong = 0;
      for (int i = 0; i < frame.words.size(); i++)
        if (frame.words[i] != (i < 124 ? 32'h00B1 + 32'(i % 4) : 32'h00B5 + 32'(i - 124)))
          wrong++;
      check(frame.seq == 1 && frame.status == 8'hB0 && frame.length == 126 && wrong == 0,
            $sformatf("full region: channel %0d frame SEQ %0d status %h length %0d with %0d words wrong", c, frame.seq,
                      8'(frame.status), frame.length, wrong));
    end
    results.ready_mode = 1;
  endtask

  task automatic test_frames();
    // also the last local channel, whose region ends the frame buffer
    frames_small(1);
    frames_small(CHANNELS - 1);
    frames_trigger_start();
    frames_model_burst();
    frames_stop_with_queue();
    frames_model_stop();
    frames_stop_sweep();
    frames_region_full();
    frames_model_overflow();
  endtask
