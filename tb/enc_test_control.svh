  // a skip over a marker store: the marker is stored only when the condition is not as expected
  function automatic void expect_condition(ref logic [31:0] words[$], input logic [3:0] cond, input bit want,
                                           input logic [15:0] marker);
    words.push_back(branch(cond, 0, !want, 1'b1));
    words.push_back(store(S_IMM, marker));
  endfunction

  task automatic start_all_and_wait(input int timeout_cycles, input int frames = 1);
    bit ok;
    start_now(ALL_MASK);
    for (int c = 0; c < CHANNELS; c++) begin
      results.wait_frames(c, frames, timeout_cycles, ok);
      check(ok, $sformatf("channel %0d delivered %0d of %0d frames", c, results.frames[c].size(), frames));
    end
  endtask

  task automatic fresh_channels(input logic [15:0] linecfg);
    fresh_core();
    for (int c = 0; c < CHANNELS; c++) begin
      results.forget(c);
      encoder(c, MODE_QUIET);
    end
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, linecfg});
  endtask

  // TIMER bits, the zero and one flags of R0 to R3, and a long TIMER wait.
  // A frame of three words means every condition held.
  localparam logic [15:0] DONE = 16'h0D0E;
  localparam logic [15:0] WRONG_JUMP = 16'h0BAD;

  task automatic control_conditions();
    logic [31:0] words[$];
    int bad;
    int at;

    fresh_channels(CFG_AUTO);
    bad = 250;

    // each TIMER bit loads and counts
    for (int k = 0; k < 16; k++) begin
      words.push_back(ldi(D_TIMER, 16'(1 << k)));
      expect_condition(words, C_TIMER, 1'b0, 16'h0100 + 16'(k));
    end
    words.push_back(ldi(D_TIMER, 16'd0));
    expect_condition(words, C_TIMER, 1'b1, 16'h0110);

    // zero flags of each register
    for (int n = 0; n < 4; n++) begin
      words.push_back(ldi(4'(n), 16'd0));
      expect_condition(words, C_R0_ZERO + 4'(n), 1'b1, 16'h0200 + 16'(n << 4));
      words.push_back(ldi(4'(n), 16'h8000));
      expect_condition(words, C_R0_ZERO + 4'(n), 1'b0, 16'h0201 + 16'(n << 4));
      words.push_back(ldi(4'(n), 16'd1));
      expect_condition(words, C_R0_ZERO + 4'(n), 1'b0, 16'h0202 + 16'(n << 4));
    end
    for (int j = 0; j < 16; j++) begin
      words.push_back(ldi(4'd2, 16'(1 << j)));
      expect_condition(words, C_R0_ZERO + 4'd2, 1'b0, 16'h0240 + 16'(j));
    end

    // each register keeps its own flag
    words.push_back(ldi(4'd0, 16'd0));
    words.push_back(ldi(4'd1, 16'd7));
    words.push_back(ldi(4'd2, 16'd0));
    words.push_back(ldi(4'd3, 16'd9));
    for (int n = 0; n < 4; n++)
      expect_condition(words, C_R0_ZERO + 4'(n), n % 2 == 0, 16'h0280 + 16'(n));
    words.push_back(ldi(4'd0, 16'd3));
    words.push_back(ldi(4'd1, 16'd0));
    words.push_back(ldi(4'd2, 16'd3));
    words.push_back(ldi(4'd3, 16'd0));
    for (int n = 0; n < 4; n++)
      expect_condition(words, C_R0_ZERO + 4'(n), n % 2 == 1, 16'h0284 + 16'(n));

    // ADDI through zero and back
    words.push_back(ldi(4'd2, 16'd5));
    words.push_back(addi(2, 16'hFFFB));
    expect_condition(words, C_R0_ZERO + 4'd2, 1'b1, 16'h0290);
    words.push_back(addi(2, 16'hFFFF));
    expect_condition(words, C_R0_ZERO + 4'd2, 1'b0, 16'h0291);
    words.push_back(addi(2, 16'd1));
    expect_condition(words, C_R0_ZERO + 4'd2, 1'b1, 16'h0292);

    // DJNZ on each register: from 2 taken, from 1 not, from 0 wraps and is taken
    for (int n = 0; n < 4; n++) begin
      words.push_back(ldi(4'(n), 16'd2));
      at = words.size();
      words.push_back(djnz(n, at + 2));
      words.push_back(store(S_IMM, 16'h0300 + 16'(n << 4)));
      words.push_back(djnz(n, bad));
      expect_condition(words, C_R0_ZERO + 4'(n), 1'b1, 16'h0301 + 16'(n << 4));
      at = words.size();
      words.push_back(djnz(n, at + 2));
      words.push_back(store(S_IMM, 16'h0302 + 16'(n << 4)));
      expect_condition(words, C_R0_ZERO + 4'(n), 1'b0, 16'h0303 + 16'(n << 4));
    end

    // a wait that counts TIMER down through every bit
    words.push_back(ctl(FN_STAMP));
    words.push_back(store(S_TS));
    words.push_back(ldi(D_TIMER, 16'h8000));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(ctl(FN_STAMP));
    words.push_back(store(S_TS));
    words.push_back(store(S_IMM, DONE));
    words.push_back(commit(8'hC0));
    words.push_back(stop());
    if (words.size() > bad)
      fail($sformatf("conditions program of %0d words runs into its error handler", words.size()));
    while (words.size() < bad)
      words.push_back(stop());
    words.push_back(store(S_IMM, WRONG_JUMP));
    words.push_back(commit(8'hC1));
    words.push_back(stop());
    load_broadcast(words);

    start_all_and_wait(33500);
    for (int c = 0; c < CHANNELS; c++) begin
      frame_t frame;
      string found;
      if (results.frames[c].size() == 0)
        continue;
      frame = results.frames[c][0];
      found = "";
      foreach (frame.words[i])
        found = {found, $sformatf(" %h", frame.words[i])};
      if (frame.status != 8'hC0 || frame.length != 3 || frame.words[2] != 32'(DONE))
        fail($sformatf("conditions: channel %0d frame status %h with words%s (markers name the failed checks)", c,
                       frame.status, found));
      else
        check(frame.words[1] - frame.words[0] == 32'h8004,
              $sformatf("conditions: channel %0d TIMER wait of 0x8000 took %0d cycles between stamps, expected %0d",
                        c, frame.words[1] - frame.words[0], 32'h8004));
    end
  endtask

  // PC in STATUS after a STOP, during a wait, and after a ring stop of that wait.
  // Each channel uses an address and its complement, so every PC bit is seen both ways.
  task automatic control_pc();
    logic [31:0] status;
    logic [7:0] address[SLOTS];

    fresh_channels(16'd0);
    for (int c = 0; c < CHANNELS; c++) begin
      address[c] = 8'h5A ^ 8'(c * 37);
      ring.write(imem_addr(c, address[c]), stop());
      ring.write(imem_addr(c, ~address[c]), wait_for(EV_TRIG));
    end
    for (int c = 0; c < CHANNELS; c++)
      start_channel(c, address[c]);
    for (int c = 0; c < CHANNELS; c++) begin
      wait_stopped(c);
      get_reg(c, REG_STATUS, status);
      check(status[15:8] == address[c], $sformatf("PC: channel %0d stopped by STOP at %h shows PC %h", c, address[c],
                                                  status[15:8]));
    end

    for (int c = 0; c < CHANNELS; c++)
      start_channel(c, ~address[c]);
    cycles(10);
    for (int c = 0; c < CHANNELS; c++) begin
      get_reg(c, REG_STATUS, status);
      check(status[ST_RUNNING] && status[15:8] == ~address[c],
            $sformatf("PC: channel %0d waiting at %h shows STATUS %h", c, ~address[c], status));
      stop_channel(c);
      get_reg(c, REG_STATUS, status);
      check(status[15:8] == ~address[c], $sformatf("PC: channel %0d stopped by the ring at %h shows PC %h", c,
                                                   ~address[c], status[15:8]));
    end
  endtask

  // CRC of 32 transmitted bits at every width, against the check value, CRC_OK and the CRC register.
  // Variants per width: a random CRC_XOR, one that differs from the CRC only at and above the
  // width, and one that differs in a single bit below it.
  task automatic control_crc_widths();
    logic [31:0] words[$];
    logic [31:0] data[SLOTS];
    logic [31:0] poly[SLOTS];
    logic [31:0] init[SLOTS];
    logic [31:0] crc[SLOTS];
    logic [31:0] mask[SLOTS];
    int width[SLOTS];

    fresh_channels(CFG_AUTO);
    words = '{
      ctl(FN_CRCINIT),
      ldi(D_TX_HIGH, 16'h0000),
      ldi(D_TX_LOW, 16'h0000),
      ctl(FN_RXCLR),
      ldi(4'd0, 16'd32),
      wait_for(EV_NOW, BR_NEVER, 0, 1'b0, 1'b1, 1'b1),
      djnz(0, 5),
      ctl(FN_CRCCHK),
      store(S_CRC),
      commit(8'hCC),
      stop()
    };
    load_broadcast(words);

    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] value;
        // round 2 gives width 32 both as 0 and as 32
        width[c] = round < 2 ? 1 + c + 12 * round : c < 7 ? 25 + c : c == 7 ? 0 : c < 11 ? c - 7 : 32;
        mask[c] = width[c] == 0 || width[c] == 32 ? 32'hFFFF_FFFF : (32'd1 << width[c]) - 32'd1;
        data[c] = 32'hC3A5_1E69 ^ (32'h0102_0408 * 32'(c + 3 * round + 1));
        poly[c] = 32'h04C1_1DB7 ^ (32'h1111_1111 * 32'(c % 4)) ^ 32'(round << 8);
        init[c] = 32'hFFFF_FFFF ^ (32'h0F0F_0F0F << (c % 3));
        value = init[c] & mask[c];
        for (int i = 31; i >= 0; i--)
          value = crc_step(value, data[c][i], width[c] == 0 ? 32 : width[c], poly[c]);
        crc[c] = value;
        ring.write(imem_addr(c, 1), ldi(D_TX_HIGH, data[c][31:16]));
        ring.write(imem_addr(c, 2), ldi(D_TX_LOW, data[c][15:0]));
        set_reg(c, REG_CRC_WIDTH, 32'(width[c]));
        set_reg(c, REG_CRC_POLY, poly[c]);
        set_reg(c, REG_CRC_INIT, init[c]);
      end

      for (int variant = 0; variant < 3; variant++) begin
        logic [31:0] xor_value[SLOTS];
        for (int c = 0; c < CHANNELS; c++) begin
          int bit_index;
          bit_index = (c * 7 + round * 5) % (width[c] == 0 ? 32 : width[c]);
          xor_value[c] = variant == 0 ? 32'h6A09_E667 ^ (32'h9E37_79B9 * 32'(c + 1)) :
                         variant == 1 ? crc[c] ^ (32'hBB67_AE85 & ~mask[c]) : crc[c] ^ (32'd1 << bit_index);
          set_reg(c, REG_CRC_XOR, xor_value[c]);
          results.forget(c);
        end
        start_all_and_wait(300);
        for (int c = 0; c < CHANNELS; c++) begin
          logic [31:0] status;
          logic [31:0] check_value;
          wait_stopped(c);
          check_value = (crc[c] ^ xor_value[c]) & mask[c];
          get_reg(c, REG_STATUS, status);
          check(status[ST_CRC_OK] == (check_value == 32'd0),
                $sformatf("CRC width %0d, variant %0d: channel %0d CRC_OK %b for check value %h", width[c], variant, c,
                          status[ST_CRC_OK], check_value));
          if (variant == 0)
            ring.read_expect(reg_addr(c, REG_CRC), crc[c], $sformatf("CRC width %0d: channel %0d CRC", width[c], c));
          if (results.frames[c].size() == 1 && results.frames[c][0].length == 1)
            check(results.frames[c][0].words[0] == check_value,
                  $sformatf("CRC width %0d, variant %0d: channel %0d stored check value %h, expected %h", width[c],
                            variant, c, results.frames[c][0].words[0], check_value));
          else
            fail($sformatf("CRC width %0d: channel %0d delivered no frame of one word", width[c], c));
        end
      end
    end
  endtask

  // POS of 64 received ones at widths 0 to 59, five widths a channel
  task automatic control_pos_widths();
    logic [31:0] words[$];

    fresh_channels(CFG_AUTO);
    words = '{
      ctl(FN_RXCLR),
      ldi(4'd0, 16'd64),
      wait_for(EV_NOW, BR_NEVER, 0, 1'b1),
      djnz(0, 2)
    };
    for (int i = 0; i < 5; i++) begin
      words.push_back(ctl(FN_POS, 16'd0));
      words.push_back(store(S_POS_LOW));
      words.push_back(store(S_POS_HIGH));
      words.push_back(ldi(D_TIMER, 16'd10));
      words.push_back(wait_for(EV_TIMER));
    end
    words.push_back(commit(8'h90));
    words.push_back(stop());
    load_broadcast(words);
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 5; i++)
        ring.write(imem_addr(c, 4 + 5 * i), ctl(FN_POS, 16'(c + 12 * i)));

    start_all_and_wait(600);
    for (int c = 0; c < CHANNELS; c++) begin
      frame_t frame;
      if (results.frames[c].size() != 1 || results.frames[c][0].length != 10) begin
        fail($sformatf("POS widths: channel %0d delivered no frame of ten words", c));
        continue;
      end
      frame = results.frames[c][0];
      for (int i = 0; i < 5; i++) begin
        int w;
        logic [47:0] want;
        w = c + 12 * i;
        want = w == 0 || w >= 48 ? 48'hFFFF_FFFF_FFFF : (48'd1 << w) - 48'd1;
        check(frame.words[2 * i] == want[31:0] && frame.words[2 * i + 1] == {16'd0, want[47:32]},
              $sformatf("POS width %0d: channel %0d stored %h_%h, expected %h", w, c, frame.words[2 * i + 1],
                        frame.words[2 * i], want));
      end
    end
  endtask

  // With MATCH_MASK = 0 every enabled entry hits, so a dispatch names the lowest
  // enabled entry. The entries are disabled one by one from entry 0. Each run
  // dispatches without a shift, and right after a shift of a 1 and of a 0.
  task automatic control_match_enables();
    logic [31:0] words[$];
    int forms[3];

    fresh_channels(CFG_AUTO);
    forms = '{16'hA, 16'hB, 16'hC};
    words = '{
      ldi(4'd2, 16'd3),
      ldi(4'd3, 16'd2),
      ldi(4'd1, 16'hA),
      dispatch(),
      ldi(4'd0, 16'hEE),
      jump(60),
      ldi(4'd1, 16'hB),
      data_out(1'b1),
      nop(),
      nop(),
      nop(),
      wait_for(EV_NOW, BR_NEVER, 0, 1'b1),
      dispatch(),
      ldi(4'd0, 16'hEE),
      jump(60),
      ldi(4'd1, 16'hC),
      data_out(1'b0),
      nop(),
      nop(),
      nop(),
      wait_for(EV_NOW, BR_NEVER, 0, 1'b1),
      dispatch(),
      ldi(4'd0, 16'hEE),
      jump(60)
    };
    while (words.size() < 60)
      words.push_back(stop());
    words.push_back(store(S_R10));
    words.push_back(ldi(D_TIMER, 16'd12));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(djnz(2, 66));
    words.push_back(commit(8'h3E));
    words.push_back(stop());
    words.push_back(djnz(3, 6));
    words.push_back(jump(15));
    while (words.size() < 100)
      words.push_back(stop());
    for (int i = 0; i < 16; i++) begin
      words.push_back(ldi(4'd0, 16'(i)));
      words.push_back(jump(60));
    end
    load_broadcast(words);
    ring.write(broadcast_reg(REG_MATCH_MASK), 32'h0);
    for (int c = 0; c < CHANNELS; c++) begin
      encoder(c, MODE_LOOPBACK);
      for (int i = 0; i < 16; i++)
        ring.write(match_addr(c, i), match_entry(1'b1, 100 + 2 * i, 16'h1234 ^ 16'(i * 4097 + c)));
    end

    for (int lowest = 0; lowest <= 16; lowest++) begin
      if (lowest > 0)
        for (int c = 0; c < CHANNELS; c++)
          ring.write(match_addr(c, lowest - 1), match_entry(1'b0, 100 + 2 * (lowest - 1),
                                                            16'h1234 ^ 16'((lowest - 1) * 4097 + c)));
      for (int c = 0; c < CHANNELS; c++)
        results.forget(c);
      start_all_and_wait(300);
      for (int c = 0; c < CHANNELS; c++) begin
        frame_t frame;
        if (results.frames[c].size() != 1 || results.frames[c][0].length != 3) begin
          fail($sformatf("match enables, entries %0d to 15 enabled: channel %0d delivered no frame of three words",
                         lowest, c));
          continue;
        end
        frame = results.frames[c][0];
        foreach (forms[f])
          check(frame.words[f] == {16'(forms[f]), lowest < 16 ? 16'(lowest) : 16'hEE},
                $sformatf("match enables, entries %0d to 15 enabled: channel %0d dispatch %h took the path of %h",
                          lowest, c, forms[f], frame.words[f]));
      end
      wait_all_stopped(0, CHANNELS - 1);
    end
    for (int c = 0; c < CHANNELS; c++)
      encoder(c, MODE_QUIET);
  endtask

  // Generator idle as the program sees it, and enc_clk_o at the idle level
  // whenever the generator is idle, on even channels idling high.
  task automatic control_generator_idle();
    logic [31:0] words[$];
    logic [15:0] idle_high;

    fresh_channels(CFG_AUTO);
    idle_high = 16'h0;
    for (int c = 0; c < CHANNELS; c += 2)
      idle_high[c] = 1'b1;
    words.delete();
    expect_condition(words, C_IDLE, 1'b1, 16'h0501);
    words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 2));
    expect_condition(words, C_IDLE, 1'b0, 16'h0502);
    words.push_back(wait_for(EV_IDLE));
    expect_condition(words, C_IDLE, 1'b1, 16'h0503);
    words.push_back(ldi(D_TIMER, 16'd4));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_ON_FALL, 1));
    words.push_back(nop());
    expect_condition(words, C_IDLE, 1'b0, 16'h0504);
    words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_STOP));
    expect_condition(words, C_IDLE, 1'b1, 16'h0505);
    words.push_back(ldi(D_TIMER, 16'd4));
    words.push_back(wait_for(EV_TIMER));
    words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 1));
    words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_STOP));
    expect_condition(words, C_IDLE, 1'b1, 16'h0506);
    words.push_back(store(S_IMM, DONE));
    words.push_back(commit(8'h1D));
    words.push_back(stop());
    load_broadcast(words);
    ring.write(broadcast_reg(REG_RATE), 32'h2000);
    for (int c = 0; c < CHANNELS; c++)
      set_reg(c, REG_LINECFG, {16'd0, CFG_AUTO | (idle_high[c] ? CFG_IDLE_HIGH : 16'h0)});
    cycles(4);
    check(enc_clk === idle_high[CHANNELS-1:0], $sformatf("generator idle: enc_clk_o is %h on stopped channels, idle levels %h",
                                                         enc_clk, idle_high[CHANNELS-1:0]));
    for (int c = 0; c < CHANNELS; c++)
      clear_events(c);

    start_all_and_wait(400);
    for (int c = 0; c < CHANNELS; c++) begin
      if (results.frames[c].size() == 1)
        check(results.frames[c][0].length == 1 && results.frames[c][0].words[0] == 32'(DONE),
              $sformatf("generator idle: channel %0d frame of length %0d, first word %h (markers name the failed checks)",
                        c, results.frames[c][0].length, results.frames[c][0].words[0]));
      check(clk_out_edges[c].size() == 6,
            $sformatf("generator idle: enc_clk_o[%0d] changed %0d times, expected 6", c, clk_out_edges[c].size()));
    end
    wait_all_stopped(0, CHANNELS - 1);
    check(enc_clk === idle_high[CHANNELS-1:0], $sformatf("generator idle: enc_clk_o is %h after the program, idle levels %h",
                                                         enc_clk, idle_high[CHANNELS-1:0]));
  endtask

  // a ring stop in the middle of a clock period returns enc_clk_o to the idle
  // level, and the idle level written right after the stop shows at the port
  task automatic control_stopped_clock();
    logic [31:0] words[$];
    logic [31:0] status;

    fresh_channels(CFG_AUTO);
    words = '{line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 0), wait_for(EV_IDLE), stop()};
    load_broadcast(words);
    ring.write(broadcast_reg(REG_RATE), 32'h0010);
    start_now(ALL_MASK);
    cycles(100);
    check(enc_clk === ALL_MASK[CHANNELS-1:0], $sformatf("stopped clock: enc_clk_o is %h in the first half period", enc_clk));
    for (int c = 0; c < CHANNELS; c++) begin
      ring.write(reg_addr(c, REG_CTRL), 32'h2);
      check(enc_clk[c] === 1'b0, $sformatf("stopped clock: enc_clk_o[%0d] is %b after a ring stop", c, enc_clk[c]));
      ring.write(reg_addr(c, REG_LINECFG), {16'd0, CFG_AUTO | CFG_IDLE_HIGH});
      cycles(3);
      check(enc_clk[c] === 1'b1, $sformatf("stopped clock: enc_clk_o[%0d] is %b after the stop and an idle level of 1", c,
                                          enc_clk[c]));
      ring.write(reg_addr(c, REG_LINECFG), {16'd0, CFG_AUTO});
      cycles(3);
      check(enc_clk[c] === 1'b0, $sformatf("stopped clock: enc_clk_o[%0d] is %b after an idle level of 0", c, enc_clk[c]));
      get_reg(c, REG_STATUS, status);
      check(status[ST_RUNNING] == 1'b0, $sformatf("stopped clock: channel %0d STATUS %h", c, status));
    end
  endtask

  // The channels of the given partitions commit three frames each while the
  // stream is held, then the stream is released. Once all are committed, each
  // partition must send its frames round robin over its channels and the merge
  // must take them round robin over the partitions, each skipping only those
  // with nothing left.
  task automatic control_round_robin(input logic [3:0] parts);
    logic [15:0] started;
    logic [31:0] words[$];
    frame_t order[$];
    int left_channel[SLOTS];
    int left_part[4];
    int last_channel[4];
    int last_part;
    int index[SLOTS];

    fresh_channels(CFG_AUTO);
    words = '{
      ldi(4'd0, 16'd3),
      store(S_R10),
      store(S_IMM, 16'h2222),
      store(S_IMM, 16'h3333),
      commit(8'h44),
      ldi(D_TIMER, 16'd13),
      wait_for(EV_TIMER),
      djnz(0, 1),
      stop()
    };
    load_broadcast(words);
    started = 16'd0;
    for (int c = 0; c < CHANNELS; c++)
      started[c] = parts[c / PART_CHANNELS];
    results.ready_mode = 2;
    start_now(started);
    cycles(200);
    wait_all_stopped(0, CHANNELS - 1);
    results.ready_mode = 0;
    cycles(1000);

    // all frames in the order of their last beats
    for (int c = 0; c < CHANNELS; c++) begin
      check(results.frames[c].size() == (started[c] ? 3 : 0),
            $sformatf("round robin, partitions %b: channel %0d delivered %0d frames", parts, c, results.frames[c].size()));
      foreach (results.frames[c][i]) begin
        frame_t frame;
        frame = results.frames[c][i];
        check(frame.seq == i && frame.status == 8'h44 && frame.length == 3 && frame.words[0] == 32'(3 - i) &&
              frame.words[1] == 32'h2222 && frame.words[2] == 32'h3333,
              $sformatf("round robin, partitions %b: channel %0d frame %0d has SEQ %0d status %h length %0d", parts, c, i,
                        frame.seq, frame.status, frame.length));
      end
      index[c] = 0;
    end
    forever begin
      int next;
      next = -1;
      for (int c = 0; c < CHANNELS; c++)
        if (index[c] < results.frames[c].size() &&
            (next < 0 || results.frames[c][index[c]].done_cycle < results.frames[next][index[next]].done_cycle))
          next = c;
      if (next < 0)
        break;
      order.push_back(results.frames[next][index[next]]);
      index[next]++;
    end

    for (int c = 0; c < CHANNELS; c++)
      left_channel[c] = results.frames[c].size();
    for (int p = 0; p < 4; p++) begin
      left_part[p] = 0;
      last_channel[p] = -1;
      for (int l = 0; l < PART_CHANNELS; l++)
        left_part[p] += left_channel[PART_CHANNELS * p + l];
    end
    last_part = -1;
    foreach (order[i]) begin
      int c;
      int p;
      c = order[i].channel;
      p = c / PART_CHANNELS;
      if (last_part >= 0) begin
        int want;
        want = -1;
        for (int step = 1; step <= 4 && want < 0; step++)
          if (left_part[(last_part + step) % 4] > 0)
            want = (last_part + step) % 4;
        check(p == want, $sformatf("round robin, partitions %b: frame %0d came from partition %0d after partition %0d, expected %0d",
                                   parts, i, p, last_part, want));
      end
      if (last_channel[p] >= 0) begin
        int want;
        want = -1;
        for (int step = 1; step <= PART_CHANNELS && want < 0; step++)
          if (left_channel[PART_CHANNELS * p + (last_channel[p] + step) % PART_CHANNELS] > 0)
            want = (last_channel[p] + step) % PART_CHANNELS;
        check(c % PART_CHANNELS == want,
              $sformatf("round robin: partition %0d sent channel %0d after channel %0d, expected channel %0d", p,
                        c % PART_CHANNELS, last_channel[p], want));
      end
      left_channel[c]--;
      left_part[p]--;
      last_part = p;
      last_channel[p] = c % PART_CHANNELS;
    end
    results.ready_mode = 1;
  endtask

  // match entries read back right after each write, with every bit changing
  // from one write to the next, so that a write lands only in its own entry
  task automatic control_match_readback();
    logic [24:0] pattern;
    fresh_channels(16'd0);
    for (int c = 0; c < CHANNELS; c++)
      for (int step = 0; step < 16; step++) begin
        int entry;
        logic [24:0] value;
        entry = (step + 1) % 16;
        pattern = 25'h0A5_5AC3 ^ 25'(c * 25'h01_2345);
        value = step % 2 == 0 ? pattern : ~pattern;
        ring.write(match_addr(c, entry), {7'd0, value});
        ring.read_expect(match_addr(c, entry), {7'd0, value}, $sformatf("channel %0d match entry %0d", c, entry));
      end
  endtask

  // SET CRC_WIDTH from the program: twelve transmitted bits at each width
  // 1 to 32 and 0, once with a dense and once with a sparse polynomial
  task automatic control_crc_sweep();
    logic [31:0] words[$];
    int widths[$];

    fresh_channels(CFG_AUTO);
    for (int w = 1; w <= 32; w++)
      widths.push_back(w);
    widths.push_back(0);
    words.push_back(ctl(FN_RXCLR));
    foreach (widths[i]) begin
      words.push_back(set(4'd9, 16'(widths[i])));
      words.push_back(ctl(FN_CRCINIT));
      words.push_back(ldi(D_TX_HIGH, 16'hB5C3 ^ 16'(widths[i] * 16'h1357)));
      words.push_back(ldi(4'd0, 16'd12));
      words.push_back(wait_for(EV_NOW, BR_NEVER, 0, 1'b0, 1'b1, 1'b1));
      words.push_back(djnz(0, words.size() - 1));
      words.push_back(store(S_CRC));
    end
    words.push_back(commit(8'hC5));
    words.push_back(stop());
    load_broadcast(words);

    for (int dense = 0; dense < 2; dense++) begin
      logic [31:0] poly[SLOTS];
      logic [31:0] init[SLOTS];
      logic [31:0] xor_value[SLOTS];
      for (int c = 0; c < CHANNELS; c++) begin
        poly[c] = dense ? ~(32'd1 << ((3 * c) % 32)) : 32'h04C1_1DB7 ^ (32'h1111_1111 * 32'(c % 4));
        init[c] = 32'h8F1B_C3D5 ^ (32'h0101_0101 * 32'(c + dense));
        xor_value[c] = 32'h6A09_E667 ^ (32'h9E37_79B9 * 32'(c + 1 + dense));
        set_reg(c, REG_CRC_POLY, poly[c]);
        set_reg(c, REG_CRC_INIT, init[c]);
        set_reg(c, REG_CRC_XOR, xor_value[c]);
        results.forget(c);
      end
      start_all_and_wait(1500);
      for (int c = 0; c < CHANNELS; c++) begin
        if (results.frames[c].size() != 1 || results.frames[c][0].length != widths.size()) begin
          fail($sformatf("CRC sweep: channel %0d delivered no frame of %0d words", c, widths.size()));
          continue;
        end
        foreach (widths[i]) begin
          int w;
          logic [31:0] mask;
          logic [31:0] value;
          logic [15:0] data;
          w = widths[i] == 0 ? 32 : widths[i];
          mask = w == 32 ? 32'hFFFF_FFFF : (32'd1 << w) - 32'd1;
          data = 16'hB5C3 ^ 16'(widths[i] * 16'h1357);
          value = init[c] & mask;
          for (int b = 15; b >= 4; b--)
            value = crc_step(value, data[b], w, poly[c]);
          check(results.frames[c][0].words[i] == ((value ^ xor_value[c]) & mask),
                $sformatf("CRC sweep, %s polynomial, width %0d: channel %0d stored %h, expected %h",
                          dense ? "dense" : "sparse", widths[i], c, results.frames[c][0].words[i],
                          (value ^ xor_value[c]) & mask));
        end
      end
    end
  endtask

  // A read of one partition sent at each distance behind a broadcast. Whichever
  // reaches that partition first makes the other one wait or be refused, but
  // at most one of the two can be refused.
  task automatic control_broadcast_behind();
    logic [31:0] value;
    int refused[2];

    fresh_channels(16'd0);
    refused = '{0, 0};
    for (int p = 0; p < 4; p++)
      for (int gap = 0; gap < 64; gap += 2) begin
        logic [1:0] broadcast_kind;
        logic [1:0] read_kind;
        logic [31:0] data;
        bit dropped;
        ring.send(WRITE, broadcast_reg(REG_RATE), 32'h0100 + 32'(gap));
        ring_cycles(gap);
        ring.send(READ, part_info_addr(p), 32'd0);
        ring.receive(broadcast_reg(REG_RATE), broadcast_kind, data, dropped);
        ring.receive(part_info_addr(p), read_kind, data, dropped);
        check(!(broadcast_kind == ERROR && read_kind == ERROR),
              $sformatf("broadcast with a read of partition %0d %0d ring cycles behind: both refused", p, gap));
        if (read_kind == RESPONSE)
          check(data == {24'd0, 4'(PART_CHANNELS), 2'd0, 2'(p)},
                $sformatf("broadcast with a read of partition %0d behind: PART_INFO %h", p, data));
        if (broadcast_kind == ERROR)
          refused[0]++;
        if (read_kind == ERROR)
          refused[1]++;
        if (broadcast_kind == RESPONSE)
          ring.read_expect(reg_addr(PART_CHANNELS * p, REG_RATE), 32'h0100 + 32'(gap),
                           $sformatf("RATE of channel %0d after a broadcast answered with a response", PART_CHANNELS * p));
        ring.expect_quiet(4, "after a broadcast with a read behind it");
      end
    $display("broadcasts with a read behind: %0d broadcasts and %0d reads refused", refused[0], refused[1]);
  endtask

  task automatic start_all_at(input int address);
    ring.write(broadcast_reg(REG_CTRL), {16'd0, 8'(address), 8'h01});
  endtask

  // Each program form shifts a 16-bit word into RX through the loopback, the
  // last bit by the form itself, and dispatches on it. The frame word is
  // {form, outcome}: the entry that hit, 0xEE for a miss, 0xE1 for a miss
  // jump and 0xFF for a taken BR on the match condition.
  localparam int MATCH_FORM_BASE[4] = '{0, 24, 48, 72};
  localparam int MATCH_COMMON = 100;
  localparam int MATCH_MISS = 104;
  localparam int MATCH_HANDLERS = 110;

  function automatic void match_form(ref logic [31:0] words[$], input int form);
    int base;
    base = MATCH_FORM_BASE[form];
    while (words.size() < base)
      words.push_back(stop());

    // first 15 bits
    words.push_back(ctl(FN_RXCLR));
    words.push_back(ldi(D_TX_HIGH, 16'd0));
    words.push_back(ldi(4'd3, 16'd15));
    words.push_back(wait_for(EV_NOW, BR_NEVER, 0, 1'b0, 1'b0, 1'b1));
    words.push_back(nop());
    words.push_back(nop());
    words.push_back(nop());
    words.push_back(wait_for(EV_NOW, BR_NEVER, 0, 1'b1));
    words.push_back(djnz(3, base + 3));

    // last bit and the dispatch
    words.push_back(wait_for(EV_NOW, BR_NEVER, 0, 1'b0, 1'b0, 1'b1));
    words.push_back(ldi(4'd1, 16'(form)));
    words.push_back(ldi(4'd0, 16'hFF));
    words.push_back(nop());
    case (form)
      0: begin
        words.push_back(wait_for(EV_NOW, BR_NEVER, 0, 1'b1));
        words.push_back(dispatch());
      end
      1: words.push_back(wait_for(EV_NOW, BR_DISPATCH, 0, 1'b1));
      2: begin
        words.push_back(wait_for(EV_NOW, BR_NEVER, 0, 1'b1));
        words.push_back(nop());
        words.push_back(nop());
        words.push_back(nop());
        words.push_back(dispatch(MATCH_MISS, 1'b1));
      end
      default: begin
        words.push_back(wait_for(EV_NOW, BR_NEVER, 0, 1'b1));
        words.push_back(branch(C_MATCH, MATCH_COMMON));
      end
    endcase
    words.push_back(ldi(4'd0, 16'hEE));
    words.push_back(jump(MATCH_COMMON));
  endfunction

  task automatic load_match_forms();
    logic [31:0] words[$];
    for (int form = 0; form < 4; form++)
      match_form(words, form);
    while (words.size() < MATCH_COMMON)
      words.push_back(stop());
    words.push_back(store(S_R10));
    words.push_back(commit(8'h4D));
    words.push_back(stop());
    while (words.size() < MATCH_MISS)
      words.push_back(stop());
    words.push_back(ldi(4'd0, 16'hE1));
    words.push_back(jump(MATCH_COMMON));
    while (words.size() < MATCH_HANDLERS)
      words.push_back(stop());
    for (int i = 0; i < 16; i++) begin
      words.push_back(ldi(4'd0, 16'(i)));
      words.push_back(jump(MATCH_COMMON));
    end
    load_broadcast(words);
  endtask

  function automatic logic [15:0] match_outcome(input int form, input int entry);
    if (entry >= 0)
      return form == 3 ? 16'hFF : 16'(entry);
    return form == 2 ? 16'hE1 : 16'hEE;
  endfunction

  // runs every form once on all channels and checks each frame against the
  // expected entry (-1 for a miss)
  task automatic run_match_forms(input int entry, input string what);
    for (int form = 0; form < 4; form++) begin
      logic [31:0] want;
      bit ok;
      for (int c = 0; c < CHANNELS; c++)
        results.forget(c);
      start_all_at(MATCH_FORM_BASE[form]);
      want = {16'(form), match_outcome(form, entry)};
      for (int c = 0; c < CHANNELS; c++) begin
        results.wait_frames(c, 1, 600, ok);
        if (!ok || results.frames[c][0].length != 1)
          fail($sformatf("%s, form %0d: channel %0d delivered no frame of one word", what, form, c));
        else
          check(results.frames[c][0].words[0] == want,
                $sformatf("%s, form %0d: channel %0d gave %h, expected %h", what, form, c,
                          results.frames[c][0].words[0], want));
      end
      // the stop follows the commit and is served within 20 cycles
      cycles(25);
    end
  endtask

  // Entries that differ from the received word in one bit each (entry j in
  // bit j) must all miss under a full mask, so that every compare bit of
  // every entry is needed. Some settings add an exact entry, open one mask
  // bit or disable entries, and the lowest hitting entry must win.
  task automatic control_match_values();
    logic [15:0] received[7];
    logic [15:0] masks[7];
    int exact[7];
    logic [15:0] disabled[7];

    fresh_channels(16'd0);
    for (int c = 0; c < CHANNELS; c++)
      encoder(c, MODE_LOOPBACK);
    load_match_forms();

    received = '{16'hC3A5, 16'h5A3C, 16'hC3A5, 16'h96E1, 16'h2B7E, 16'hE14B, 16'h7D92};
    masks = '{16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hF7FF, 16'hFFFE, 16'h00FF, 16'hFFFF};
    exact = '{-1, -1, 15, 13, -1, -1, 9};
    disabled = '{16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0100, 16'h0010};

    foreach (received[round]) begin
      logic [15:0] values[16];
      int entry;
      for (int i = 0; i < 16; i++) begin
        values[i] = i == exact[round] ? received[round] : received[round] ^ (16'd1 << i);
        if (round == 6 && i == 4)
          values[i] = received[round];
        ring.write(broadcast_match(i), match_entry(!disabled[round][i], MATCH_HANDLERS + 2 * i, values[i]));
      end
      ring.write(broadcast_reg(REG_MATCH_MASK), {16'd0, masks[round]});
      for (int form = 0; form < 4; form++)
        ring.write(broadcast_imem(MATCH_FORM_BASE[form] + 1), ldi(D_TX_HIGH, received[round]));
      entry = -1;
      for (int i = 15; i >= 0; i--)
        if (!disabled[round][i] && ((received[round] ^ values[i]) & masks[round]) == 16'd0)
          entry = i;
      run_match_forms(entry, $sformatf("match values, word %h mask %h", received[round], masks[round]));
    end
  endtask

  // entries left enabled by the last step must not hit after rst_n, and
  // every entry reads back disabled, with value and target 0
  task automatic control_match_reset();
    logic [31:0] value;
    fresh_core();
    for (int c = 0; c < CHANNELS; c++)
      for (int i = 0; i < 16; i++) begin
        ring.read(match_addr(c, i), value);
        check(value == 32'd0, $sformatf("match entry %0d of channel %0d reads %h after rst_n", i, c, value));
      end
    for (int c = 0; c < CHANNELS; c++)
      results.forget(c);
    run_match_forms(-1, "match after rst_n");
    for (int c = 0; c < CHANNELS; c++)
      encoder(c, MODE_QUIET);
  endtask

  // Every setting is written from the ring and then by SET, each in both
  // orders, and all are read back after each pass. The low three bits of the
  // values differ between settings, so a write that also lands in another
  // setting shows in that one.
  localparam logic [7:0] SETTINGS[8] = '{REG_RATE, REG_DELAY, REG_LINECFG, REG_CRC_POLY, REG_CRC_INIT,
                                         REG_CRC_XOR, REG_CRC_WIDTH, REG_MATCH_MASK};
  localparam logic [31:0] SETTING_BITS[8] = '{32'hFFFF, 32'hFF, 32'h7, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                              32'hFFFF_FFFF, 32'h3F, 32'hFFFF};

  function automatic logic [31:0] setting_value(input int index, input int pass);
    logic [31:0] value;
    value = 32'h9E37_79B9 * 32'(index + 8 * pass + 1);
    value[2:0] = 3'(index);
    return value & SETTING_BITS[index];
  endfunction

  task automatic check_settings(input int pass, input string what);
    for (int c = 0; c < CHANNELS; c++)
      foreach (SETTINGS[k])
        ring.read_expect(reg_addr(c, SETTINGS[k]), setting_value(k, pass),
                         $sformatf("%s: channel %0d setting %h", what, c, SETTINGS[k]));
  endtask

  task automatic control_settings_readback();
    logic [31:0] words[$];

    fresh_channels(16'd0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int step = 0; step < 8; step++) begin
        int k;
        k = pass == 0 ? step : 7 - step;
        ring.write(broadcast_reg(SETTINGS[k]), setting_value(k, pass));
      end
      check_settings(pass, $sformatf("ring writes of every setting, %s order", pass == 0 ? "forward" : "reverse"));
    end

    for (int pass = 2; pass < 4; pass++) begin
      logic [31:0] sets[$];
      sets.delete();
      sets.push_back(set(CF_RATE, setting_value(0, pass)));
      sets.push_back(set(CF_DELAY, setting_value(1, pass)));
      sets.push_back(set(CF_LINECFG, setting_value(2, pass)));
      sets.push_back(set(4'd3, setting_value(3, pass)));
      sets.push_back(set(4'd4, 16'(setting_value(3, pass) >> 16)));
      sets.push_back(set(4'd5, setting_value(4, pass)));
      sets.push_back(set(4'd6, 16'(setting_value(4, pass) >> 16)));
      sets.push_back(set(4'd7, setting_value(5, pass)));
      sets.push_back(set(4'd8, 16'(setting_value(5, pass) >> 16)));
      sets.push_back(set(4'd9, setting_value(6, pass)));
      sets.push_back(set(CF_MATCH_MASK, setting_value(7, pass)));
      words.delete();
      if (pass == 2)
        words = sets;
      else
        for (int i = sets.size() - 1; i >= 0; i--)
          words.push_back(sets[i]);
      words.push_back(stop());
      load_broadcast(words);
      start_all_at(0);
      wait_all_stopped(0, CHANNELS - 1);
      check_settings(pass, $sformatf("SET of every setting, %s order", pass == 2 ? "forward" : "reverse"));
    end
  endtask

  // SEQ across stops that discard an open frame. A run commits a frame and
  // stops with one more word stored, by STOP or by the ring, or only stores
  // and stops. Every stop of an open frame takes a number, so the runs step
  // SEQ through 2, 2 and 1 and each stop lands on a new value.
  task automatic control_seq_stops();
    logic [31:0] words[$];
    int next_seq;

    fresh_channels(16'd0);
    words = '{
      store(S_IMM, 16'h5E00),
      commit(8'h5E),
      store(S_IMM, 16'hDEAD),
      stop()
    };
    while (words.size() < 8)
      words.push_back(stop());
    words.push_back(store(S_IMM, 16'h5E01));
    words.push_back(commit(8'h5F));
    words.push_back(store(S_IMM, 16'hDEAD));
    words.push_back(wait_for(EV_TRIG));
    while (words.size() < 16)
      words.push_back(stop());
    words.push_back(store(S_IMM, 16'hDEAD));
    words.push_back(stop());
    load_broadcast(words);

    next_seq = 0;
    for (int run = 0; run < 12; run++) begin
      int kind;
      kind = run % 3;
      for (int c = 0; c < CHANNELS; c++)
        results.forget(c);
      start_all_at(8 * kind);
      if (kind == 1) begin
        cycles(20);
        ring.write(broadcast_reg(REG_CTRL), 32'h2);
      end
      wait_all_stopped(0, CHANNELS - 1);
      if (kind < 2) begin
        for (int c = 0; c < CHANNELS; c++) begin
          bit ok;
          results.wait_frames(c, 1, 400, ok);
          if (!ok)
            fail($sformatf("SEQ over stops, run %0d: channel %0d delivered no frame", run, c));
          else
            check(results.frames[c][0].seq == next_seq && results.frames[c][0].length == 1 &&
                  results.frames[c][0].words[0] == 32'h5E00 + 32'(kind),
                  $sformatf("SEQ over stops, run %0d: channel %0d frame SEQ %0d length %0d, expected SEQ %0d", run, c,
                            results.frames[c][0].seq, results.frames[c][0].length, next_seq));
        end
        next_seq += 2;
      end else
        next_seq += 1;
      cycles(20);
      for (int c = 0; c < CHANNELS; c++) begin
        check(results.frames[c].size() == (kind < 2 ? 1 : 0),
              $sformatf("SEQ over stops, run %0d: channel %0d delivered %0d frames", run, c, results.frames[c].size()));
        ring.read_expect(reg_addr(c, REG_SEQ), 32'(next_seq), $sformatf("SEQ over stops, run %0d: channel %0d SEQ", run, c));
      end
    end
  endtask

  // TIMER held over a long stop
  // No ring access may reach the channels during the pause, because each one
  // clocks the channel and lets TIMER count. The slack covers the stop (at
  // most 20 cycles) and the clock that runs on after it, 6 cycles in all here.
  localparam int HELD_TIMER = 600;
  localparam int HELD_SLACK = 24;

  task automatic control_stopped_timer();
    logic [31:0] words[$];
    int waited;

    fresh_channels(CFG_AUTO);
    words = '{
      branch(C_R0_ZERO, 8),
      ctl(FN_STAMP),
      store(S_TS),
      wait_for(EV_TIMER),
      ctl(FN_STAMP),
      store(S_TS),
      commit(8'h71),
      stop(),
      ldi(4'd0, 16'd1),
      ldi(D_TIMER, 16'(HELD_TIMER)),
      stop()
    };
    load_broadcast(words);
    start_now(ALL_MASK);
    cycles(3 * HELD_TIMER);

    start_all_and_wait(2 * HELD_TIMER);
    for (int c = 0; c < CHANNELS; c++) begin
      if (results.frames[c].size() != 1)
        continue;
      waited = int'(results.frames[c][0].words[1] - results.frames[c][0].words[0]);
      check(results.frames[c][0].length == 2 && waited <= HELD_TIMER - 1 && waited >= HELD_TIMER - 1 - HELD_SLACK,
            $sformatf("stopped TIMER: channel %0d waited %0d cycles after a restart, expected %0d less at most %0d",
                      c, waited, HELD_TIMER - 1, HELD_SLACK));
    end
  endtask

  task automatic test_control();
    control_conditions();
    control_pc();
    control_crc_widths();
    control_crc_sweep();
    control_pos_widths();
    control_match_enables();
    control_match_readback();
    control_match_values();
    control_match_reset();
    control_settings_readback();
    control_seq_stops();
    control_generator_idle();
    control_stopped_clock();
    control_stopped_timer();
    control_round_robin(4'b1111);
    for (int p = 0; p < 4; p++)
      control_round_robin(4'b0011 << p | 4'b0011 >> (4 - p));
    control_round_robin(4'b0101);
    control_round_robin(4'b1010);
    control_broadcast_behind();
  endtask
