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
    resets_across_transfer();
    resets_scan_shift();
    resets_core_crossing();
    resets_ring_crossing();
  endtask

  // rst_n asserted at each cycle of a ring transfer, for a setting read, a
  // program read, a program write and a frame buffer read of one channel.
  // The answer is an error response with data 0, or a good answer with the
  // value from before the reset once the node has answered first, and never
  // again an error once a good answer was seen at an earlier reset. Every
  // value differs from the last answer of the node, so that a stale answer
  // shows. The reset is held until the transfer has its answer. An access
  // sent as it ends must be answered, and if it is refused the next one
  // must be served.
  localparam int TRANSFER_CHANNEL = 13;
  localparam int TRANSFER_WORD = 77;
  localparam int TRANSFER_LIMIT = 72;

  task automatic resets_across_transfer();
    string names[4];
    logic [31:0] stored;
    logic [15:0] fbuf_word;
    longint reference;
    int period;
    int part;
    bit ok;

    names = '{"setting read", "program read", "program write", "frame buffer read"};
    part = TRANSFER_CHANNEL / PART_CHANNELS;
    fresh_core();
    wait_stopped(TRANSFER_CHANNEL);

    // one frame of one word gives a frame buffer word to read
    begin
      logic [31:0] words[$];
      words = '{ldi(4'd0, 16'hBEEF), ldi(4'd1, 16'hF00D), store(S_R10), commit(8'h13), stop()};
      load_program(TRANSFER_CHANNEL, words, 100);
      results.forget(TRANSFER_CHANNEL);
      start_channel(TRANSFER_CHANNEL, 100);
      results.wait_frames(TRANSFER_CHANNEL, 1, 200, ok);
      wait_stopped(TRANSFER_CHANNEL);
      fbuf_word = 16'(128 * (TRANSFER_CHANNEL % PART_CHANNELS) + 1);
      ring.read(fbuf_addr(part, fbuf_word), stored);
      check(stored == 32'hF00D_BEEF, $sformatf("reset across a transfer: frame buffer word %0d holds %h", fbuf_word,
                                               stored));
    end

    ring.write(imem_addr(TRANSFER_CHANNEL, TRANSFER_WORD + 2), 32'h0000_7E57);
    period = common_period();
    reference = edge_count;
    for (int target = 0; target < 4; target++) begin
      int good;
      int refused;
      int first_good;
      int sent_at_end;
      int served_at_end;
      good = 0;
      refused = 0;
      first_good = -1;
      sent_at_end = 0;
      served_at_end = 0;
      for (int offset = 0; offset < TRANSFER_LIMIT && good < 3; offset++) begin
        logic [15:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] first_data;
        logic [1:0] kind;
        logic [1:0] first_kind;
        longint base;
        bit dropped;
        bit first_dropped;
        bit answered;
        string step;

        // values of this step
        step = $sformatf("rst_n %0d cycles after a %s", offset, names[target]);
        old_value = {8'hA0 + 8'(target), 8'(offset), 16'h1357};
        new_value = {8'h50 + 8'(target), 8'(offset), 16'h2468};
        case (target)
          0: begin
            address = reg_addr(TRANSFER_CHANNEL, REG_RATE);
            set_reg(TRANSFER_CHANNEL, REG_RATE, {16'd0, old_value[15:0] ^ 16'(offset)});
            expected = {16'd0, old_value[15:0] ^ 16'(offset)};
          end
          1: begin
            address = imem_addr(TRANSFER_CHANNEL, TRANSFER_WORD);
            ring.write(address, old_value);
            expected = old_value;
          end
          2: begin
            address = imem_addr(TRANSFER_CHANNEL, TRANSFER_WORD + 1);
            ring.write(address, old_value);
            expected = 32'd0;
          end
          default: begin
            address = fbuf_addr(part, fbuf_word);
            expected = stored;
          end
        endcase

        base = aligned_edge(reference, period, 24);
        answered = 1'b0;
        fork
          begin
            until_edge(base);
            ring.access(target == 2 ? WRITE : READ, address, new_value, kind, data, dropped);
            answered = 1'b1;
          end
          begin
            until_edge(base + offset);
            rst_n = 1'b0;
            #(reset_ns());
            wait (answered);
            rst_n = 1'b1;
            ring.access(READ, imem_addr(TRANSFER_CHANNEL, TRANSFER_WORD + 2), 32'd0, first_kind, first_data,
                        first_dropped);
          end
        join

        // the transfer's own answer
        if (dropped)
          fail($sformatf("%s: the request got no response", step));
        else if (kind == RESPONSE) begin
          good++;
          if (first_good < 0)
            first_good = offset;
          check(data == expected, $sformatf("%s: answered with %h, expected %h", step, data, expected));
        end else begin
          check(kind == ERROR, $sformatf("%s: answered with kind %0d", step, kind));
          refused++;
          check(first_good < 0, $sformatf("%s: error response after a good answer at %0d cycles", step, first_good));
          good = 0;
        end

        // the access at the end of the reset is answered, and the next one served
        check(!first_dropped && (first_kind == ERROR || first_kind == RESPONSE && first_data == 32'h0000_7E57),
              $sformatf("%s: the access at the end of the reset got kind %0d with %h", step, first_kind, first_data));
        if (first_kind == RESPONSE)
          served_at_end++;
        else
          ring.read_expect(part_info_addr(part), {24'd0, 4'(PART_CHANNELS), 2'd0, 2'(part)},
                           $sformatf("%s: the access after the one refused at the end of the reset", step));
        sent_at_end++;
        if (target == 2) begin
          ring.read(address, data);
          if (!dropped && kind == RESPONSE)
            check(data == new_value, $sformatf("%s: answered write left %h", step, data));
          else
            check(data == old_value || data == new_value, $sformatf("%s: refused write left %h", step, data));
        end
      end
      $display("rst_n across a %s: %0d error responses, good answers from %0d cycles, %0d of %0d accesses at the end of the reset served",
               names[target], refused, first_good, served_at_end, sent_at_end);
      check(refused > 0 && first_good > 0, $sformatf("rst_n across a %s: the sweep did not reach both answers",
                                                     names[target]));
    end
  endtask

  // Scan shift as a tester applies it: scan_mode, then scan_en, both clocks
  // at the shift period, a capture cycle between two shifts, and back to
  // functional mode. Every clock gate is checked while scan_en is 1, and the
  // design must work again after both resets.
  int clock_gates_checked = 0;

  task automatic resets_scan_shift();
    real functional_clk;
    real functional_ring;
    logic [31:0] value;

    ring.expect_quiet(4, "before scan shift");
    functional_clk = clk_period;
    functional_ring = ring_period;
    @(negedge clk);
    scan_mode = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    clk_period = 50.0;
    ring_period = 50.0;
    for (int k = 0; k < 24; k++) begin
      @(negedge clk);
      scan_in = 8'(k * 8'h9D) ^ {8{k[0]}};
      if (k == 12)
        scan_en = 1'b0;
      else if (k == 13)
        scan_en = 1'b1;
    end
    @(negedge clk);
    scan_en = 1'b0;
    @(negedge clk);
    scan_mode = 1'b0;
    scan_in = 8'd0;
    clk_period = functional_clk;
    ring_period = functional_ring;
    // Sign-off builds the bench without the bind, and a netlist has no
    // enc_clock_gate, so there no gate is checked.
    $display("scan shift: %0d clock gates checked", clock_gates_checked);
    check(clock_gates_checked == 0 || clock_gates_checked >= CHANNELS,
          $sformatf("scan shift: only %0d clock gates were checked", clock_gates_checked));

    cycles(4);
    both_resets(reset_ns());
    ring_cycles(8);
    ring.read_expect(top_addr(TOP_ID), ID_VALUE, "ID after scan shift and both resets");
    for (int p = 0; p < 4; p++)
      ring.read_expect(part_info_addr(p), {24'd0, 4'(PART_CHANNELS), 2'd0, 2'(p)}, "PART_INFO after scan shift");
    for (int c = 0; c < CHANNELS; c++)
      results.forget(c);
    start_traffic();
    cycles(400);
    for (int c = 0; c < CHANNELS; c++)
      check(results.frames[c].size() > 0 && results.frames[c][0].seq == 0,
            $sformatf("after scan shift: channel %0d delivered no frame of SEQ 0", c));
    check_traffic("after scan shift");
    get_reg(0, REG_STATUS, value);
    check(value[ST_RUNNING], $sformatf("after scan shift: channel 0 STATUS %h", value));
  endtask

  // A reset clears the registers of a ring crossing at once in zero-delay
  // simulation, while the reset tree clears them over a few hundred
  // picoseconds. The reset is therefore asserted TREE_SKEW before an edge of
  // the other clock, and every crossing register that the reset changed is
  // forced to a mix of its old and reset value across that edge.
  localparam real TREE_SKEW = 0.25;
  int skew_forced = 0;

  // In the builds of tb.mk, enc_reset_skew forces the mix for the case
  // that skew_mode names when the reset falls.
  localparam int SKEW_NONE = 0;
  localparam int SKEW_TOP_RESPONSE = 1;
  localparam int SKEW_PART_RESPONSE = 2;
  localparam int SKEW_REQUEST = 3;
  int skew_mode = SKEW_NONE;

  task automatic core_reset_skewed(input bit top_node);
    skew_mode = top_node ? SKEW_TOP_RESPONSE : SKEW_PART_RESPONSE;
    rst_n = 1'b0;
    #(0.01);
    skew_mode = SKEW_NONE;
  endtask

  task automatic ring_reset_skewed();
    skew_mode = SKEW_REQUEST;
    ring_rst_n = 1'b0;
    #(0.01);
    skew_mode = SKEW_NONE;
  endtask

  localparam int CROSSING_LIMIT = 40;

  // rst_n asserted TREE_SKEW before each ring_clk edge of a read of R0 of
  // channel 5 and of the top's ID. The answer must be an error response or
  // the right word. Each R0 value is new, and differs from the STATUS read
  // before it. Edges are counted from the clk edge at which the read starts.

  task automatic resets_core_crossing();
    string names[2];
    int period;
    longint reference;
    names = '{"R0 of channel 5", "ID"};

    fresh_core();
    period = common_period();
    reference = edge_count;
    for (int target = 0; target < 2; target++) begin
      int good;
      int in_row;
      int refused;
      int forced_before;
      logic [15:0] address;
      good = 0;
      in_row = 0;
      refused = 0;
      forced_before = skew_forced;
      address = target == 0 ? reg_addr(5, REG_R0) : top_addr(TOP_ID);
      if (target == 0)
        ring.write(imem_addr(5, 41), stop());
      for (int offset = 0; offset < CROSSING_LIMIT && in_row < 3; offset++) begin
        logic [31:0] expected;
        logic [31:0] data;
        logic [1:0] kind;
        longint base;
        bit dropped;
        bit answered;

        // a fresh R0
        if (target == 0) begin
          expected = {16'd0, 16'hA5C0 ^ 16'(offset * 16'h0111)};
          ring.write(imem_addr(5, 40), ldi(4'd0, expected[15:0]));
          start_channel(5, 40);
          wait_stopped(5);
        end else
          expected = ID_VALUE;

        base = aligned_edge(reference, period, 24);
        answered = 1'b0;
        fork
          begin
            until_edge(base);
            ring.access(READ, address, 32'd0, kind, data, dropped);
            answered = 1'b1;
          end
          begin
            until_edge(base);
            repeat (offset + 1)
              @(posedge ring_clk);
            #(ring_period - TREE_SKEW);
            core_reset_skewed(target == 1);
            #(reset_ns());
            wait (answered);
            rst_n = 1'b1;
          end
        join
        ring_cycles(8);

        if (verbose)
          $display("rst_n before ring_clk edge %0d of a read of %s: dropped %0d kind %0d data %h", offset + 2,
                   names[target], dropped, kind, data);
        if (dropped)
          fail($sformatf("rst_n before ring_clk edge %0d of a read of %s: no response", offset + 2, names[target]));
        else if (kind == RESPONSE) begin
          good++;
          in_row++;
          check(data == expected, $sformatf("rst_n before ring_clk edge %0d of a read of %s: response with %h, expected %h or an error response",
                                            offset + 2, names[target], data, expected));
        end else begin
          refused++;
          in_row = 0;
        end
      end
      $display("rst_n before each ring_clk edge of a read of %s: %0d error responses, %0d responses, %0d forced",
               names[target], refused, good, skew_forced - forced_before);
      check(refused > 0 && in_row == 3, $sformatf("rst_n across a read of %s: the sweep did not reach both answers",
                                                  names[target]));
    end
  endtask

  // ring_rst_n asserted TREE_SKEW before each clk edge of a write of
  // START_SEL[6] and START_SEL[4] with 0x0E, and of a broadcast of RATE. Each
  // write must be done whole or not at all, and nothing else may change. Every
  // channel is stopped, with AUTO set and a program at word 0 that raises its
  // interrupt, so a start of any channel shows in IRQ_STATUS. A write to the
  // top passes the four partitions before the top node takes it, so its sweep
  // starts at clk edge 9, with the write still on the ring.
  function automatic logic [31:0] start_sel_value(input int channel);
    return 32'(channel / 2 + 1);
  endfunction

  task automatic resets_ring_crossing();
    logic [31:0] words[$];
    logic [31:0] value;
    int period;
    longint reference;

    fresh_core();
    words = '{ctl(FN_IRQ), stop()};
    load_broadcast(words);
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_AUTO});
    for (int c = 0; c < 8; c += 2)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), start_sel_value(c));
    period = common_period();
    reference = edge_count;

    for (int target = 0; target < 3; target++) begin
      string what;
      logic [15:0] address;
      logic [31:0] irq_expected;
      logic [31:0] irq_status;
      int done;
      int in_row;
      int not_done;
      int forced_before;
      what = target == 0 ? "START_SEL[6]" : target == 1 ? "START_SEL[4]" : "a broadcast of RATE";
      address = target == 0 ? top_addr(TOP_START_SEL + 13'd6) : target == 1 ? top_addr(TOP_START_SEL + 13'd4) :
                broadcast_reg(REG_RATE);
      irq_expected = target == 1 ? 32'h000E : 32'd0;
      done = 0;
      in_row = 0;
      not_done = 0;
      forced_before = skew_forced;
      irq_status = ~irq_expected;
      for (int offset = target < 2 ? 8 : 0; offset < CROSSING_LIMIT && in_row < 3; offset++) begin
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [1:0] kind;
        logic [31:0] rates[16];
        longint base;
        bit dropped;
        bit written;
        bit whole;
        string step;

        // the old value, and the interrupts to keep
        step = $sformatf("ring_rst_n before clk edge %0d of a write of %s", offset + 1, what);
        old_value = target < 2 ? start_sel_value(target == 0 ? 6 : 4) : 32'h1200 + 32'(offset);
        new_value = target < 2 ? 32'h0E : 32'h3400 + 32'(offset);
        ring.write(address, old_value);
        if (irq_status != irq_expected) begin
          ring.write(top_addr(TOP_IRQ_STATUS), 32'(ALL_MASK));
          if (irq_expected != 32'd0) begin
            start_now(irq_expected[15:0]);
            cycles(20);
            wait_all_stopped(1, 3);
          end
        end

        base = aligned_edge(reference, period, 24);
        fork
          begin
            until_edge(base);
            ring.access(WRITE, address, new_value, kind, data, dropped);
          end
          begin
            until_edge(base + offset);
            #(clk_period / 2.0 - TREE_SKEW);
            ring_reset_skewed();
            #(reset_ns());
            ring_rst_n = 1'b1;
          end
        join
        ring_cycles(8);

        // read back
        if (target < 2) begin
          ring.read(address, value);
          written = value == new_value;
          whole = written;
          check(value == old_value || written, $sformatf("%s: it holds %h, expected %h or %h", step, value, old_value,
                                                         new_value));
        end else begin
          for (int c = 0; c < CHANNELS; c++)
            get_reg(c, REG_RATE, rates[c]);
          written = rates[0] == new_value;
          whole = 1'b1;
          for (int p = 0; p < PARTS; p++) begin
            bit all_old;
            bit all_new;
            all_old = 1'b1;
            all_new = 1'b1;
            for (int c = PART_CHANNELS * p; c < PART_CHANNELS * (p + 1); c++) begin
              all_old &= rates[c] == old_value;
              all_new &= rates[c] == new_value;
            end
            whole &= all_new;
            check(all_old || all_new, $sformatf("%s: u_part%0d holds RATE %h %h %h %h, expected all %h or all %h",
                                                step, p, rates[PART_CHANNELS * p], rates[PART_CHANNELS * p + 1],
                                                rates[PART_CHANNELS * p + 2], rates[PART_CHANNELS * p + 3],
                                                old_value, new_value));
          end
        end
        ring.read(top_addr(TOP_IRQ_STATUS), irq_status);
        check(irq_status == irq_expected, $sformatf("%s: IRQ_STATUS %h, expected %h", step, irq_status, irq_expected));
        if (!dropped)
          check(kind == RESPONSE && whole, $sformatf("%s: answered with kind %0d, written whole %0d", step, kind,
                                                     whole));

        if (verbose)
          $display("%s: dropped %0d kind %0d written %0d", step, dropped, kind, written);
        if (written) begin
          done++;
          in_row++;
        end else begin
          not_done++;
          in_row = 0;
        end
      end

      // the registers that a wrong address could reach
      if (target < 2)
        ring.write(address, start_sel_value(target == 0 ? 6 : 4));
      for (int c = 0; c < 8; c += 2)
        ring.read_expect(top_addr(TOP_START_SEL + 13'(c)), start_sel_value(c),
                         $sformatf("START_SEL[%0d] after the ring_rst_n sweep of %s", c, what));
      $display("ring_rst_n before each clk edge of a write of %s: %0d written, %0d not written, %0d forced", what,
               done, not_done, skew_forced - forced_before);
      check(not_done > 0 && in_row == 3, $sformatf("ring_rst_n across a write of %s: the sweep did not reach both outcomes",
                                                   what));
    end
    ring.read_expect(top_addr(TOP_IRQ_ENABLE), 32'd0, "IRQ_ENABLE after the ring_rst_n sweeps");
    ring.read_expect(top_addr(TOP_SNAP_CTRL), 32'd0, "SNAP_CTRL after the ring_rst_n sweeps");
  endtask
