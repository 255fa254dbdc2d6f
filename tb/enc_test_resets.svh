  // every channel stores a frame of {0xF00D, R1:R0} every 90 cycles, R0 counting the frames
  function automatic void traffic_program(ref logic [31:0] words[$]);
    words = '{
      ldi(4'd0, 16'd0),
      ctl(FN_STAMP),
      store(S_IMM, 16'hF00D),
      store(S_R10),
      commit(8'h33),
      addi(0, 16'd1),
      ldi(D_TIMER, 16'd80),
      wait_for(EV_TIMER),
      jump(1)
    };
  endfunction

  task automatic start_traffic();
    logic [31:0] words[$];
    traffic_program(words);
    load_broadcast(words);
    for (int c = 0; c < CHANNELS; c++)
      set_reg(c, REG_RATE, 32'h100 + 32'(c));
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_AUTO});
    start_now(ALL_MASK);
  endtask

  // frames of the traffic carry their own SEQ in R0
  function automatic void check_traffic(input string what);
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < results.frames[c].size(); i++) begin
        frame_t frame;
        frame = results.frames[c][i];
        if (frame.length != 2 || frame.status != 8'h33 || frame.words[0] != 32'hF00D ||
            frame.words[1][15:0] != 16'(frame.seq))
          fail($sformatf("%s: channel %0d frame SEQ %0d length %0d status %h words %h %h", what, c, frame.seq,
                         frame.length, frame.status, frame.words[0], frame.words.size() > 1 ? frame.words[1] : 0));
      end
  endfunction

  function automatic int all_frames();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++)
      count += results.frame_count[c];
    return count;
  endfunction

  function automatic int all_gaps();
    int count;
    count = 0;
    for (int c = 0; c < CHANNELS; c++)
      count += results.gap_count[c];
    return count;
  endfunction

  // what rst_n clears, and what it keeps
  task automatic check_core_cleared(input string what);
    logic [31:0] words[$];
    logic [31:0] value;
    traffic_program(words);
    for (int c = 0; c < CHANNELS; c++) begin
      get_reg(c, REG_STATUS, value);
      check(value == 32'd0, $sformatf("%s: channel %0d STATUS %h after rst_n", what, c, value));
      get_reg(c, REG_RATE, value);
      check(value == 32'd0, $sformatf("%s: channel %0d RATE %h after rst_n", what, c, value));
      get_reg(c, REG_LINECFG, value);
      check(value == 32'd0, $sformatf("%s: channel %0d LINECFG %h after rst_n", what, c, value));
      get_reg(c, REG_SEQ, value);
      check(value == 32'd0, $sformatf("%s: channel %0d SEQ %h after rst_n", what, c, value));
      get_reg(c, REG_R0, value);
      check(value == 32'd0, $sformatf("%s: channel %0d R0 %h after rst_n", what, c, value));
      verify_program(c, words);
    end
    ring.read_expect(top_addr(TOP_START_SEL + 13'd1), 32'd0, {what, ": START_SEL[1] after rst_n"});
    ring.read_expect(top_addr(TOP_IRQ_ENABLE), 32'd0, {what, ": IRQ_ENABLE after rst_n"});
    ring.read_expect(top_addr(TOP_IRQ_STATUS), 32'd0, {what, ": IRQ_STATUS after rst_n"});
    ring.read_expect(top_addr(TOP_SNAP_SEQ), 32'd0, {what, ": SNAP_SEQ after rst_n"});
  endtask

  // ring requests back to back while a reset comes and goes. A request that
  // reaches its node while the node sees rst_n must be refused.
  bit ring_busy_loop = 1'b0;
  int ring_refused_in_reset = 0;
  int ring_served_in_reset = 0;
  real core_reset_start = -1.0;
  real core_reset_end = -1.0;

  task automatic ring_loop();
    int k;
    k = 0;
    while (ring_busy_loop) begin
      logic [1:0] kind;
      logic [31:0] data;
      logic [15:0] addr;
      logic [31:0] want;
      bit dropped;
      real sent;
      addr = k % 5 == 4 ? top_addr(TOP_ID) : part_info_addr(k % 5);
      want = k % 5 == 4 ? ID_VALUE : {24'd0, 4'(PART_CHANNELS), 2'd0, 2'(k % 5)};
      sent = $realtime;
      ring.access(READ, addr, 32'd0, kind, data, dropped);
      if (!dropped && kind == RESPONSE && data != want)
        fail($sformatf("read %h beside a reset gave %h", addr, data));
      if (!dropped && core_reset_start >= 0.0 && sent > core_reset_start + 3.0 * ring_period &&
          (core_reset_end < 0.0 || $realtime < core_reset_end)) begin
        if (kind == ERROR)
          ring_refused_in_reset++;
        else begin
          ring_served_in_reset++;
          fail($sformatf("read %h sent while rst_n was low was served", addr));
        end
      end
      k++;
    end
  endtask

  task automatic resets_core_alone();
    int frames_at_release;

    // at its minimum length in mid-traffic, with the ring busy
    start_traffic();
    cycles(700);
    ring_busy_loop = 1'b1;
    fork
      ring_loop();
      begin
        cycles(37);
        #(0.61);
        core_reset(reset_ns());
        ring_cycles(10);
        ring_busy_loop = 1'b0;
      end
    join
    check_traffic("before rst_n");
    for (int c = 0; c < CHANNELS; c++)
      results.forget(c);
    frames_at_release = all_frames();
    cycles(300);
    check(all_frames() == frames_at_release, "rst_n alone: frames came after the reset with every channel stopped");
    check_core_cleared("rst_n alone");

    // sequence numbers start again at 0
    start_traffic();
    cycles(400);
    for (int c = 0; c < CHANNELS; c++)
      check(results.frames[c].size() > 0 && results.frames[c][0].seq == 0,
            $sformatf("rst_n alone: channel %0d restarted without a frame of SEQ 0", c));
    check_traffic("after rst_n");

    // held long enough for whole transactions to meet it: each is refused
    ring_busy_loop = 1'b1;
    fork
      ring_loop();
      begin
        ring_cycles(3);
        #(1.9);
        core_reset_start = $realtime;
        rst_n = 1'b0;
        #(2000.0);
        rst_n = 1'b1;
        core_reset_end = $realtime;
        ring_cycles(10);
        ring_busy_loop = 1'b0;
      end
    join
    core_reset_start = -1.0;
    core_reset_end = -1.0;
    $display("rst_n held 2 us: %0d ring requests refused", ring_refused_in_reset);
    check(ring_refused_in_reset > 0, "rst_n alone: no ring request was refused during the reset");
    for (int c = 0; c < CHANNELS; c++)
      results.forget(c);
    start_traffic();
    cycles(300);
  endtask

  task automatic resets_ring_alone();
    int frames_before;
    int gaps_before;
    logic [31:0] value;

    // traffic is running from the last step
    frames_before = all_frames();
    gaps_before = all_gaps();
    ring_busy_loop = 1'b1;
    fork
      ring_loop();
      begin
        ring_cycles(9);
        #(3.3);
        ring_reset(reset_ns());
        ring_busy_loop = 1'b0;
      end
    join
    ring.read_expect(top_addr(TOP_ID), ID_VALUE, "first packet after ring_rst_n alone");
    cycles(300);
    check(all_frames() > frames_before + CHANNELS, "ring_rst_n alone: frames stopped flowing");
    check(all_gaps() == gaps_before, "ring_rst_n alone: a frame was lost");
    check_traffic("around ring_rst_n");
    for (int c = 0; c < CHANNELS; c++) begin
      get_reg(c, REG_STATUS, value);
      check(value[ST_RUNNING], $sformatf("ring_rst_n alone: channel %0d stopped", c));
      get_reg(c, REG_RATE, value);
      check(value == 32'h100 + 32'(c), $sformatf("ring_rst_n alone: channel %0d RATE %h", c, value));
    end
    ring.expect_quiet(20, "after ring_rst_n alone");
  endtask

  task automatic resets_both();
    int frames_at_release;
    ring_busy_loop = 1'b1;
    fork
      ring_loop();
      begin
        ring_cycles(5);
        #(7.7);
        both_resets(reset_ns());
        ring_busy_loop = 1'b0;
      end
    join
    ring.read_expect(top_addr(TOP_ID), ID_VALUE, "first packet after both resets");
    ring.read_expect(part_info_addr(2), {24'd0, 4'(PART_CHANNELS), 4'd2}, "second packet after both resets");
    check_traffic("before both resets");
    for (int c = 0; c < CHANNELS; c++)
      results.forget(c);
    frames_at_release = all_frames();
    cycles(200);
    check(all_frames() == frames_at_release, "both resets: frames came after the reset");
    check_core_cleared("both resets");
  endtask

  // triggers in the first cycles after rst_n. Whether the reset state of the
  // trigger register counts as 0 is not specified, so a trigger sampled 1 at
  // the third edge is only reported. One sampled 0 at the third edge and 1 at
  // the fourth must be taken.
  task automatic resets_first_trigger();
    logic [31:0] stamp;
    logic [31:0] value;
    for (int late = 0; late < 2; late++) begin
      #(3.1);
      rst_n = 1'b0;
      #(reset_ns());
      rst_n = 1'b1;
      @(posedge clk);
      @(posedge clk);
      if (late)
        @(posedge clk);
      @(negedge clk);
      trig[6] = 1'b1;
      stamp = tbase;
      repeat (3)
        @(negedge clk);
      trig[6] = 1'b0;
      ring_cycles(8);
      ring.read(top_addr(TOP_TRIG_TS + 13'd6), value);
      if (late)
        check(value == stamp, $sformatf("trigger at the fourth edge after rst_n: TRIG_TS[6] %h, time base %h", value,
                                        stamp));
      else
        $display("trigger sampled 1 at the third edge after rst_n: %s", value == stamp ? "taken" : "not taken");
    end
  endtask

  // each reset asserted at each cycle across a ring write of a setting. With
  // rst_n the node must answer. With ring_rst_n it may drop the request but
  // must not answer it later. The next request must be served.
  task automatic resets_across_handshake();
    string names[3];
    names = '{"rst_n", "ring_rst_n", "both resets"};
    for (int kind = 0; kind < 3; kind++) begin
      int answered;
      int dropped_count;
      answered = 0;
      dropped_count = 0;
      for (int offset = 0; offset < 56; offset++) begin
        logic [1:0] response;
        logic [31:0] data;
        logic [31:0] value;
        logic [31:0] old_value;
        logic [31:0] new_value;
        bit dropped;
        old_value = 32'h0A00 + 32'(offset);
        new_value = 32'h0B00 + 32'(offset);
        set_reg(7, REG_RATE, old_value);
        fork
          ring.access(WRITE, reg_addr(7, REG_RATE), new_value, response, data, dropped);
          begin
            wait (ring_in_valid === 1'b1);
            #(offset * clk_period + 0.37);
            if (kind == 0)
              core_reset(reset_ns());
            else if (kind == 1)
              ring_reset(reset_ns());
            else
              both_resets(reset_ns());
          end
        join
        if (dropped)
          dropped_count++;
        else
          answered++;
        check(!(kind == 0 && dropped), $sformatf("rst_n at offset %0d: the request got no response", offset));
        check(dropped || response == RESPONSE || response == ERROR, "request beside a reset answered as a request");
        ring_cycles(8);
        ring.read(reg_addr(7, REG_RATE), value);
        if (kind != 1)
          check(value == 32'd0, $sformatf("%s at offset %0d: RATE %h after the reset", names[kind], offset, value));
        else if (!dropped && response == RESPONSE)
          check(value == new_value, $sformatf("ring_rst_n at offset %0d: the answered write left RATE %h", offset, value));
        else if (!dropped)
          check(value == old_value, $sformatf("ring_rst_n at offset %0d: the refused write left RATE %h", offset, value));
        else
          check(value == old_value || value == new_value,
                $sformatf("ring_rst_n at offset %0d: the dropped write left RATE %h", offset, value));
        ring.expect_quiet(10, $sformatf("%s at offset %0d", names[kind], offset));
      end
      $display("%s across a ring write: %0d answered, %0d dropped", names[kind], answered, dropped_count);
      if (kind != 0)
        check(dropped_count > 0 && answered > 0, $sformatf("%s sweep did not reach both sides of the response", names[kind]));
    end
  endtask

  // a reset during program writes: only the word being written may be lost.
  int word_in_flight = -1;
  int words_sent = 0;

  task automatic resets_program_writes();
    int channel;
    int hits;
    channel = 5;
    hits = 0;
    for (int kind = 0; kind < 2; kind++)
      for (int step = 0; step < 12; step++) begin
        logic [31:0] old_words[$];
        logic [31:0] new_words[$];
        logic [1:0] responses[6];
        bit lost[6];
        int hit;
        for (int i = 0; i < 6; i++) begin
          old_words.push_back({8'hAA, 8'(kind), 8'(step), 8'(i)});
          new_words.push_back({8'h55, 8'(kind), 8'(step), 8'(i)});
        end
        load_program(channel, old_words, 30);
        words_sent = 0;
        hit = -1;
        fork
          for (int i = 0; i < 6; i++) begin
            logic [31:0] data;
            word_in_flight = i;
            words_sent = i + 1;
            ring.access(WRITE, imem_addr(channel, 30 + i), new_words[i], responses[i], data, lost[i]);
            word_in_flight = -1;
          end
          begin
            wait (words_sent == 3);
            #(step * clk_period * 2.0 + 0.41);
            hit = word_in_flight;
            if (kind == 0)
              core_reset(reset_ns());
            else
              ring_reset(reset_ns());
          end
        join
        ring_cycles(8);
        if (hit >= 0)
          hits++;
        for (int i = 0; i < 6; i++) begin
          logic [31:0] value;
          ring.read(imem_addr(channel, 30 + i), value);
          if (i == hit)
            continue;
          if (!lost[i] && responses[i] == RESPONSE)
            check(value == new_words[i], $sformatf("%s during program writes, step %0d: word %0d written and answered holds %h",
                                                    kind == 0 ? "rst_n" : "ring_rst_n", step, i, value));
          else
            check(value == old_words[i], $sformatf("%s during program writes, step %0d: word %0d refused but holds %h",
                                                    kind == 0 ? "rst_n" : "ring_rst_n", step, i, value));
        end
      end
    $display("resets during program writes: %0d of 24 met a write in flight", hits);
    check(hits > 12, "the resets missed the program writes");
  endtask

  task automatic test_resets();
    resets_core_alone();
    resets_ring_alone();
    resets_both();
    resets_first_trigger();
    resets_across_handshake();
    resets_program_writes();
  endtask
