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
    frames_ring_reads();
    frames_settings_around_start();
    frames_stop_across_sets();
    frames_freed_words();
    frames_merge_waiting(7);
    frames_merge_waiting(6);
    frames_merge_period(12, 329, 24);
    frames_merge_period(32, 596, 8);
  endtask

  // Ring reads of the frame buffer while the packer pairs beats. Channels 4
  // to 6 send two frames of twelve words each, started by a trigger that
  // moves by one cycle from step to step, while the ring reads words of
  // channel 7's region back to back from the same phase of both clocks. The
  // reads must return the stored words and every frame must arrive whole,
  // with res_ready_i at 1, at random and held at 0 for a while.
  localparam int PAIRING_FIRST = 4;
  localparam int PAIRING_WORDS = 12;
  localparam int PAIRING_STORED = 40;

  function automatic logic [31:0] pairing_word(input int channel, input int index);
    return {8'hC0 + 8'(channel), 8'h5A, 16'(index + 1)};
  endfunction

  task automatic frames_ring_reads();
    logic [31:0] words[$];
    longint reference;
    int period;
    int part;
    int static_channel;
    int reads;

    fresh_core();
    part = PAIRING_FIRST / PART_CHANNELS;
    static_channel = PAIRING_FIRST + 3;

    // the region read by the ring: one frame of 40 words
    words = '{ldi(4'd1, 16'hC75A), ldi(4'd0, 16'd0), ldi(4'd2, 16'(PAIRING_STORED / 4))};
    for (int k = 0; k < 4; k++) begin
      words.push_back(addi(0, 16'd1));
      words.push_back(store(S_R10));
    end
    words.push_back(ldi(D_TIMER, 16'd8));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(djnz(2, 3));
    words.push_back(commit(8'h77));
    words.push_back(stop());
    load_program(static_channel, words);
    results.forget(static_channel);
    start_channel(static_channel);
    wait_stopped(static_channel);
    cycles(300);
    for (int i = 0; i < PAIRING_STORED; i++)
      ring.read_expect(fbuf_addr(part, 128 * (static_channel % PART_CHANNELS) + 1 + i),
                       pairing_word(static_channel, i), "frame buffer word before the reads beside the packer");

    // the senders: R1 names the channel, R0 counts the words
    words = '{ldi(4'd1, 16'hC45A), ldi(4'd3, 16'd2)};
    words.push_back(ldi(4'd0, 16'd0));
    words.push_back(ldi(4'd2, 16'(PAIRING_WORDS / 4)));
    for (int k = 0; k < 4; k++) begin
      words.push_back(addi(0, 16'd1));
      words.push_back(store(S_R10));
    end
    words.push_back(ldi(D_TIMER, 16'd8));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(djnz(2, 4));
    words.push_back(commit(8'h3C));
    words.push_back(djnz(3, 3));
    words.push_back(stop());
    for (int c = PAIRING_FIRST; c < PAIRING_FIRST + 3; c++) begin
      words[0] = ldi(4'd1, {8'hC0 + 8'(c), 8'h5A});
      load_program(c, words);
      set_reg(c, REG_LINECFG, {16'd0, CFG_AUTO});
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'hA);
    end

    period = common_period();
    reference = edge_count;
    reads = 0;
    for (int policy = 0; policy < 3; policy++)
      for (int offset = 0; offset < 8; offset++) begin
        longint base;
        string step;
        step = $sformatf("ring reads beside the packer, %s, offset %0d",
                         policy == 0 ? "res_ready_i at 1" : policy == 1 ? "res_ready_i at random" : "res_ready_i held at 0",
                         offset);
        for (int c = PAIRING_FIRST; c < PAIRING_FIRST + 3; c++)
          results.forget(c);
        results.ready_mode = policy == 0 ? 0 : policy == 1 ? 1 : 2;
        base = aligned_edge(reference, period, 80);
        fork
          trigger_after(2, base - 64 + offset);
          begin
            until_edge(base);
            while (edge_count < base + 420) begin
              int word;
              word = (reads * 7) % PAIRING_STORED;
              ring.read_expect(fbuf_addr(part, 128 * (static_channel % PART_CHANNELS) + 1 + word),
                               pairing_word(static_channel, word), step);
              reads++;
              if (policy == 2 && edge_count >= base + 160)
                results.ready_mode = 0;
            end
          end
        join
        results.ready_mode = 0;
        for (int c = PAIRING_FIRST; c < PAIRING_FIRST + 3; c++) begin
          bit ok;
          results.wait_frames(c, 2, 400, ok);
          if (results.frames[c].size() != 2) begin
            fail($sformatf("%s: channel %0d delivered %0d frames, expected 2", step, c, results.frames[c].size()));
            continue;
          end
          for (int f = 0; f < results.frames[c].size(); f++) begin
            frame_t frame;
            int wrong;
            frame = results.frames[c][f];
            wrong = 0;
            foreach (frame.words[i])
              if (frame.words[i] != pairing_word(c, PAIRING_WORDS * f + i))
                wrong++;
            check(frame.length == PAIRING_WORDS && frame.status == 8'h3C && wrong == 0 &&
                  (f == 0 || frame.seq == results.frames[c][0].seq + 1),
                  $sformatf("%s: channel %0d frame %0d has SEQ %0d length %0d with %0d words wrong", step, c, f,
                            frame.seq, frame.length, wrong));
          end
          wait_stopped(c);
        end
      end
    $display("ring reads beside the packer: %0d reads in 24 steps", reads);
    for (int c = PAIRING_FIRST; c < PAIRING_FIRST + 3; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
    results.ready_mode = 1;
  endtask

  // Settings around a start and a stop. One channel is started by a trigger
  // that moves by one cycle from step to step against a ring write of one
  // setting, which leaves at the same phase of both clocks every time. The
  // write is taken while the channel is stopped and refused while it runs.
  // The program sets three other settings by SET in its first three cycles
  // and then uses them: a CRC of one transmitted bit, one clock period and a
  // wait for its sample tick. Every outcome is read back.
  localparam logic [7:0] AROUND_SETTINGS[8] = '{REG_RATE, REG_DELAY, REG_LINECFG, REG_CRC_POLY, REG_CRC_INIT,
                                                REG_CRC_XOR, REG_CRC_WIDTH, REG_MATCH_MASK};
  localparam logic [31:0] AROUND_BITS[8] = '{32'hFFFF, 32'hFF, 32'h7, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                             32'h3F, 32'hFFFF};
  localparam int AROUND_CHANNEL = 14;
  localparam int AROUND_TRIGGER = 3;
  localparam logic [31:0] AROUND_OLD[8] = '{32'h2AAA, 32'h7, 32'h5, 32'h04C1_1DB7, 32'hC3A5_0FF0, 32'h5A5A_A5A5,
                                            32'hC, 32'h00FF};

  // the setting that SET code cfg writes
  function automatic int set_target(input int cfg);
    return cfg < 3 ? cfg : cfg < 9 ? 3 + (cfg - 3) / 2 : cfg == 9 ? 6 : 7;
  endfunction

  function automatic void apply_set(ref logic [31:0] settings[8], input int cfg, input logic [15:0] imm);
    int k;
    k = set_target(cfg);
    if (cfg >= 3 && cfg <= 8)
      settings[k] = cfg % 2 == 1 ? {settings[k][31:16], imm} : {imm, settings[k][15:0]};
    else
      settings[k] = {16'd0, imm} & AROUND_BITS[k];
  endfunction

  function automatic logic [15:0] set_value(input int cfg, input int step);
    case (cfg)
      0: return 16'h1800 + 16'(16'h0233 * (step % 16));
      1: return 16'(3 + step % 9);
      2: return 16'(4 | (step % 4));
      9: return 16'(1 + (step * 5) % 32);
      default: return 16'(16'h1357 * (step + 3 * cfg + 1)) ^ 16'h8421;
    endcase
  endfunction

  function automatic logic [31:0] ring_value(input int k, input int step);
    case (k)
      0: return 32'h1000 + 32'h01F1 * 32'(step % 16);
      1: return 32'(2 + (step * 3) % 13);
      2: return 32'(4 | ((step + 1) % 4));
      6: return 32'((step * 7) % 33);
      7: return 32'(16'h0F0F ^ 16'(16'h0707 * step));
      default: return 32'h9E37_79B9 * 32'(step + 1) ^ 32'(k << 28);
    endcase
  endfunction

  // CRC of one transmitted 1 after CRCINIT, stored as (CRC ^ CRC_XOR) within the width
  function automatic logic [31:0] around_crc(input logic [31:0] settings[8]);
    int width;
    logic [31:0] mask;
    width = settings[6] == 0 ? 32 : int'(settings[6]);
    mask = width == 32 ? 32'hFFFF_FFFF : (32'd1 << width) - 32'd1;
    return (crc_step(settings[4] & mask, 1'b1, width, settings[3]) ^ settings[5]) & mask;
  endfunction

  function automatic void around_program(ref logic [31:0] words[$], input bit use_settings);
    words = '{nop(), nop(), nop()};
    if (use_settings) begin
      words.push_back(ctl(FN_CRCINIT));
      words.push_back(ldi(D_TX_HIGH, 16'h8000));
      words.push_back(wait_for(EV_NOW, BR_NEVER, 0, 1'b0, 1'b1, 1'b1));
      words.push_back(store(S_CRC));
      words.push_back(commit(8'hC2));
      words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 1));
      words.push_back(wait_for(EV_TICK));
      words.push_back(data_out(1'b0));
      words.push_back(wait_for(EV_IDLE));
      words.push_back(ldi(D_TIMER, 16'd24));
      words.push_back(wait_for(EV_TIMER));
    end
    words.push_back(stop());
  endfunction

  // one step: three SETs in the first cycles, the ring write of setting k leaving after
  // an edge aligned with reference, the trigger offset cycles after that edge
  task automatic around_step(input int k, input int step, input longint reference, input int offset,
                             input bit use_settings, output logic [1:0] answer);
    logic [31:0] settings[8];
    longint base;
    logic [31:0] written;
    logic [31:0] response;
    int codes[3];
    int found;
    string what;
    bit dropped;

    what = $sformatf("%s, %s written by the ring, trigger %0d cycles after the send",
                     use_settings ? "start" : "start and stop", k == 0 ? "RATE" : $sformatf("setting %h", AROUND_SETTINGS[k]),
                     offset);
    foreach (settings[i])
      settings[i] = AROUND_OLD[i];
    found = 0;
    for (int i = 0; found < 3 && i < 11; i++) begin
      int cfg;
      bit used;
      cfg = (3 * step + i) % 11;
      used = set_target(cfg) == k;
      for (int j = 0; j < found; j++)
        if (set_target(codes[j]) == set_target(cfg))
          used = 1'b1;
      if (!used)
        codes[found++] = cfg;
    end
    foreach (codes[i])
      ring.write(imem_addr(AROUND_CHANNEL, i), set(4'(codes[i]), set_value(codes[i], step)));
    written = ring_value(k, step);
    base = aligned_edge(reference, common_period(), 30);
    clear_events(AROUND_CHANNEL);
    results.forget(AROUND_CHANNEL);
    fork
      begin
        until_edge(base);
        ring.access(WRITE, reg_addr(AROUND_CHANNEL, AROUND_SETTINGS[k]), written, answer, response, dropped);
      end
      trigger_after(AROUND_TRIGGER, base + offset);
    join
    wait_stopped(AROUND_CHANNEL);
    if (verbose)
      $display("%s: answer %0d, first data change at base + %0d", what, answer,
               data_out_edges[AROUND_CHANNEL].size() > 0 ? data_out_edges[AROUND_CHANNEL][0] - base : -1);
    check(!dropped && (answer == RESPONSE || answer == ERROR), $sformatf("%s: the write got no answer", what));
    if (answer == RESPONSE)
      settings[k] = written;
    foreach (codes[i])
      apply_set(settings, codes[i], set_value(codes[i], step));

    // read back
    ring.read_expect(reg_addr(AROUND_CHANNEL, AROUND_SETTINGS[k]), settings[k],
                     $sformatf("%s: the %s write", what, answer == RESPONSE ? "answered" : "refused"));
    foreach (codes[i])
      ring.read_expect(reg_addr(AROUND_CHANNEL, AROUND_SETTINGS[set_target(codes[i])]), settings[set_target(codes[i])],
                       $sformatf("%s: SET code %0d in cycle %0d of the run", what, codes[i], i));

    // used: the stored CRC, the clock period, the sample tick and the idle level
    if (use_settings) begin
      bit ok;
      results.wait_frames(AROUND_CHANNEL, 1, 100, ok);
      if (!ok || results.frames[AROUND_CHANNEL][0].length != 1)
        fail($sformatf("%s: no frame of one word", what));
      else
        check(results.frames[AROUND_CHANNEL][0].words[0] == around_crc(settings),
              $sformatf("%s: stored CRC %h, expected %h", what, results.frames[AROUND_CHANNEL][0].words[0],
                        around_crc(settings)));
      // a change of the idle level after a SET is no generator edge
      if (data_out_edges[AROUND_CHANNEL].size() != 2)
        fail($sformatf("%s: enc_data_o changed %0d times, expected 2", what, data_out_edges[AROUND_CHANNEL].size()));
      else begin
        longint first;
        longint edges[$];
        longint sample;
        int delay;
        first = data_out_edges[AROUND_CHANNEL][0] - 6;
        for (int i = 0; i < clk_out_edges[AROUND_CHANNEL].size(); i++)
          if (clk_out_edges[AROUND_CHANNEL][i] > first + 6)
            edges.push_back(clk_out_edges[AROUND_CHANNEL][i]);
        delay = settings[1] == 0 ? 1 : settings[1] > 128 ? 128 : int'(settings[1]);
        if (edges.size() != 2)
          fail($sformatf("%s: %0d clock edges, expected 2", what, edges.size()));
        else begin
          sample = edges[settings[2][1] ? 1 : 0];
          check(edges[0] == first + 9 &&
                edges[1] - edges[0] == (longint'(65536) + longint'(settings[0]) - 1) / longint'(settings[0]),
                $sformatf("%s: clock edges %0d and %0d cycles after the first instruction, RATE %h", what,
                          edges[0] - first, edges[1] - first, settings[0]));
          check(data_out_edges[AROUND_CHANNEL][1] == sample + delay + 2,
                $sformatf("%s: the tick's write came %0d cycles after the sample edge, DELAY %0d and LINECFG %h", what,
                          data_out_edges[AROUND_CHANNEL][1] - sample, settings[1], settings[2]));
        end
      end
      check(enc_clk[AROUND_CHANNEL] === settings[2][0], $sformatf("%s: enc_clk_o idles at %b, LINECFG %h", what,
                                                                  enc_clk[AROUND_CHANNEL], settings[2]));
    end

    // back to the old values
    if (settings[k] != AROUND_OLD[k])
      set_reg(AROUND_CHANNEL, AROUND_SETTINGS[k], AROUND_OLD[k]);
    foreach (codes[i])
      if (settings[set_target(codes[i])] != AROUND_OLD[set_target(codes[i])]) begin
        set_reg(AROUND_CHANNEL, AROUND_SETTINGS[set_target(codes[i])], AROUND_OLD[set_target(codes[i])]);
        settings[set_target(codes[i])] = AROUND_OLD[set_target(codes[i])];
      end
  endtask

  task automatic frames_settings_around_start();
    logic [31:0] words[$];
    logic [1:0] answer;
    longint reference;
    int step;
    int start_turn;
    int stop_turn;
    int phase;
    int refused;
    int taken;

    fresh_channels(CFG_AUTO);
    foreach (AROUND_OLD[k])
      set_reg(AROUND_CHANNEL, AROUND_SETTINGS[k], AROUND_OLD[k]);
    ring.write(top_addr(TOP_START_SEL + 13'(AROUND_CHANNEL)), 32'h8 | AROUND_TRIGGER);
    words = '{data_out(1'b0), stop()};
    load_program(AROUND_CHANNEL, words);
    start_channel(AROUND_CHANNEL);
    wait_stopped(AROUND_CHANNEL);
    around_program(words, 1'b1);
    load_program(AROUND_CHANNEL, words);
    reference = edge_count;
    step = 0;

    // RATE at every offset, then each other setting around the offset where
    // the answer turns. At the earlier offsets the trigger starts the channel
    // before the write arrives, so the write finds it running.
    start_turn = -1;
    taken = 0;
    for (int offset = 8; offset < 32; offset++) begin
      around_step(0, step++, reference, offset, 1'b1, answer);
      if (answer == ERROR)
        check(taken == 0, $sformatf("settings around a start: the write was refused with the trigger %0d cycles after it, taken at an earlier trigger",
                                    offset));
      else if (taken++ == 0)
        start_turn = offset;
    end
    $display("settings around a start: the write is taken from a trigger %0d cycles after the send", start_turn);
    check(start_turn > 8, "settings around a start: the sweep did not reach both answers");
    for (int k = 1; k < 8; k++)
      for (int offset = start_turn - 1; offset <= start_turn + 1; offset++)
        around_step(k, step++, reference, offset, 1'b1, answer);

    // A program of three SETs and a STOP runs for a few cycles, and the write
    // lands before, during and after it. It must be refused while the channel
    // runs and taken once it is stopped. While the stop is being served either
    // answer is accepted, as long as the setting agrees with it.
    around_program(words, 1'b0);
    for (int i = 3; i < words.size(); i++)
      ring.write(imem_addr(AROUND_CHANNEL, i), words[i]);
    refused = 0;
    stop_turn = 0;
    phase = 0;
    for (int offset = start_turn - 12; offset <= start_turn; offset++) begin
      around_step(0, step++, reference, offset, 1'b0, answer);
      if (answer == ERROR) begin
        check(phase < 2, $sformatf("settings around a stop: the write was refused with the trigger %0d cycles after it, taken at an earlier trigger",
                                   offset));
        if (phase == 0)
          stop_turn = offset - 1;
        phase = 1;
        refused++;
      end else if (phase == 1)
        phase = 2;
    end
    $display("settings around a stop: the write is taken up to a trigger %0d cycles after the send, %0d refused",
             stop_turn, refused);
    check(phase == 2 && stop_turn >= start_turn - 12, "settings around a stop: the sweep did not reach every answer");
    for (int k = 1; k < 8; k++)
      for (int offset = stop_turn - 1; offset <= stop_turn + 1; offset++)
        around_step(k, step++, reference, offset, 1'b0, answer);
    ring.write(top_addr(TOP_START_SEL + 13'(AROUND_CHANNEL)), 32'h0);
  endtask

  // A ring stop landing at each cycle of a row of SETs, alternately of RATE
  // and MATCH_MASK. The stop ends the row, so the two settings must show one
  // prefix of it, one SET shorter for each cycle that the stop comes earlier.
  localparam int ROW_LENGTH = 24;

  task automatic frames_stop_across_sets();
    logic [31:0] words[$];
    longint reference;
    int previous;
    int shortened;

    fresh_channels(CFG_AUTO);
    for (int i = 0; i < ROW_LENGTH; i++)
      words.push_back(i % 2 == 0 ? set(CF_RATE, 16'h1000 + 16'(i)) : set(CF_MATCH_MASK, 16'h2000 + 16'(i)));
    words.push_back(wait_for(EV_TRIG));
    words.push_back(stop());
    load_program(AROUND_CHANNEL, words);
    ring.write(top_addr(TOP_START_SEL + 13'(AROUND_CHANNEL)), 32'h8 | AROUND_TRIGGER);
    reference = edge_count;
    previous = -1;
    shortened = 0;
    for (int offset = -7; offset < 20; offset++) begin
      logic [31:0] rate;
      logic [31:0] mask;
      logic [31:0] status;
      logic [1:0] answer;
      logic [31:0] response;
      longint base;
      bit dropped;
      int executed;
      set_reg(AROUND_CHANNEL, REG_RATE, 32'h0555);
      set_reg(AROUND_CHANNEL, REG_MATCH_MASK, 32'h0AAA);
      base = aligned_edge(reference, common_period(), 30);
      fork
        begin
          until_edge(base);
          ring.access(WRITE, reg_addr(AROUND_CHANNEL, REG_CTRL), 32'h2, answer, response, dropped);
        end
        trigger_after(AROUND_TRIGGER, base + offset);
      join
      cycles(ROW_LENGTH + 10);
      get_reg(AROUND_CHANNEL, REG_STATUS, status);
      if (status[ST_RUNNING])
        stop_channel(AROUND_CHANNEL);
      wait_stopped(AROUND_CHANNEL);
      get_reg(AROUND_CHANNEL, REG_RATE, rate);
      get_reg(AROUND_CHANNEL, REG_MATCH_MASK, mask);

      // the prefix of the row that the two settings show
      executed = -1;
      for (int n = 0; n <= ROW_LENGTH; n++) begin
        logic [31:0] want_rate;
        logic [31:0] want_mask;
        want_rate = n == 0 ? 32'h0555 : 32'h1000 + 32'((n - 1) / 2 * 2);
        want_mask = n < 2 ? 32'h0AAA : 32'h2000 + 32'((n - 2) / 2 * 2 + 1);
        if (rate == want_rate && mask == want_mask)
          executed = n;
      end
      if (verbose)
        $display("ring stop across SETs, trigger %0d cycles after the stop: RATE %h, MATCH_MASK %h", offset, rate, mask);
      if (executed < 0)
        fail($sformatf("ring stop across SETs, trigger %0d cycles after the stop: RATE %h and MATCH_MASK %h are no prefix of the row",
                       offset, rate, mask));
      else if (previous > 0 && previous < ROW_LENGTH && executed < ROW_LENGTH) begin
        check(executed == previous - 1,
              $sformatf("ring stop across SETs, trigger %0d cycles after the stop: %0d SETs ran, %0d with the trigger a cycle earlier",
                        offset, executed, previous));
        shortened++;
      end
      previous = executed;
    end
    check(shortened >= ROW_LENGTH - 4, $sformatf("ring stop across SETs: the stop cut the row at only %0d offsets", shortened));
    ring.write(top_addr(TOP_START_SEL + 13'(AROUND_CHANNEL)), 32'h0);
  endtask

  // frames of length words with a store every fourth cycle, which keeps the
  // burst limit also across each commit. Word i of frame f is {tag, length x f + i + 1}.
  localparam int PACED_WORDS = 11;

  function automatic void paced_frames(ref logic [31:0] words[$], input int frames, input int length,
                                       input logic [7:0] status, input logic [15:0] tag);
    words = '{ldi(4'd1, tag), ldi(4'd0, 16'd0), ldi(4'd2, 16'(frames))};
    words.push_back(ldi(4'd3, 16'(length)));
    words.push_back(addi(0, 16'd1));
    words.push_back(store(S_R10));
    words.push_back(djnz(3, 4));
    words.push_back(nop());
    words.push_back(nop());
    words.push_back(commit(status));
    words.push_back(djnz(2, 3));
  endfunction

  function automatic logic [31:0] paced_word(input logic [15:0] tag, input int length, input int frame,
                                             input int index);
    return {tag, 16'(length * frame + index + 1)};
  endfunction

  function automatic string missing_text(input int first, input int last);
    return first == last ? $sformatf("SEQ %0d missing", first) : $sformatf("SEQ %0d to %0d missing", first, last);
  endfunction

  // The frames of paced_frames that a channel delivered whole and in SEQ
  // order. R0 counts on across a dropped store, so the words of SEQ k are
  // known also after a gap.
  function automatic int paced_matched(input int channel, input int frames, input int length,
                                       input logic [7:0] status, input logic [15:0] tag, output string difference);
    int matched;
    int next;
    matched = 0;
    next = 0;
    difference = "";
    for (int f = 0; f < results.frames[channel].size(); f++) begin
      frame_t frame;
      int wrong;
      frame = results.frames[channel][f];
      wrong = 0;
      for (int i = 0; i < frame.words.size(); i++)
        if (frame.words[i] !== paced_word(tag, length, frame.seq, i))
          wrong++;
      if (frame.seq < next || frame.seq >= frames) begin
        if (difference == "")
          difference = $sformatf("SEQ %0d came after SEQ %0d", frame.seq, next - 1);
      end else if (frame.status != status || frame.length != length || wrong != 0) begin
        if (difference == "")
          difference = $sformatf("SEQ %0d has status %h length %0d with %0d words wrong", frame.seq, 8'(frame.status),
                                 frame.length, wrong);
      end else begin
        if (frame.seq != next && difference == "")
          difference = missing_text(next, frame.seq - 1);
        matched++;
      end
      if (frame.seq >= next)
        next = frame.seq + 1;
    end
    if (next < frames && difference == "")
      difference = missing_text(next, frames - 1);
    return matched;
  endfunction

  function automatic bit all_delivered(input int count);
    for (int c = 0; c < CHANNELS; c++)
      if (results.frames[c].size() < count)
        return 1'b0;
    return 1'b1;
  endfunction

  // Freed words. Sixteen frames of seven words and their headers fill one
  // region exactly while res_ready_i is 0. Once it is 1, a COMMIT of no words
  // runs around the edge T at which the first frame's last beat leaves the
  // partition. The frame's words stop counting at T, so the commit must be
  // taken when it executes in the cycle that begins at T or later, and
  // refused before. Each try starts from rst_n, so every try has the same
  // timing.
  localparam int FREED_CHANNEL = 5;
  localparam int FREED_TRIGGER = 6;
  localparam int FREED_FRAMES = 16;
  localparam int FREED_WORDS = 7;
  localparam logic [7:0] FREED_STATUS = 8'h5A;
  localparam logic [7:0] FREED_LATE_STATUS = 8'h5C;
  localparam logic [15:0] FREED_TAG = 16'hF7EE;
  localparam int FREED_LATE_LEAD = 300;

  // The commit's execute cycle begins at the edge where enc_data_o rises,
  // because the LINE before it writes the output at the end of its own cycle.
  // T is taken from the partition's port where the bench watches it. Without
  // those watchers T is one edge before the beat's transfer on the top's
  // port, since the merge takes a beat that finds the skid buffer empty into
  // its res_* registers at once. Edges are counted from the release of
  // res_ready_i.
  task automatic freed_try(input int lead, output longint freed, output longint port_freed, output longint executed,
                           output bit accepted);
    logic [31:0] status;
    logic [31:0] seq;
    longint released;
    string difference;
    int part;
    bit ok;

    results.ready_mode = 2;
    fresh_core();
    results.forget(FREED_CHANNEL);
    clear_events(FREED_CHANNEL);
    part = FREED_CHANNEL / PART_CHANNELS;
    part_frames[part].delete();
    ring.write(top_addr(TOP_START_SEL + 13'(FREED_CHANNEL)), 32'h8 | FREED_TRIGGER);
    start_channel(FREED_CHANNEL);
    cycles(FREED_FRAMES * (4 * FREED_WORDS + 10));
    get_reg(FREED_CHANNEL, REG_STATUS, status);
    get_reg(FREED_CHANNEL, REG_SEQ, seq);
    check(status[ST_RUNNING] && !status[ST_OVERFLOW] && status[15:8] == 8'(PACED_WORDS) && seq == FREED_FRAMES,
          $sformatf("freed words: the full region was not reached, STATUS %h and SEQ %0d", status, seq));

    // release and commit
    released = edge_count + 40;
    port_freed = -1;
    fork
      trigger_after(FREED_TRIGGER, released + lead);
      begin
        until_edge(released);
        results.ready_mode = 0;
        while (port_freed < 0 && edge_count < released + 400) begin
          @(negedge clk);
          if (res_valid === 1'b1 && res_ready === 1'b1 && res_last === 1'b1)
            port_freed = edge_count - released;
        end
      end
    join
    results.wait_frames(FREED_CHANNEL, FREED_FRAMES, 1500, ok);
    while (edge_count < released + lead + 100)
      @(negedge clk);
    cycles(100);
    freed = port_freed;
    if (part_watchers != 0) begin
      longint offset;
      @(posedge clk);
      #1;
      offset = edge_count - clock_edges;
      if (part_frames[part].size() == 0 || part_frames[part][0].channel != FREED_CHANNEL)
        fail("freed words: the first frame was not seen at the partition's result port");
      else
        freed = part_frames[part][0].last_edge + offset - released;
    end

    // outcome
    executed = data_out_edges[FREED_CHANNEL].size() > 0 ? data_out_edges[FREED_CHANNEL][0] - released : -1;
    accepted = results.frames[FREED_CHANNEL].size() > FREED_FRAMES;
    get_reg(FREED_CHANNEL, REG_STATUS, status);
    get_reg(FREED_CHANNEL, REG_SEQ, seq);
    if (accepted) begin
      frame_t frame;
      frame = results.frames[FREED_CHANNEL][FREED_FRAMES];
      check(frame.seq == FREED_FRAMES && frame.status == FREED_LATE_STATUS && frame.length == 0 &&
            results.frames[FREED_CHANNEL].size() == FREED_FRAMES + 1 && !status[ST_OVERFLOW],
            $sformatf("freed words: the commit sent SEQ %0d status %h length %0d with OVERFLOW %b", frame.seq,
                      8'(frame.status), frame.length, status[ST_OVERFLOW]));
    end else
      check(status[ST_OVERFLOW], "freed words: the commit sent no frame and OVERFLOW is 0");
    check(seq == FREED_FRAMES + 1, $sformatf("freed words: SEQ is %0d after the commit", seq));
    check(paced_matched(FREED_CHANNEL, FREED_FRAMES, FREED_WORDS, FREED_STATUS, FREED_TAG, difference) == FREED_FRAMES,
          $sformatf("freed words: the frames that fill the region did not arrive whole (%s)", difference));
    check(freed > 0 && executed > 0, $sformatf("freed words: last beat at %0d and commit at %0d after the release",
                                               freed, executed));
  endtask

  task automatic frames_freed_words();
    logic [31:0] words[$];
    longint freed;
    longint port_freed;
    longint executed;
    longint planned;
    longint latency;
    string outcomes;
    bit accepted;
    int refused;
    int taken;

    paced_frames(words, FREED_FRAMES, FREED_WORDS, FREED_STATUS, FREED_TAG);
    words.push_back(wait_for(EV_TRIG));
    words.push_back(data_out(1'b1));
    words.push_back(commit(FREED_LATE_STATUS));
    words.push_back(data_out(1'b0));
    words.push_back(stop());
    load_program(FREED_CHANNEL, words);

    // a late commit places the sweep
    freed_try(FREED_LATE_LEAD, freed, port_freed, executed, accepted);
    latency = executed - FREED_LATE_LEAD;
    planned = freed;
    check(accepted, $sformatf("freed words: a COMMIT at T + %0d was refused", executed - freed));
    $display("freed words: the first frame's last beat leaves the partition %0d cycles after the release and the top %0d cycles after it, the commit runs %0d cycles after its trigger",
             freed, port_freed + 1, latency);

    refused = 0;
    taken = 0;
    outcomes = "";
    for (int offset = -2; offset <= 2; offset++) begin
      freed_try(int'(planned + offset - latency), freed, port_freed, executed, accepted);
      outcomes = {outcomes, $sformatf(" T%s%0d %s", executed >= freed ? "+" : "-",
                                      executed >= freed ? executed - freed : freed - executed,
                                      accepted ? "accepted" : "refused")};
      check(executed - freed == offset,
            $sformatf("freed words: the COMMIT planned for T + %0d ran at T + %0d", offset, executed - freed));
      if (executed >= freed)
        check(accepted, $sformatf("freed words: a COMMIT of no words executing at T + %0d was refused (SEQ moved on, no frame, OVERFLOW set), expected accepted because the first frame's words stop counting at T, the edge at which its last beat leaves the partition",
                                  executed - freed));
      else
        check(!accepted, $sformatf("freed words: a COMMIT of no words executing at T - %0d was accepted into a full region",
                                   freed - executed));
      if (accepted)
        taken++;
      else
        refused++;
    end
    $display("freed words: commits at%s", outcomes);
    check(refused > 0 && taken > 0, "freed words: the sweep did not reach both answers");
    results.ready_mode = 1;
  endtask

  // Merge rate with frames waiting. Every channel commits eight frames while
  // res_ready_i is 0, so the four partitions' packers then run in lockstep.
  // Each partition must send a frame at least every 4L + 7 cycles at the
  // top's port. A partition's frame may also wait for one frame of each other
  // partition, so its first and last frames are allowed 20 cycles beyond.
  // With res_ready_i at 1 a frame's last beat must leave the top at most
  // L + 1 cycles after its header beat.
  localparam int MERGE_WAITING = 8;
  localparam logic [7:0] MERGE_STATUS = 8'h4A;

  task automatic frames_merge_waiting(input int length);
    logic [31:0] words[$];
    logic [15:0] tag;
    string figures;
    string difference;
    longint released;
    int frames;
    int matched;
    bit in_frame;
    longint header_edge;
    longint longest;

    results.ready_mode = 2;
    fresh_core();
    tag = 16'hAA00 + 16'(length);
    paced_frames(words, MERGE_WAITING, length, MERGE_STATUS, tag);
    words.push_back(stop());
    load_broadcast(words);
    for (int c = 0; c < CHANNELS; c++)
      results.forget(c);
    ring.write(broadcast_reg(REG_CTRL), 32'h1);
    cycles(MERGE_WAITING * (4 * length + 12));
    wait_stopped(CHANNELS - 1);
    results.ready_mode = 0;
    released = edge_count;
    in_frame = 1'b0;
    longest = 0;
    while (!all_delivered(MERGE_WAITING) && edge_count < released + 2 * CHANNELS * MERGE_WAITING * packer_cycles(length)) begin
      @(negedge clk);
      // a beat is transferred at the next edge
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (!in_frame) begin
          header_edge = edge_count;
          in_frame = res_last !== 1'b1;
        end else if (res_last === 1'b1) begin
          if (edge_count - header_edge > longest)
            longest = edge_count - header_edge;
          in_frame = 1'b0;
        end
      end
    end
    cycles(20);
    check(longest <= length + 1,
          $sformatf("merge rate, %0d frames of %0d words waiting: a frame's last beat left the top %0d cycles after its header beat, expected at most L + 1 = %0d",
                    MERGE_WAITING, length, longest, length + 1));

    // frames
    matched = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      matched += paced_matched(c, MERGE_WAITING, length, MERGE_STATUS, tag, difference);
      if (difference != "")
        fail($sformatf("merge rate, %0d frames of %0d words waiting: channel %0d: %s", MERGE_WAITING, length, c,
                       difference));
    end

    // cycles a frame at the top's port, by partition
    frames = PART_CHANNELS * MERGE_WAITING;
    figures = "";
    for (int p = 0; p < PARTS; p++) begin
      longint first;
      longint last;
      int count;
      first = -1;
      last = -1;
      count = 0;
      for (int c = PART_CHANNELS * p; c < PART_CHANNELS * (p + 1); c++)
        for (int f = 0; f < results.frames[c].size(); f++) begin
          longint done;
          done = results.frames[c][f].done_cycle;
          if (first < 0 || done < first)
            first = done;
          if (done > last)
            last = done;
          count++;
        end
      if (count != frames) begin
        fail($sformatf("merge rate, %0d frames of %0d words waiting: partition %0d sent %0d frames, expected %0d",
                       MERGE_WAITING, length, p, count, frames));
        continue;
      end
      figures = {figures, $sformatf(" %0.1f", real'(last - first) / real'(frames - 1))};
      check(last - first <= (frames - 1) * packer_cycles(length) + 20,
            $sformatf("merge rate, %0d frames of %0d words waiting: partition %0d sent a frame every %0.1f cycles at the top's port (%0d cycles for %0d frames), expected at most 4L + 7 = %0d",
                      MERGE_WAITING, length, p, real'(last - first) / real'(frames - 1), last - first, frames,
                      packer_cycles(length)));
    end
    $display("merge rate, %0d frames of %0d words waiting: cycles a frame by partition%s, 4L + 7 = %0d, %0d of %0d frames whole, last beat at most %0d cycles after the header",
             MERGE_WAITING, length, figures, packer_cycles(length), matched, CHANNELS * MERGE_WAITING, longest);
    results.ready_mode = 1;
  endtask

  // Merge rate at a protocol's frame period. All sixteen channels store a
  // frame every period cycles in lockstep, started by one trigger. The sum of
  // (4L + 7) / period over a partition's channels stays below 1, so no frame
  // may be lost, and the last one must have left by the end of its period
  // plus four frames of the packer.
  localparam int MERGE_TRIGGER = 4;
  localparam logic [15:0] MERGE_TAG = 16'hBB00;

  task automatic frames_merge_period(input int length, input int period, input int count);
    logic [31:0] words[$];
    longint first;
    string scenario;
    string difference;
    string first_difference;
    longint deadline;
    longint quiet;
    int overflowed;
    int delivered;
    int late;
    int seen;

    scenario = $sformatf("merge rate, %0d words every %0d cycles (sum %0.2f)", length, period,
                         real'(PART_CHANNELS * packer_cycles(length)) / real'(period));
    results.ready_mode = 0;
    fresh_core();

    // R0 counts on across a dropped store, so the words of every frame are known
    words = '{ldi(4'd1, MERGE_TAG), ldi(4'd0, 16'd0), wait_for(EV_TRIG), ldi(4'd3, 16'(length))};
    words.push_back(addi(0, 16'd1));
    words.push_back(store(S_R10));
    words.push_back(djnz(3, 4));
    words.push_back(nop());
    words.push_back(nop());
    words.push_back(commit(MERGE_STATUS));
    words.push_back(jump(2));
    load_broadcast(words);
    for (int c = 0; c < CHANNELS; c++) begin
      results.forget(c);
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h8 | MERGE_TRIGGER);
    end
    ring.write(broadcast_reg(REG_CTRL), 32'h1);

    // the last frame's period and its partition's four frames through the packer
    first = edge_count + 40;
    for (int f = 0; f < count; f++)
      trigger_after(MERGE_TRIGGER, first + longint'(period) * f);
    deadline = first + longint'(period) * count + PART_CHANNELS * packer_cycles(length) + 100;
    while (!all_delivered(count) && edge_count < deadline)
      @(negedge clk);
    late = 0;
    for (int c = 0; c < CHANNELS; c++)
      late -= results.frames[c].size();

    // frames still waiting drain before the count
    ring.write(broadcast_reg(REG_CTRL), 32'h2);
    quiet = edge_count;
    seen = 0;
    while (edge_count < quiet + 200 && edge_count < deadline + 8000) begin
      int now_seen;
      @(negedge clk);
      now_seen = 0;
      for (int c = 0; c < CHANNELS; c++)
        now_seen += results.frames[c].size();
      if (now_seen != seen)
        quiet = edge_count;
      seen = now_seen;
    end
    wait_stopped(CHANNELS - 1);

    // every frame whole, in order and in time, and no overflow
    overflowed = 0;
    delivered = 0;
    first_difference = "";
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] status;
      late += results.frames[c].size();
      delivered += paced_matched(c, count, length, MERGE_STATUS, MERGE_TAG, difference);
      get_reg(c, REG_STATUS, status);
      if (status[ST_OVERFLOW])
        overflowed++;
      if (difference != "" && first_difference == "")
        first_difference = $sformatf("channel %0d: %s", c, difference);
    end
    $display("%s: %0d channels overflowed, %0d of %0d frames lost, %0d late", scenario, overflowed,
             CHANNELS * count - delivered, CHANNELS * count, late);
    check(overflowed == 0 && delivered == CHANNELS * count && late == 0,
          $sformatf("%s: %0d channels overflowed, %0d of %0d frames were lost and %0d came after the last frame's period and four packer frames, expected none (first, %s)",
                    scenario, overflowed, CHANNELS * count - delivered, CHANNELS * count, late,
                    first_difference == "" ? "every frame whole" : first_difference));
    results.ready_mode = 1;
  endtask
