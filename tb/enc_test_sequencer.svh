  // the model's directed scenarios on channel 0
  task automatic sequencer_model_waits();
    int length;
    logic [31:0] stamps[$];
    logic [31:0] stamp;
    longint lost;

    fresh_core();
    load_expected({cases_dir, "/model/waits.exp"});
    results.forget(0);
    load_image(0, {cases_dir, "/ucode/waits.hex"}, length);
    set_reg(0, REG_LINECFG, 32'h4);
    ring.write(top_addr(TOP_START_SEL), 32'h8);
    pulse_trigger(0, stamp);
    stamps.push_back(stamp);
    cycles(1500);
    lost = 0;
    void'(compare_channel(0, stamps, "waits", lost));
    wait_stopped(0);
    ring.write(top_addr(TOP_START_SEL), 32'h0);
    set_reg(0, REG_LINECFG, 32'h0);
  endtask

  task automatic sequencer_model_dispatch();
    int length;
    logic [31:0] stamps[$];
    longint lost;

    fresh_core();
    load_expected({cases_dir, "/model/dispatch.exp"});
    results.forget(0);
    load_image(0, {cases_dir, "/ucode/dispatch.hex"}, length);
    for (int i = 0; i < 16; i++)
      ring.write(match_addr(0, i), 32'h0);
    ring.write(match_addr(0, 0), match_entry(1'b1, 8'hF0, 16'h0001));
    ring.write(match_addr(0, 1), match_entry(1'b1, 8'hF4, 16'h0002));
    ring.write(match_addr(0, 2), match_entry(1'b1, 8'hF8, 16'h0003));
    encoder(0, MODE_LOOPBACK);
    start_channel(0);
    cycles(1500);
    lost = 0;
    void'(compare_channel(0, stamps, "dispatch", lost));
    wait_stopped(0);
    encoder(0, MODE_QUIET);
  endtask

  // TIMER waits of 1 to 21 cycles, measured between enc_data_o changes
  task automatic sequencer_timer_waits();
    logic [31:0] words[$];
    bit ok;
    for (int n = 0; n <= 20; n++) begin
      words.push_back(data_out(n % 2 == 0));
      words.push_back(ldi(D_TIMER, 16'(n)));
      words.push_back(wait_for(EV_TIMER));
    end
    words.push_back(data_out(1'b0));
    words.push_back(stop());
    load_program(1, words);
    clear_events(1);
    start_channel(1);
    wait_data_out(1, 22, 2000, ok);
    for (int n = 0; n <= 20; n++)
      check(distance(data_out_edges[1], n, n + 1) == n + 3,
            $sformatf("timer wait of %0d cycles: enc_data_o changes %0d apart, expected %0d", n + 1,
                      distance(data_out_edges[1], n, n + 1), n + 3));
    wait_stopped(1);
  endtask

  // sample tick waits: from the leading edge at enc_clk_o to the change that follows the tick
  task automatic sequencer_tick_waits();
    logic [31:0] words[$];
    int delays[$];
    bit ok;
    delays = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 127, 128, 200};
    set_reg(2, REG_RATE, 32'h4000);
    set_reg(2, REG_LINECFG, {16'd0, CFG_IDLE_HIGH});
    // DELAY changes only once the last edge has left the delay line, because
    // the specification does not say which delay an edge in flight takes
    foreach (delays[i]) begin
      words.push_back(ldi(D_TIMER, 16'd140));
      words.push_back(wait_for(EV_TIMER));
      words.push_back(set(CF_DELAY, 16'(delays[i])));
      words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 1));
      words.push_back(wait_for(EV_TICK));
      words.push_back(data_out(i % 2 == 0));
      words.push_back(wait_for(EV_IDLE));
    end
    words.push_back(stop());
    load_program(2, words);
    clear_events(2);
    start_channel(2);
    wait_data_out(2, delays.size(), 40000, ok);
    check(clk_out_edges[2].size() == 2 * delays.size(),
          $sformatf("tick waits: %0d clock edges for %0d periods", clk_out_edges[2].size(), delays.size()));
    foreach (delays[i]) begin
      int d;
      int seen;
      d = delays[i] == 0 ? 1 : delays[i] > 128 ? 128 : delays[i];
      seen = i < data_out_edges[2].size() && 2 * i < clk_out_edges[2].size() ?
             int'(data_out_edges[2][i] - clk_out_edges[2][2 * i]) : -1;
      check(seen == d + 2, $sformatf("tick wait with DELAY %0d: %0d cycles from the clock edge to the write, expected %0d",
                                     delays[i], seen, d + 2));
      if (i + 1 < delays.size() && 2 * i + 1 < clk_out_edges[2].size())
        check(clk_out_edges[2][2 * i + 1] - clk_out_edges[2][2 * i] == 4,
              $sformatf("RATE 0x4000: half period of %0d cycles", clk_out_edges[2][2 * i + 1] - clk_out_edges[2][2 * i]));
    end
    wait_stopped(2);
  endtask

  // each construct between two enc_data_o changes, with its cost in cycles from the specification
  task automatic sequencer_branch_costs();
    logic [31:0] words[$];
    int costs[$];
    string names[$];
    bit ok;
    bit level;
    int at;

    for (int i = 0; i < 16; i++)
      ring.write(match_addr(3, i), 32'h0);
    level = 1'b1;
    words.push_back(data_out(level));

    // plain
    words.push_back(nop());
    costs.push_back(1);
    names.push_back("nop");
    // taken jump over one instruction that must not run
    at = words.size() + 1;
    words.push_back(data_out(!level));
    words.push_back(jump(at + 2));
    words.push_back(data_out(level));
    costs.push_back(2);
    names.push_back("taken jump");
    level = !level;
    // branch never taken
    words.push_back(data_out(!level));
    words.push_back(branch(4'd14, 0));
    costs.push_back(1);
    names.push_back("branch not taken");
    level = !level;
    // taken skip of one instruction that must not run
    words.push_back(data_out(!level));
    words.push_back(branch(C_ALWAYS, 0, 1'b0, 1'b1));
    words.push_back(data_out(level));
    costs.push_back(2);
    names.push_back("taken skip");
    level = !level;
    // skip not taken, then the next instruction
    words.push_back(data_out(!level));
    words.push_back(branch(4'd15, 0, 1'b0, 1'b1));
    words.push_back(nop());
    costs.push_back(2);
    names.push_back("skip not taken");
    level = !level;
    // negated never is always
    at = words.size() + 1;
    words.push_back(data_out(!level));
    words.push_back(branch(4'd14, at + 2, 1'b1));
    words.push_back(data_out(level));
    costs.push_back(2);
    names.push_back("negated branch");
    level = !level;
    // R0 is zero
    at = words.size() + 2;
    words.push_back(data_out(!level));
    words.push_back(ldi(4'd0, 16'd0));
    words.push_back(branch(C_R0_ZERO, at + 2));
    words.push_back(data_out(level));
    costs.push_back(3);
    names.push_back("branch on R0 zero");
    level = !level;
    // counted loop: taken twice, then falls through
    at = words.size() + 2;
    words.push_back(data_out(!level));
    words.push_back(ldi(4'd1, 16'd3));
    words.push_back(djnz(1, at));
    costs.push_back(6);
    names.push_back("djnz loop of three");
    level = !level;
    // wait that ends at once and branches
    at = words.size() + 1;
    words.push_back(data_out(!level));
    words.push_back(wait_for(EV_NOW, BR_ALWAYS, at + 2));
    words.push_back(data_out(level));
    costs.push_back(2);
    names.push_back("wait with a taken branch");
    level = !level;
    // wait whose branch on TIMER zero is taken over an instruction that must not run
    at = words.size() + 1;
    words.push_back(data_out(!level));
    words.push_back(wait_for(EV_NOW, BR_TIMER, at + 2));
    words.push_back(data_out(level));
    costs.push_back(2);
    names.push_back("wait with a branch on TIMER zero");
    level = !level;
    // dispatch misses: with and without the miss jump
    at = words.size() + 1;
    words.push_back(data_out(!level));
    words.push_back(dispatch(at + 2, 1'b1));
    words.push_back(data_out(level));
    costs.push_back(2);
    names.push_back("dispatch miss with jump");
    level = !level;
    words.push_back(data_out(!level));
    words.push_back(dispatch(0, 1'b0));
    costs.push_back(1);
    names.push_back("dispatch miss falling through");
    level = !level;
    words.push_back(data_out(!level));
    words.push_back(stop());

    load_program(3, words);
    clear_events(3);
    start_channel(3);
    wait_data_out(3, costs.size() + 1, 2000, ok);
    wait_stopped(3);
    check(data_out_edges[3].size() == costs.size() + 1,
          $sformatf("branch costs: enc_data_o changed %0d times, expected %0d (a discarded instruction ran)",
                    data_out_edges[3].size(), costs.size() + 1));
    foreach (costs[i])
      check(distance(data_out_edges[3], i, i + 1) == costs[i] + 1,
            $sformatf("%s: %0d cycles between writes, expected %0d", names[i],
                      distance(data_out_edges[3], i, i + 1), costs[i] + 1));
  endtask

  // dispatch on eight received bits (0x2C) at each distance from the last
  // shift, one variant a channel. Entries for the value one bit short (0x16)
  // and one bit too far (0x58, 0x59) catch a look-up on the wrong register.
  task automatic sequencer_dispatch_received();
    int cables[2];
    int channels[$];
    for (int v = 0; v < 8; v++)
      channels.push_back((v + 1) % CHANNELS);
    cables = '{0, 123};

    foreach (channels[v]) begin
      int c;
      logic [31:0] words[$];
      c = channels[v];
      words.push_back(ctl(FN_RXCLR));
      words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 8));
      if (v == 7) begin
        // the whole byte in the loop, then the dispatch after the counter
        words.push_back(ldi(4'd1, 16'd8));
        words.push_back(wait_for(EV_TICK, BR_NEVER, 0, 1'b1));
        words.push_back(djnz(1, 3));
        words.push_back(dispatch());
      end else begin
        words.push_back(ldi(4'd1, 16'd7));
        words.push_back(wait_for(EV_TICK, BR_NEVER, 0, 1'b1));
        words.push_back(djnz(1, 3));
        if (v == 0)
          words.push_back(wait_for(EV_TICK, BR_DISPATCH, 0, 1'b1));
        else begin
          words.push_back(wait_for(EV_TICK, BR_NEVER, 0, 1'b1));
          if (v == 5)
            words.push_back(branch(C_MATCH, 40));
          else if (v == 6) begin
            words.push_back(nop());
            words.push_back(branch(C_MATCH, 40));
          end else begin
            for (int k = 1; k < (v == 4 ? 6 : v); k++)
              words.push_back(nop());
            words.push_back(dispatch());
          end
        end
      end
      words.push_back(ldi(4'd0, 16'hEE));
      words.push_back(jump(60));
      while (words.size() < 40)
        words.push_back(stop());
      words.push_back(ldi(4'd0, 16'h0A));
      words.push_back(jump(60));
      words.push_back(ldi(4'd0, 16'h0B));
      words.push_back(jump(60));
      words.push_back(ldi(4'd0, 16'h0C));
      words.push_back(jump(60));
      words.push_back(ldi(4'd0, 16'h0D));
      words.push_back(jump(60));
      while (words.size() < 60)
        words.push_back(stop());
      words.push_back(store(S_R10));
      words.push_back(commit(8'(v)));
      words.push_back(wait_for(EV_IDLE));
      words.push_back(stop());
      load_program(c, words);
      setup_line(c, 16'h2000, 5, CFG_IDLE_HIGH | CFG_SEDGE);
      set_reg(c, REG_MATCH_MASK, 32'hFF);
      for (int i = 0; i < 16; i++)
        ring.write(match_addr(c, i), 32'h0);
      // a branch on a hit takes its own target, so only the right value may hit there
      ring.write(match_addr(c, 0), match_entry(1'b1, 40, 16'h002C));
      if (v != 5 && v != 6) begin
        ring.write(match_addr(c, 1), match_entry(1'b1, 42, 16'h0058));
        ring.write(match_addr(c, 2), match_entry(1'b1, 44, 16'h0059));
        ring.write(match_addr(c, 3), match_entry(1'b1, 46, 16'h0016));
      end
    end

    foreach (cables[k]) begin
      foreach (channels[v]) begin
        pattern_encoder(channels[v], 64'h2C, 8, cables[k]);
        set_reg(channels[v], REG_DELAY, 32'(cables[k] + 5));
        results.forget(channels[v]);
      end
      foreach (channels[v])
        start_channel(channels[v]);
      cycles(300 + cables[k]);
      foreach (channels[v]) begin
        int c;
        c = channels[v];
        wait_stopped(c);
        if (results.frames[c].size() != 1)
          fail($sformatf("dispatch variant %0d, cable %0d: %0d frames", v, cables[k], results.frames[c].size()));
        else
          check(results.frames[c][0].words[0][15:0] == 16'h0A,
                $sformatf("dispatch variant %0d, cable %0d: took the path of %h (0A is the hit on 0x2C)", v,
                          cables[k], results.frames[c][0].words[0][15:0]));
      end
    end
  endtask

  // Forty received bits, the first thirty-two through the CRC, then every
  // store source. One channel gets a good check value and one a bad one.
  task automatic sequencer_datapath();
    logic [31:0] words[$];
    logic [39:0] received[2];
    logic [31:0] crc[2];
    int channels[2];
    channels = '{CHANNELS - 3, CHANNELS - 2};

    words = '{
      ctl(FN_CRCINIT),
      ctl(FN_RXCLR),
      line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 40),
      ldi(4'd0, 16'd32),
      wait_for(EV_TICK, BR_NEVER, 0, 1'b1, 1'b1),
      djnz(0, 4),
      ldi(4'd0, 16'd8),
      wait_for(EV_TICK, BR_NEVER, 0, 1'b1),
      djnz(0, 7),
      ctl(FN_POS, 16'd36),
      ctl(FN_CRCCHK),
      ldi(4'd1, 16'd0),
      branch(C_CRC_OK, 0, 1'b1, 1'b1),
      ldi(4'd1, 16'd1),
      ldi(4'd2, 16'h1234),
      ldi(4'd3, 16'hBEEF),
      addi(2, 16'hFFFF),
      store(S_RX_LOW),
      store(S_RX_HIGH),
      store(S_POS_LOW),
      store(S_POS_HIGH),
      ldi(D_TIMER, 16'd12),
      wait_for(EV_TIMER),
      store(S_CRC),
      store(S_R32),
      store(S_R10),
      store(S_IMM, 16'hCAFE),
      ldi(D_TIMER, 16'd12),
      wait_for(EV_TIMER),
      commit(8'h77),
      wait_for(EV_IDLE),
      stop()
    };

    foreach (channels[k]) begin
      logic [31:0] data;
      logic [31:0] value;
      data = 32'hC3A5_1E69 ^ (32'(k) << 12);
      value = 32'h5A;
      for (int i = 31; i >= 0; i--)
        value = crc_step(value, data[i], 8, 32'h07);
      crc[k] = value ^ 32'hFF;
      received[k] = {data, crc[k][7:0] ^ 8'(k)};
      load_program(channels[k], words);
      setup_line(channels[k], 16'h2000, 5, CFG_IDLE_HIGH | CFG_SEDGE);
      set_reg(channels[k], REG_CRC_POLY, 32'h07);
      set_reg(channels[k], REG_CRC_INIT, 32'h5A);
      set_reg(channels[k], REG_CRC_XOR, 32'hFF);
      set_reg(channels[k], REG_CRC_WIDTH, 32'd8);
      pattern_encoder(channels[k], 64'(received[k]), 40);
      results.forget(channels[k]);
    end
    foreach (channels[k])
      start_channel(channels[k]);
    cycles(800);

    foreach (channels[k]) begin
      int c;
      logic [31:0] status;
      logic [31:0] want[$];
      c = channels[k];
      wait_stopped(c);
      get_reg(c, REG_STATUS, status);
      check(status[ST_CRC_OK] == (k == 0), $sformatf("datapath: channel %0d CRC_OK is %b", c, status[ST_CRC_OK]));
      ring.read_expect(reg_addr(c, REG_RX_LOW), received[k][31:0], "datapath: RX low");
      ring.read_expect(reg_addr(c, REG_RX_HIGH), {24'd0, received[k][39:32]}, "datapath: RX high");
      ring.read_expect(reg_addr(c, REG_POS_LOW), received[k][31:0], "datapath: POS low");
      ring.read_expect(reg_addr(c, REG_POS_HIGH), {28'd0, received[k][35:32]}, "datapath: POS high");
      ring.read_expect(reg_addr(c, REG_CRC), crc[k] ^ 32'hFF, "datapath: CRC");
      want = '{received[k][31:0], {24'd0, received[k][39:32]}, received[k][31:0], {28'd0, received[k][35:32]},
               crc[k], 32'hBEEF_1233, k == 0 ? 32'h0001_0000 : 32'h0, 32'hCAFE};
      if (results.frames[c].size() != 1)
        fail($sformatf("datapath: channel %0d delivered %0d frames", c, results.frames[c].size()));
      else if (results.frames[c][0].length != want.size() || results.frames[c][0].status != 8'h77)
        fail($sformatf("datapath: channel %0d frame of length %0d status %h", c, results.frames[c][0].length,
                       results.frames[c][0].status));
      else
        foreach (want[i])
          check(results.frames[c][0].words[i] == want[i], $sformatf("datapath: channel %0d word %0d is %h, expected %h",
                                                                   c, i, results.frames[c][0].words[i], want[i]));
    end
  endtask

  // TX shifted out one bit a launch edge, and SET of every setting from a program
  task automatic sequencer_transmit();
    logic [31:0] words[$];
    logic [31:0] sent;
    int channel;
    channel = CHANNELS - 4;
    words = '{
      set(CF_RATE, 16'h2000),
      set(CF_DELAY, 16'd3),
      set(CF_LINECFG, {13'd0, 3'b001}),
      set(4'd3, 16'h1357),
      set(4'd4, 16'h2468),
      set(4'd5, 16'h0A0B),
      set(4'd6, 16'h0C0D),
      set(4'd7, 16'h1111),
      set(4'd8, 16'h2222),
      set(4'd9, 16'd31),
      set(CF_MATCH_MASK, 16'h00F0),
      ldi(D_TX_HIGH, 16'hA5C3),
      ldi(D_TX_LOW, 16'h0FF0),
      ldi(4'd0, 16'd32),
      line(1'b1, 1'b1, 1'b1, 1'b0, G_START, 32),
      wait_for(EV_LAUNCH, BR_NEVER, 0, 1'b0, 1'b0, 1'b1),
      djnz(0, 15),
      wait_for(EV_IDLE),
      stop()
    };
    // The idle level starts low whatever ran on the channel before, so SET
    // LINECFG raises enc_clk_o once before the start. That edge launches nothing.
    set_reg(channel, REG_LINECFG, 32'h0);
    load_program(channel, words);
    fork
      start_channel(channel);
      begin
        @(posedge enc_clk[channel]);
        check(enc_en[channel] === 1'b0, "transmit: enc_clk_o did not rise to the idle level of SET LINECFG before the start");
        for (int k = 0; k < 32; k++) begin
          @(posedge enc_clk[channel]);
          @(posedge clk);
          @(negedge clk);
          sent[31 - k] = enc_data_out[channel];
        end
      end
    join
    check(sent == 32'hA5C3_0FF0, $sformatf("transmit: enc_data_o carried %h after the launch edges", sent));
    wait_stopped(channel);
    ring.read_expect(reg_addr(channel, REG_RATE), 32'h2000, "SET RATE");
    ring.read_expect(reg_addr(channel, REG_DELAY), 32'h3, "SET DELAY");
    ring.read_expect(reg_addr(channel, REG_LINECFG), 32'h1, "SET LINECFG");
    ring.read_expect(reg_addr(channel, REG_CRC_POLY), 32'h2468_1357, "SET CRC_POLY");
    ring.read_expect(reg_addr(channel, REG_CRC_INIT), 32'h0C0D_0A0B, "SET CRC_INIT");
    ring.read_expect(reg_addr(channel, REG_CRC_XOR), 32'h2222_1111, "SET CRC_XOR");
    ring.read_expect(reg_addr(channel, REG_CRC_WIDTH), 32'd31, "SET CRC_WIDTH");
    ring.read_expect(reg_addr(channel, REG_MATCH_MASK), 32'h00F0, "SET MATCH_MASK");
  endtask

  // Every channel runs one program from one trigger, with its own data, CRC
  // width, POS width and match table, so that each channel's own datapath is
  // checked. Stamps must agree across channels, which run in lockstep.
  task automatic sequencer_every_channel();
    logic [31:0] words[$];
    logic [39:0] received[SLOTS];
    logic [31:0] crc[SLOTS];
    logic [31:0] mask[SLOTS];
    logic [31:0] stamp;
    int width[SLOTS];
    int pos_width[SLOTS];
    bit ok;

    fresh_core();
    words = '{
      ctl(FN_CRCINIT),
      ctl(FN_RXCLR),
      line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 40),
      ldi(4'd0, 16'd32),
      wait_for(EV_TICK, BR_NEVER, 0, 1'b1, 1'b1),
      djnz(0, 4),
      ldi(4'd0, 16'd8),
      wait_for(EV_TICK, BR_NEVER, 0, 1'b1),
      djnz(0, 7),
      ctl(FN_POS, 16'd40),
      ctl(FN_CRCCHK),
      dispatch(40, 1'b1),
      wait_for(EV_IDLE),
      ctl(FN_STAMP),
      store(S_TS),
      store(S_RX_LOW),
      store(S_RX_HIGH),
      store(S_POS_LOW),
      ldi(D_TIMER, 16'hB5),
      wait_for(EV_TIMER),
      ctl(FN_STAMP),
      store(S_TS),
      store(S_POS_HIGH),
      store(S_CRC),
      ldi(D_TIMER, 16'd12),
      wait_for(EV_TIMER),
      store(S_R10),
      commit(8'h78),
      stop()
    };
    while (words.size() < 40)
      words.push_back(stop());
    words.push_back(ldi(4'd1, 16'hEE));
    words.push_back(jump(12));
    for (int i = 0; i < 16; i++) begin
      words.push_back(ldi(4'd1, 16'(i)));
      words.push_back(jump(12));
    end
    load_broadcast(words);
    ring.write(broadcast_reg(REG_RATE), 32'h2000);
    ring.write(broadcast_reg(REG_DELAY), 32'd5);
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_AUTO | CFG_IDLE_HIGH | CFG_SEDGE});
    ring.write(broadcast_reg(REG_MATCH_MASK), 32'hFFFF);

    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] data;
      logic [31:0] value;
      logic [31:0] init;
      width[c] = 32 - 2 * c;
      pos_width[c] = 33 + c % 8;
      mask[c] = width[c] == 32 ? 32'hFFFF_FFFF : (32'd1 << width[c]) - 32'd1;
      data = 32'hC3A5_1E69 ^ (32'h0101_0101 * 32'(c + 1));
      init = 32'hFFFF_FFFF & mask[c];
      value = init;
      for (int i = 31; i >= 0; i--)
        value = crc_step(value, data[i], width[c], 32'h04C1_1DB7);
      crc[c] = value;
      received[c] = {data, 8'h3C ^ 8'(c)};
      words = '{ctl(FN_POS, 16'(pos_width[c]))};
      load_program(c, words, 9);
      set_reg(c, REG_CRC_WIDTH, 32'(width[c] % 32));
      set_reg(c, REG_CRC_POLY, 32'h04C1_1DB7);
      set_reg(c, REG_CRC_INIT, 32'hFFFF_FFFF);
      set_reg(c, REG_CRC_XOR, 32'h5A5A_5A5A);
      // only the last entry is enabled, and every entry holds the received value
      for (int i = 0; i < 16; i++)
        ring.write(match_addr(c, i), match_entry(i == 15, 42 + 2 * i, received[c][15:0]));
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'hC);
      pattern_encoder(c, 64'(received[c]), 40);
      results.forget(c);
    end
    pulse_trigger(4, stamp);
    cycles(1200);

    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] status;
      logic [47:0] position;
      logic [31:0] want[$];
      frame_t frame;
      bit crc_ok;
      results.wait_frames(c, 1, 100, ok);
      get_reg(c, REG_STATUS, status);
      crc_ok = ((crc[c] ^ 32'h5A5A_5A5A) & mask[c]) == (32'(received[c]) & mask[c]);
      check(status[ST_CRC_OK] == crc_ok, $sformatf("every channel: channel %0d CRC_OK %b, expected %b", c,
                                                   status[ST_CRC_OK], crc_ok));
      ring.read_expect(reg_addr(c, REG_CRC), crc[c], $sformatf("every channel: channel %0d CRC", c));
      if (!ok || results.frames[c][0].length != 8) begin
        fail($sformatf("every channel: channel %0d delivered no frame of eight words", c));
        continue;
      end
      frame = results.frames[c][0];
      position = 48'(received[c]) & ((48'd1 << pos_width[c]) - 48'd1);
      want = '{frame.words[0], received[c][31:0], {24'd0, received[c][39:32]}, position[31:0],
               frame.words[0] + 32'd188, {16'd0, position[47:32]}, (crc[c] ^ 32'h5A5A_5A5A) & mask[c],
               32'h000F_0000};
      foreach (want[i])
        check(frame.words[i] == want[i], $sformatf("every channel: channel %0d word %0d is %h, expected %h", c, i,
                                                   frame.words[i], want[i]));
      check(frame.words[0] == results.frames[0][0].words[0],
            $sformatf("every channel: channel %0d stamped %h, channel 0 %h", c, frame.words[0],
                      results.frames[0][0].words[0]));
    end
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
  endtask

  // Waits for a changed bit on every channel, both ways. The cable holds
  // each answer back 20 cycles, so a sample tick (DELAY 3) and TIMER at 0
  // both come while the first wait is pending, and neither may end it. The
  // instruction after the wait writes its port 4 edges after the input pin
  // changes.
  task automatic sequencer_change_waits();
    logic [31:0] words[$];

    words = '{
      line(1'b1, 1'b1, 1'b1, 1'b0),
      ldi(D_TIMER, 16'd0),
      line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 2),
      wait_for(EV_CHANGE),
      data_out(1'b1),
      wait_for(EV_CHANGE),
      data_out(1'b0),
      wait_for(EV_IDLE),
      stop()
    };
    load_broadcast(words);
    ring.write(broadcast_reg(REG_RATE), 32'h2000);
    ring.write(broadcast_reg(REG_DELAY), 32'd3);
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_AUTO | CFG_IDLE_HIGH});
    for (int c = 0; c < CHANNELS; c++) begin
      encoder(c, MODE_TOGGLE, 20);
      phase_ns[c] = 0.25 + 0.5 * c;
      clear_events(c);
    end
    start_now(ALL_MASK);
    cycles(150);
    wait_all_stopped(0, CHANNELS - 1);

    check(enc_en === ALL_MASK, $sformatf("change waits: enc_en_o is %h after LINE wrote EN = 1", enc_en));
    for (int c = 0; c < CHANNELS; c++) begin
      int first;
      first = 0;
      while (data_in_edges[c].size() > 0 && first < data_out_edges[c].size() &&
             data_out_edges[c][first] <= data_in_edges[c][0])
        first++;
      if (data_in_edges[c].size() != 2 || data_out_edges[c].size() - first != 2) begin
        fail($sformatf("change waits: channel %0d wrote enc_data_o %0d times after the first of %0d input changes, expected 2",
                       c, data_out_edges[c].size() - first, data_in_edges[c].size()));
        continue;
      end
      for (int k = 0; k < 2; k++)
        check(data_out_edges[c][first + k] - data_in_edges[c][k] == 4,
              $sformatf("change waits: channel %0d wrote enc_data_o %0d edges after input change %0d, expected 4", c,
                        data_out_edges[c][first + k] - data_in_edges[c][k], k));
    end
    for (int c = 0; c < CHANNELS; c++)
      encoder(c, MODE_QUIET);
  endtask

  // LINE CMD 3 on every channel: each data line loops back, and the program
  // drops it after arming the generator. The leading edge comes 3 edges after
  // the input pin falls, and 2N edges follow at RATE, on even channels from
  // an idle level of 1.
  task automatic sequencer_start_on_fall();
    logic [31:0] words[$];

    words = '{
      line(1'b1, 1'b1, 1'b1, 1'b1),
      ldi(D_TIMER, 16'd4),
      wait_for(EV_TIMER),
      line(1'b0, 1'b0, 1'b0, 1'b0, G_ON_FALL, 3),
      data_out(1'b0),
      wait_for(EV_IDLE),
      line(1'b1, 1'b0, 1'b1, 1'b1),
      stop()
    };
    load_broadcast(words);
    ring.write(broadcast_reg(REG_RATE), 32'h2000);
    for (int c = 0; c < CHANNELS; c++) begin
      set_reg(c, REG_LINECFG, {16'd0, CFG_AUTO | (c % 2 == 0 ? CFG_IDLE_HIGH : 16'h0)});
      encoder(c, MODE_LOOPBACK);
      phase_ns[c] = 0.25 + 0.5 * c;
    end
    cycles(4);
    for (int c = 0; c < CHANNELS; c++)
      clear_events(c);
    start_now(ALL_MASK);
    cycles(100);
    wait_all_stopped(0, CHANNELS - 1);
    check(enc_en === '0 && enc_data_out === ALL_MASK,
          $sformatf("start on a fall: enc_en_o %h and enc_data_o %h after LINE wrote EN = 0 and DO = 1", enc_en, enc_data_out));

    for (int c = 0; c < CHANNELS; c++) begin
      int fall;
      fall = data_in_edges[c].size() - 2;
      if (clk_out_edges[c].size() != 6 || fall < 0) begin
        fail($sformatf("start on a fall: channel %0d made %0d clock edges after %0d input changes, expected 6",
                       c, clk_out_edges[c].size(), data_in_edges[c].size()));
        continue;
      end
      check(clk_out_edges[c][0] - data_in_edges[c][fall] == 3,
            $sformatf("start on a fall: channel %0d made its leading edge %0d edges after the input fell, expected 3",
                      c, clk_out_edges[c][0] - data_in_edges[c][fall]));
      for (int k = 1; k < 6; k++)
        check(clk_out_edges[c][k] - clk_out_edges[c][0] == 8 * k,
              $sformatf("start on a fall: channel %0d clock edge %0d came %0d cycles after the leading edge, expected %0d",
                        c, k, clk_out_edges[c][k] - clk_out_edges[c][0], 8 * k));
    end
    for (int c = 0; c < CHANNELS; c++)
      encoder(c, MODE_QUIET);
  endtask

  // match table windows
  localparam int WINDOW_CHANNEL = 1;
  localparam int WINDOW_MASK_CHANNEL = 2;
  localparam int WINDOW_BITS = 4;
  localparam int WINDOW_TRAIN = 16;
  localparam int WINDOW_MAIN = 8;
  localparam int WINDOW_CALIBRATE = 32;
  localparam int WINDOW_HIT = 40;
  localparam int WINDOW_OTHER_HIT = 44;
  localparam int WINDOW_DELAY = 5;
  localparam int WINDOW_UNBOUNDED = 1 << 30;

  // bounds on the edge W at which a ring write takes effect, counted from the
  // edge after which the write was sent, with the steps that set them
  int window_low;
  int window_high;
  string window_low_step;
  string window_high_step;

  function automatic void window_reset();
    window_low = -WINDOW_UNBOUNDED;
    window_high = WINDOW_UNBOUNDED;
    window_low_step = "";
    window_high_step = "";
  endfunction

  function automatic void window_bound(input int lower, input int upper, input string step);
    if (lower > window_low) begin
      window_low = lower;
      window_low_step = step;
    end
    if (upper < window_high) begin
      window_high = upper;
      window_high_step = step;
    end
  endfunction

  // Dispatches in every cycle from first to last that all take the branch
  // once the write is seen. The new value may be missed in cycles W and W + 1
  // only, so a miss in cycle d needs W >= d - 1, and a taken branch in cycle
  // d needs W <= d.
  function automatic void window_train(input int first, input int last, input bit hit, input int taken,
                                       input string step);
    if (!hit)
      window_bound(last - 1, WINDOW_UNBOUNDED, step);
    else if (taken < first || taken > last)
      fail($sformatf("%s: branch taken in cycle %0d, outside the dispatches of cycles %0d to %0d", step, taken,
                     first, last));
    else
      window_bound(taken > first ? taken - 2 : -WINDOW_UNBOUNDED, taken, step);
  endfunction

  function automatic void window_check(input string what);
    if (window_low > window_high)
      fail($sformatf("%s: no edge of the write fits every step. %s needs it at or after %0d, %s at or before %0d",
                     what, window_low_step, window_low, window_high_step, window_high));
    else
      $display("%s: the write takes effect at edge %0d to %0d after the send", what, window_low, window_high);
  endfunction

  // One step: the ring write leaves after edge base, and the trigger that
  // starts the channel is raised after edge start. The branch target writes
  // enc_data_o, so a taken dispatch in cycle d shows at edge d + 3. Cycles
  // are returned counted from base.
  task automatic window_step(input int channel, input int trigger, input logic [15:0] address,
                             input logic [31:0] data, input longint base, input longint start,
                             output logic [1:0] answer, output int answered, output bit hit, output int taken);
    clear_events(channel);
    fork
      trigger_after(trigger, start);
      begin
        logic [31:0] response;
        bit dropped;
        until_edge(base);
        ring.access(WRITE, address, data, answer, response, dropped);
        answered = int'(edge_count - base);
      end
    join
    wait_stopped(channel);
    hit = data_out_edges[channel].size() > 0;
    taken = hit ? int'(data_out_edges[channel][0] - base) - 3 : 0;
    if (verbose)
      $display("window step, channel %0d: trigger after edge %0d, answer %0d at edge %0d, branch taken %b in cycle %0d",
               channel, int'(start - base), answer, answered, hit, taken);
  endtask

  // A ring write to entry 0 lands while the channel receives four bits and
  // dispatches in the wait of the last bit and in each of the 16 cycles after
  // it. The write sets the entry to RX after the last bit, which the old value
  // (last step's RX) misses, so every one of these dispatches hits once the
  // write is seen. The target alternates between two routines from step to
  // step, which write enc_data_o twice and four times, and a taken branch
  // must reach the new one, because the old entry decides a miss. From step to step the trigger moves the program by one
  // cycle, so that the write lands at every offset from a bit period before
  // the last shift to seven cycles after it.
  // The write always leaves at the same phase of both clocks, so it takes
  // effect at the same edge after the send in every step, and the bounds of
  // all steps must meet. A first run that dispatches every third cycle around
  // the write places that edge for the sweep.
  task automatic sequencer_match_entry_window(output int guess);
    logic [31:0] words[$];
    logic [15:0] received[2];
    logic [1:0] answer;
    longint reference;
    longint base;
    int period;
    int answered;
    int taken;
    int start_to_shift;
    int shifts[$];
    bit hit;
    int c;

    c = WINDOW_CHANNEL;
    guess = 0;
    period = common_period();
    if (period == 0) begin
      fail("match entry window: clk and ring_clk never return to the same phase");
      return;
    end
    fresh_core();
    reference = edge_count;

    // programs
    words = '{
      ctl(FN_RXCLR),
      line(1'b0, 1'b0, 1'b0, 1'b0, G_START, WINDOW_BITS),
      ldi(4'd0, 16'(WINDOW_BITS - 1)),
      wait_for(EV_TICK, BR_NEVER, 0, 1'b1),
      djnz(0, WINDOW_MAIN + 3),
      wait_for(EV_TICK, BR_DISPATCH, 0, 1'b1)
    };
    repeat (WINDOW_TRAIN)
      words.push_back(dispatch());
    words.push_back(wait_for(EV_IDLE));
    words.push_back(stop());
    load_program(c, words, WINDOW_MAIN);
    words = '{ldi(4'd0, 16'd24), dispatch(), djnz(0, WINDOW_CALIBRATE + 1), stop()};
    load_program(c, words, WINDOW_CALIBRATE);
    words = '{data_out(1'b1), wait_for(EV_IDLE), data_out(1'b0), stop()};
    load_program(c, words, WINDOW_HIT);
    words = '{data_out(1'b1), data_out(1'b0), data_out(1'b1), wait_for(EV_IDLE), data_out(1'b0), stop()};
    load_program(c, words, WINDOW_OTHER_HIT);
    setup_line(c, 16'h4000, WINDOW_DELAY, CFG_AUTO | CFG_IDLE_HIGH | CFG_SEDGE);
    set_reg(c, REG_MATCH_MASK, 32'hFFFF);
    ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h9);
    window_reset();

    // dispatches in cycles -2, 1, 4 and so on, on RX 0 as rst_n left it
    ring.write(imem_addr(c, 0), jump(WINDOW_CALIBRATE));
    base = aligned_edge(reference, period, 24);
    window_step(c, 1, match_addr(c, 0), match_entry(1'b1, WINDOW_HIT, 16'h0000), base, base - 10, answer, answered,
                hit, taken);
    if (!hit) begin
      fail("match entry window: no dispatch saw the write in 72 cycles");
      return;
    end
    window_bound(taken > -2 ? taken - 4 : -WINDOW_UNBOUNDED, taken, "the run with a dispatch every third cycle");
    window_bound(1, answered, "the response");
    guess = taken - 2;

    // The trigger after edge o starts the program in cycle o + 5, and the tick
    // of the last bit comes 37 cycles later by the line unit's timing. The
    // first step measures it.
    received = '{16'h000B, 16'h0006};
    ring.write(imem_addr(c, 0), jump(WINDOW_MAIN));
    start_to_shift = 42;
    for (int k = -(8 + 3); k <= 7; k++) begin
      logic [15:0] value;
      int target;
      int start;
      int shift;
      string step;
      value = received[k % 2 == 0];
      target = k % 2 == 0 ? WINDOW_OTHER_HIT : WINDOW_HIT;
      pattern_encoder(c, 64'(value), WINDOW_BITS);
      start = guess - k - start_to_shift;
      base = aligned_edge(reference, period, 24 + (start < 0 ? -start : 0));
      window_step(c, 1, match_addr(c, 0), match_entry(1'b1, target, value), base, base + start, answer,
                  answered, hit, taken);
      if (hit)
        check(data_out_edges[c].size() == (target == WINDOW_HIT ? 2 : 4),
              $sformatf("match entry window: the branch in cycle %0d wrote enc_data_o %0d times, the new target %0d writes it %0d times",
                        taken, data_out_edges[c].size(), target, target == WINDOW_HIT ? 2 : 4));
      if (answer != RESPONSE || clk_out_edges[c].size() != 2 * WINDOW_BITS) begin
        fail($sformatf("match entry window: answer %0d to the write, %0d clock edges", answer,
                       clk_out_edges[c].size()));
        continue;
      end
      shift = int'(clk_out_edges[c][2 * WINDOW_BITS - 1] - base) + WINDOW_DELAY;
      if (shifts.size() == 0)
        start_to_shift = shift - start;
      shifts.push_back(shift);
      step = $sformatf("the run with the last shift in cycle %0d", shift);
      window_train(shift, shift + WINDOW_TRAIN, hit, taken, step);
      window_bound(1, answered, step);
    end
    window_check("match entry window");

    // the bit period is 8 cycles at RATE 0x4000
    if (window_low <= window_high)
      for (int w = window_low; w <= window_high; w++)
        for (int k = -8; k <= 5; k++) begin
          bit found;
          found = 1'b0;
          foreach (shifts[i])
            if (shifts[i] == w - k)
              found = 1'b1;
          check(found, $sformatf("match entry window: no run had the write %0d cycles after the last shift", k));
        end
    ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
    encoder(c, MODE_QUIET);
  endtask

  // MATCH_MASK takes ring writes only while the channel is stopped, so here
  // the trigger starts a train of dispatches at each distance from the write.
  // A write that meets the running channel is refused and leaves the old mask.
  // The start is taken at edge first - 1, so the channel runs from the cycle
  // that begins there, or already in the cycle before. The write is made in
  // cycle W - 1, so a refused write needs W >= first - 1 and a taken one
  // W <= first - 1.
  task automatic sequencer_match_mask_window(input int guess);
    logic [31:0] words[$];
    logic [1:0] answer;
    longint reference;
    longint base;
    int period;
    int answered;
    int taken;
    int refused;
    int accepted;
    bit hit;
    int c;

    c = WINDOW_MASK_CHANNEL;
    period = common_period();
    if (period == 0)
      return;
    reference = edge_count;
    repeat (24)
      words.push_back(dispatch());
    words.push_back(stop());
    load_program(c, words);
    words = '{data_out(1'b1), data_out(1'b0), stop()};
    load_program(c, words, WINDOW_HIT);
    set_reg(c, REG_LINECFG, {16'd0, CFG_AUTO});
    set_reg(c, REG_MATCH_MASK, 32'hFFFF);
    ring.write(match_addr(c, 0), match_entry(1'b1, WINDOW_HIT, 16'h0100));
    ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'hA);
    window_reset();
    refused = 0;
    accepted = 0;

    // RX is 0, so mask 0xFFFF misses entry 0 and 0x00FF hits it. The steps
    // go on until five writes were taken.
    for (int j = -3; j <= 12 && accepted < 5; j++) begin
      int first;
      string step;
      first = guess + j;
      base = aligned_edge(reference, period, 24 + (first < 0 ? -first : 0));
      window_step(c, 2, reg_addr(c, REG_MATCH_MASK), 32'h00FF, base, base + first - 5, answer, answered, hit,
                  taken);
      step = $sformatf("the run with its first dispatch in cycle %0d", first);
      if (answer == ERROR) begin
        refused++;
        check(!hit, $sformatf("match mask window: %s took the branch after its write was refused", step));
        ring.read_expect(reg_addr(c, REG_MATCH_MASK), 32'hFFFF, "match mask window: MATCH_MASK after a refused write");
        window_bound(first - 1, WINDOW_UNBOUNDED, step);
      end else begin
        accepted++;
        window_train(first, first + 23, hit, taken, step);
        window_bound(-WINDOW_UNBOUNDED, first - 1, step);
        window_bound(1, answered, step);
        set_reg(c, REG_MATCH_MASK, 32'hFFFF);
      end
    end
    window_check("match mask window");
    check(refused > 0 && accepted == 5, $sformatf("match mask window: %0d writes refused and %0d taken", refused,
                                                  accepted));
    ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
  endtask

  // SET of MATCH_MASK and a dispatch one or two cycles later, in each form,
  // with entry 0 hitting under the new mask and not the old, and the other
  // way round. In the cycle after the SET, DISP, BR on a hit and WAIT with
  // BR = 4 compare with the old mask, and a receive and dispatch with either.
  // From the second cycle every form uses the new mask. Cases 16 to 31 set
  // the mask in two consecutive cycles, where the dispatch in the next cycle
  // may also use the mask from before the first SET. That mask and the first
  // SET's give the same outcome, and the second SET's the other one. The
  // assembler refuses a dispatch in the cycle after the SET, so the programs
  // are written here. Channel c runs case c of a group, patched into its
  // words, and stores 0xAA for a hit and 0xEE for a miss.
  localparam int SET_COMMON = 7;
  localparam int SET_HIT = 10;
  localparam int SET_TWICE = 12;
  localparam int SET_CASES = 32;

  function automatic logic [31:0] set_mask_dispatch(input int form);
    case (form)
      0: return dispatch();
      1: return branch(C_MATCH, SET_HIT);
      2: return wait_for(EV_NOW, BR_DISPATCH);
      default: return wait_for(EV_NOW, BR_DISPATCH, 0, 1'b1);
    endcase
  endfunction

  task automatic sequencer_set_mask_dispatch();
    logic [31:0] words[$];
    logic [15:0] masks[2];
    logic [15:0] twice[2][3];
    string forms[4];

    // With RX at 0 or 1, entry 0 (0x0100) misses under FF00 and 0100 and
    // hits under 00FE and 0000. Each row of twice holds the mask before the
    // first SET and the masks of both SETs.
    masks = '{16'hFF00, 16'h00FE};
    twice = '{'{16'hFF00, 16'h0100, 16'h00FE}, '{16'h00FE, 16'h0000, 16'hFF00}};
    forms = '{"DISP", "BR on a hit", "WAIT with BR = 4", "WAIT with RXB = 1 and BR = 4"};
    fresh_core();
    words = '{
      ctl(FN_RXCLR),
      set(CF_MATCH_MASK, masks[0]),
      ldi(4'd0, 16'hEE),
      set(CF_MATCH_MASK, masks[1]),
      set_mask_dispatch(0),
      jump(SET_COMMON),
      jump(SET_COMMON),
      store(S_R10),
      commit(8'h5A),
      stop(),
      ldi(4'd0, 16'hAA),
      jump(SET_COMMON),
      ctl(FN_RXCLR),
      set(CF_MATCH_MASK, twice[0][0]),
      ldi(4'd0, 16'hEE),
      set(CF_MATCH_MASK, twice[0][1]),
      set(CF_MATCH_MASK, twice[0][2]),
      set_mask_dispatch(0),
      jump(SET_COMMON),
      jump(SET_COMMON)
    };
    load_broadcast(words);
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_AUTO});
    ring.write(broadcast_match(0), match_entry(1'b1, SET_HIT, 16'h0100));

    for (int first = 0; first < SET_CASES; first += CHANNELS) begin
      logic [15:0] started;
      started = 16'd0;
      for (int c = 0; c < CHANNELS && first + c < SET_CASES; c++) begin
        int s;
        int t;
        int form;
        bit near;
        int at[$];
        logic [31:0] patch[$];
        s = first + c;
        t = s % 16;
        form = t % 4;
        near = (t / 4) % 2 == 0;
        if (s < 16) begin
          at = '{1, 3, 4, 5};
          patch = '{set(CF_MATCH_MASK, masks[t / 8]), set(CF_MATCH_MASK, masks[1 - t / 8])};
        end else begin
          at = '{0, SET_TWICE + 1, SET_TWICE + 3, SET_TWICE + 4, SET_TWICE + 5, SET_TWICE + 6};
          patch = '{jump(SET_TWICE), set(CF_MATCH_MASK, twice[t / 8][0]), set(CF_MATCH_MASK, twice[t / 8][1]),
                    set(CF_MATCH_MASK, twice[t / 8][2])};
        end
        patch.push_back(near ? set_mask_dispatch(form) : nop());
        patch.push_back(near ? jump(SET_COMMON) : set_mask_dispatch(form));
        foreach (patch[i])
          if (patch[i] != words[at[i]])
            ring.write(imem_addr(c, at[i]), patch[i]);
        results.forget(c);
        started[c] = 1'b1;
      end
      start_now(started);
      for (int c = 0; c < CHANNELS && first + c < SET_CASES; c++) begin
        int s;
        int t;
        int form;
        int distance;
        bit new_hits;
        bit either;
        bit ok;
        logic [31:0] want;
        logic [31:0] stored;
        s = first + c;
        t = s % 16;
        form = t % 4;
        distance = 1 + (t / 4) % 2;
        new_hits = t / 8 == 0;
        want = (distance == 2) == new_hits ? 32'hAA : 32'hEE;
        either = distance == 1 && form == 3;
        results.wait_frames(c, 1, 200, ok);
        if (!ok || results.frames[c][0].length != 1) begin
          fail($sformatf("SET of MATCH_MASK: channel %0d delivered no frame of one word", c));
          continue;
        end
        stored = results.frames[c][0].words[0];
        if (either)
          check(stored == 32'hAA || stored == 32'hEE,
                $sformatf("SET of MATCH_MASK, %s in cycle 1 after it: channel %0d stored %h", forms[form], c, stored));
        else if (s < 16)
          check(stored == want, $sformatf("SET of MATCH_MASK, %s in cycle %0d after it, %s mask hits: channel %0d stored %h, expected %h",
                                          forms[form], distance, new_hits ? "new" : "old", c, stored, want));
        else
          check(stored == want, $sformatf("two SETs of MATCH_MASK, %s in cycle %0d after the second, which %s: channel %0d stored %h, expected %h",
                                          forms[form], distance, new_hits ? "hits" : "miss", c, stored, want));
      end
      wait_all_stopped(0, CHANNELS - 1);
      if (first + CHANNELS < SET_CASES)
        load_broadcast(words);
    end
  endtask

  task automatic test_sequencer();
    int guess;
    sequencer_model_waits();
    sequencer_model_dispatch();
    sequencer_timer_waits();
    sequencer_tick_waits();
    sequencer_branch_costs();
    sequencer_dispatch_received();
    sequencer_datapath();
    sequencer_transmit();
    sequencer_every_channel();
    sequencer_change_waits();
    sequencer_start_on_fall();
    sequencer_match_entry_window(guess);
    sequencer_match_mask_window(guess);
    sequencer_set_mask_dispatch();
  endtask
