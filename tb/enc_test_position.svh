  // +expect_raw makes both position runs expect the field as received, which
  // is release 1.0's POS. The runs must then fail, which bench-bad shows.
  bit expect_raw = $test$plusargs("expect_raw");

  // POS from RX by the table of the position format
  function automatic logic [47:0] converted_position(input logic [63:0] rx, input logic [7:0] imm);
    int width;
    bit reverse;
    bit gray;
    logic [47:0] field;
    logic [47:0] value;
    width = imm[5:0] == 6'd0 || imm[5:0] > 6'd48 ? 48 : int'(imm[5:0]);
    reverse = imm[6] && !expect_raw;
    gray = imm[7] && !expect_raw;
    field = '0;
    for (int i = 0; i < width; i++)
      field[i] = reverse ? rx[width - 1 - i] : rx[i];
    value = '0;
    for (int i = 0; i < width; i++) begin
      value[i] = field[i];
      if (gray)
        for (int j = i + 1; j < width; j++)
          value[i] = value[i] ^ field[j];
    end
    return value;
  endfunction

  // Every IMM[7:0] of CTL POS, twice over two rounds, on 64 received bits that
  // differ per channel and round. The first case of the sweep follows the last
  // shift at once. Each case commits POS in the cycle after POS, then stores
  // both halves in a frame of their own. On every channel two cases before the
  // receive decode RX cleared from Gray code at full width (with and without
  // REV), two after the sweep decode the received bits the same way, and the
  // last commits without IMM[8], so the snapshot keeps the position before it.
  localparam int POSITION_SWEEP = 22;
  localparam int POSITION_CASES = POSITION_SWEEP + 5;
  localparam int POSITION_CLEARED = 2;
  localparam int POSITION_FIRST = 20;
  localparam int POSITION_STRIDE = 7;

  // A round takes 64 bits at 16 cycles, then every frame of a partition
  // through its packer one at a time, at release 1.1's 11 cycles a frame.
  localparam int POSITION_WAIT = 64 * 16 + 2 * POSITION_CASES * PART_CHANNELS * 11;

  function automatic logic [63:0] position_pattern(input int channel, input int round);
    logic [63:0] value;
    value = 64'h9E37_79B9_7F4A_7C15 * 64'(2 * channel + round + 1);
    value = value ^ (value >> 29);
    value = value * 64'hBF58_476D_1CE4_E5B9;
    return value ^ (value >> 32);
  endfunction

  function automatic logic [7:0] position_code(input int channel, input int round, input int index);
    if (index == POSITION_CASES - 1)
      return 8'h30;
    if (index < POSITION_CLEARED || index >= POSITION_CLEARED + POSITION_SWEEP)
      return index % 2 == 0 ? 8'hB0 : 8'hF0;
    return 8'(POSITION_SWEEP * channel + index - POSITION_CLEARED + 128 * round);
  endfunction

  // CTL POS of each case, the cases on RX cleared ahead of the receive
  function automatic int position_address(input int index);
    if (index < POSITION_CLEARED)
      return 1 + POSITION_STRIDE * index;
    return POSITION_FIRST + POSITION_STRIDE * (index - POSITION_CLEARED);
  endfunction

  function automatic void position_block(ref logic [31:0] words[$], input int index, input logic [7:0] code);
    words.push_back(ctl(FN_POS, {8'd0, code}));
    words.push_back(commit(8'(index), index != POSITION_CASES - 1));
    words.push_back(store(S_POS_LOW));
    words.push_back(store(S_POS_HIGH));
    words.push_back(commit(8'h80 | 8'(index)));
    words.push_back(ldi(D_TIMER, 16'd12));
    words.push_back(wait_for(EV_TIMER));
  endfunction

  // A ring start runs LINE CMD 2 of one period and STOP, so the channel
  // stops with its sample edge still in the delay line. 200 cycles later a
  // trigger starts it at a tick wait that branches always, with no generator
  // of its own, so the wait must not end. Slot s of the three passes takes
  // DELAY 1 + s mod 20 and a RATE of 0x4000, 0x2000 or 0x5556.
  localparam int STOPPED_RUN = 200;
  localparam int STOPPED_JUMP = 210;
  localparam int STOPPED_WAIT = 200;

  task automatic position_stopped_edges();
    logic [31:0] words[$];
    logic [15:0] rates[3];

    rates = '{16'h4000, 16'h2000, 16'h5556};
    words = '{wait_for(EV_TICK, BR_ALWAYS, STOPPED_JUMP), stop()};
    load_broadcast(words);
    words = '{line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 1), stop()};
    load_broadcast(words, STOPPED_RUN);
    words = '{data_out(1'b1), data_out(1'b0), stop()};
    load_broadcast(words, STOPPED_JUMP);
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_AUTO});
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h8 | TICK_TRIGGER);

    for (int pass = 0; pass < 3; pass++) begin
      longint restart;
      for (int c = 0; c < CHANNELS; c++) begin
        int slot;
        slot = CHANNELS * pass + c;
        set_reg(c, REG_RATE, {16'd0, rates[slot / 20]});
        set_reg(c, REG_DELAY, 32'(1 + slot % 20));
        clear_events(c);
      end
      start_all_at(STOPPED_RUN);
      restart = edge_count + STOPPED_WAIT;
      trigger_after(TICK_TRIGGER, restart);
      cycles(20);

      // the trigger is sampled at edge restart + 1
      for (int c = 0; c < CHANNELS; c++) begin
        int slot;
        slot = CHANNELS * pass + c;
        check(clk_out_edges[c].size() > 0,
              $sformatf("restart after a stop with an edge in the line: channel %0d made no clock edge", c));
        check(data_out_edges[c].size() == 0,
              $sformatf("restart after a stop with an edge in the line, DELAY %0d, RATE %h: channel %0d ended its tick wait, enc_data_o changed %0d edges after the trigger",
                        1 + slot % 20, rates[slot / 20], c,
                        data_out_edges[c].size() > 0 ? data_out_edges[c][0] - restart - 1 : 0));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] status;
        get_reg(c, REG_STATUS, status);
        if (data_out_edges[c].size() == 0)
          check(status[ST_RUNNING], $sformatf("restart after a stop with an edge in the line: channel %0d is not running after the trigger (status %h)",
                                              c, status));
      end
      ring.write(broadcast_reg(REG_CTRL), 32'h2);
      wait_all_stopped(0, CHANNELS - 1);
    end
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
  endtask

  task automatic test_position();
    logic [31:0] words[$];

    fresh_channels(CFG_AUTO | CFG_IDLE_HIGH | CFG_SEDGE);
    words = '{ctl(FN_RXCLR)};
    for (int k = 0; k < POSITION_CLEARED; k++)
      position_block(words, k, position_code(0, 0, k));
    words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 64));
    words.push_back(ldi(4'd0, 16'd63));
    words.push_back(wait_for(EV_TICK, BR_NEVER, 0, 1'b1));
    words.push_back(djnz(0, words.size() - 1));
    words.push_back(wait_for(EV_TICK, BR_NEVER, 0, 1'b1));
    for (int k = POSITION_CLEARED; k < POSITION_CASES; k++)
      position_block(words, k, k < POSITION_CLEARED + POSITION_SWEEP ? 8'd0 : position_code(0, 0, k));
    words.push_back(stop());
    load_broadcast(words);
    ring.write(broadcast_reg(REG_RATE), 32'h2000);
    ring.write(broadcast_reg(REG_DELAY), 32'd5);

    for (int round = 0; round < 2; round++) begin
      logic [47:0] last[SLOTS];

      // codes and received bits of the round
      for (int c = 0; c < CHANNELS; c++) begin
        for (int k = POSITION_CLEARED; k < POSITION_CLEARED + POSITION_SWEEP; k++)
          ring.write(imem_addr(c, position_address(k)), ctl(FN_POS, {8'd0, position_code(c, round, k)}));
        pattern_encoder(c, position_pattern(c, round), 64);
        results.forget(c);
      end
      start_all_and_wait(POSITION_WAIT, 2 * POSITION_CASES);
      cycles(20);

      for (int c = 0; c < CHANNELS; c++) begin
        logic [63:0] rx;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] status;
        int wrong;
        string first;

        wait_stopped(c);
        rx = position_pattern(c, round);
        get_reg(c, REG_RX_LOW, low);
        get_reg(c, REG_RX_HIGH, high);
        check({high, low} == rx, $sformatf("position round %0d: channel %0d RX is %h_%h, the encoder sent %h",
                                           round, c, high, low, rx));
        get_reg(c, REG_STATUS, status);
        check(!status[ST_OVERFLOW], $sformatf("position round %0d: channel %0d overflowed", round, c));
        if (results.frames[c].size() != 2 * POSITION_CASES) begin
          fail($sformatf("position round %0d: channel %0d delivered %0d frames, expected %0d",
                         round, c, results.frames[c].size(), 2 * POSITION_CASES));
          continue;
        end

        // each case: the frame of the commit and the frame of the stores
        wrong = 0;
        first = "";
        for (int k = 0; k < POSITION_CASES; k++) begin
          logic [7:0] code;
          logic [47:0] want;
          frame_t sent;
          frame_t stored;
          code = position_code(c, round, k);
          want = converted_position(k < POSITION_CLEARED ? 64'd0 : rx, code);
          sent = results.frames[c][2 * k];
          stored = results.frames[c][2 * k + 1];
          if (sent.status != k || sent.length != 0 || stored.status != (8'h80 | k) || stored.length != 2 ||
              stored.seq != sent.seq + 1 || stored.words[0] != want[31:0] || stored.words[1] != {16'd0, want[47:32]}) begin
            if (wrong == 0)
              first = $sformatf("IMM %h gives stored %h_%h (status %h, %0d words), expected %h",
                                code, stored.words.size() > 1 ? stored.words[1] : 32'd0,
                                stored.words.size() > 0 ? stored.words[0] : 32'd0, 8'(stored.status),
                                stored.length, want);
            wrong++;
          end
        end
        check(wrong == 0, $sformatf("position round %0d: channel %0d RX %h, %0d of %0d cases wrong, first %s", round,
                                    c, rx, wrong, POSITION_CASES, first));

        // POS as the ring reads it after the last case, and the last position sent
        get_reg(c, REG_POS_LOW, low);
        get_reg(c, REG_POS_HIGH, high);
        check(low == rx[31:0] && high == {16'd0, rx[47:32]},
              $sformatf("position round %0d: channel %0d POS reads %h_%h, expected %h", round, c, high, low, rx[47:0]));
        last[c] = converted_position(rx, position_code(c, round, POSITION_CASES - 2));
      end

      ring.write(top_addr(TOP_SNAP_CTRL), 32'h100);
      for (int c = 0; c < CHANNELS; c++) begin
        logic [31:0] low;
        logic [31:0] high;
        ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c)), low);
        ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c + 1)), high);
        check(low == last[c][31:0] && high == {16'd0, last[c][47:32]},
              $sformatf("position round %0d: SNAP_POS[%0d] is %h_%h, expected %h", round, c, high, low, last[c]));
      end
    end
    position_delay_line();
    position_stopped_edges();
  endtask

  // The protocol programs against their encoders, four frames a channel. Every
  // stored POS and the snapshot of the committed positions must be the binary
  // position that the encoder sent.
  localparam int PROTOCOL_FRAMES = 4;

  // the field as it arrives, LSB first for EnDat 2.2 and asynchronous, Gray code for SSI
  function automatic logic [47:0] received_field(input int protocol, input logic [47:0] position);
    logic [47:0] field;
    field = position;
    case (protocol)
      1: for (int i = 0; i < 25; i++)
           field[i] = position[24 - i];
      2: field = position ^ (position >> 1);
      3: for (int i = 0; i < 24; i++)
           field[i] = position[23 - i];
      default: ;
    endcase
    return field;
  endfunction

  function automatic logic [47:0] protocol_position(input int channel, input int frame);
    logic [47:0] position;
    position = positions_sent[channel][frame];
    return expect_raw ? received_field(channel % 4, position) : position;
  endfunction

  task automatic test_protocols();
    logic [31:0] stamp;
    logic [47:0] last[SLOTS];
    bit good_seen[SLOTS];
    longint first;

    results.ready_mode = 0;
    setup_workload();
    first = edge_count + 100;
    for (int f = 0; f < PROTOCOL_FRAMES; f++)
      raise_trigger(0, first + 1000 * f, 4, stamp);
    while (edge_count < first + 1000 * PROTOCOL_FRAMES + 500)
      @(negedge clk);

    for (int c = 0; c < CHANNELS; c++) begin
      int protocol;
      protocol = c % 4;
      good_seen[c] = 1'b0;
      if (results.frames[c].size() != PROTOCOL_FRAMES || positions_sent[c].size() != PROTOCOL_FRAMES) begin
        fail($sformatf("protocols: channel %0d delivered %0d frames, its encoder sent %0d", c,
                       results.frames[c].size(), positions_sent[c].size()));
        continue;
      end
      for (int f = 0; f < PROTOCOL_FRAMES; f++) begin
        frame_t frame;
        logic [47:0] want;
        bit fault;
        frame = results.frames[c][f];
        fault = protocol != 2 && (c + f) % 7 == 6;
        want = protocol_position(c, f);
        if (frame.length != 4 || frame.status != {4'(protocol + 1), 3'd0, !fault}) begin
          fail($sformatf("protocols: channel %0d frame %0d has status %h and %0d words", c, f, 8'(frame.status),
                         frame.length));
          continue;
        end
        check(frame.words[1] == want[31:0],
              $sformatf("protocols: channel %0d frame %0d stored POS %h, expected %h", c, f, frame.words[1], want));
        if (!fault) begin
          last[c] = want;
          good_seen[c] = 1'b1;
        end
      end
    end

    ring.write(top_addr(TOP_SNAP_CTRL), 32'h100);
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] low;
      logic [31:0] high;
      if (!good_seen[c])
        continue;
      ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c)), low);
      ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c + 1)), high);
      check(low == last[c][31:0] && high == {16'd0, last[c][47:32]},
            $sformatf("protocols: SNAP_POS[%0d] is %h_%h, expected %h from the last good frame", c, high, low,
                      last[c]));
    end
  endtask

  // Sample ticks across generator restarts and channel restarts. Each tick
  // ends a wait that shifts a 1 into RX and the next bit of TX out, which
  // alternates, so every tick shows as a change of enc_data_o in the next
  // cycle. Every channel has its own DELAY, and odd channels sample on the
  // trailing edge.
  localparam int TICK_RESTART = 128;
  localparam int TICK_OLD_RUN = 64;
  localparam int TICK_TRIGGER = 4;
  localparam int TICK_WAITS = 12;
  localparam int RESTART_DELAYS[16] = '{9, 10, 11, 12, 16, 23, 37, 50, 64, 90, 100, 120, 127, 128, 129, 255};

  function automatic int tick_delay(input logic [31:0] value);
    return value == 0 ? 1 : value > 128 ? 128 : int'(value);
  endfunction

  // ticks of the sample edges seen at enc_clk_o, which begins each run with its leading edge
  function automatic void sample_ticks(input int channel, input int delay, ref longint ticks[$]);
    ticks.delete();
    for (int i = channel % 2; i < clk_out_edges[channel].size(); i += 2)
      ticks.push_back(clk_out_edges[channel][i] + delay);
  endfunction

  // ticks seen after edge from, each one cycle ahead of its change of enc_data_o
  function automatic void seen_ticks(input int channel, input longint from, ref longint ticks[$]);
    ticks.delete();
    for (int i = 0; i < data_out_edges[channel].size(); i++)
      if (data_out_edges[channel][i] > from)
        ticks.push_back(data_out_edges[channel][i] - 1);
  endfunction

  // RX holds a 1 for each shift
  task automatic check_shifts(input int channel, input int count, input string what);
    logic [31:0] low;
    get_reg(channel, REG_RX_LOW, low);
    check(low == (count >= 32 ? 32'hFFFF_FFFF : (32'd1 << count) - 32'd1),
          $sformatf("%s: channel %0d RX %h after %0d ticks", what, channel, low, count));
  endtask

  function automatic void tick_waits(ref logic [31:0] words[$], input int count);
    repeat (count)
      words.push_back(wait_for(EV_TICK, BR_NEVER, 0, 1'b1, 1'b0, 1'b1));
    words.push_back(stop());
  endfunction

  task automatic position_delay_line();
    logic [31:0] words[$];

    fresh_channels(CFG_AUTO);

    // a restart within DELAY cycles of the first start: a run of one period,
    // then one of three once the generator is idle, and every tick of both
    words = '{ctl(FN_RXCLR), data_out(1'b0), ldi(D_TX_HIGH, 16'hAAAA), ldi(D_TX_LOW, 16'hAAAA)};
    words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 1));
    words.push_back(wait_for(EV_IDLE));
    words.push_back(line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 3));
    tick_waits(words, 6);
    load_broadcast(words, TICK_RESTART);

    // the old run: eight periods, cut short on channel c by a STOP c cycles after the start
    words = '{data_out(1'b0), line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 8)};
    repeat (20)
      words.push_back(nop());
    words.push_back(stop());
    load_broadcast(words, TICK_OLD_RUN);
    for (int c = 0; c < CHANNELS; c++)
      ring.write(imem_addr(c, TICK_OLD_RUN + 2 + c), stop());

    // the new run, started by a trigger, only waits for ticks
    words = '{ctl(FN_RXCLR), ldi(D_TX_HIGH, 16'hAAAA), ldi(D_TX_LOW, 16'hAAAA)};
    tick_waits(words, TICK_WAITS);
    load_broadcast(words);

    ring.write(broadcast_reg(REG_RATE), 32'h5556);
    for (int c = 0; c < CHANNELS; c++) begin
      set_reg(c, REG_LINECFG, {16'd0, CFG_AUTO | (c % 2 ? CFG_SEDGE : 16'd0) | (c % 4 >= 2 ? CFG_IDLE_HIGH : 16'd0)});
      set_reg(c, REG_DELAY, RESTART_DELAYS[c]);
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h8 | TICK_TRIGGER);
    end

    for (int c = 0; c < CHANNELS; c++)
      clear_events(c);
    start_all_at(TICK_RESTART);
    cycles(350);
    ring.write(broadcast_reg(REG_CTRL), 32'h2);
    wait_all_stopped(0, CHANNELS - 1);
    for (int c = 0; c < CHANNELS; c++) begin
      longint want[$];
      longint seen[$];
      int delay;
      string what;
      delay = tick_delay(RESTART_DELAYS[c]);
      what = $sformatf("generator restart with DELAY %0d", RESTART_DELAYS[c]);
      if (clk_out_edges[c].size() != 8) begin
        fail($sformatf("%s: channel %0d made %0d clock edges, expected 8", what, c, clk_out_edges[c].size()));
        continue;
      end
      check(clk_out_edges[c][2] - clk_out_edges[c][0] < delay,
            $sformatf("%s: channel %0d restarted %0d cycles after its first start", what, c,
                      clk_out_edges[c][2] - clk_out_edges[c][0]));
      sample_ticks(c, delay, want);
      seen_ticks(c, clk_out_edges[c][0], seen);
      if (seen.size() != want.size())
        fail($sformatf("%s: channel %0d saw %0d ticks, expected %0d", what, c, seen.size(), want.size()));
      else
        foreach (want[i])
          check(seen[i] == want[i], $sformatf("%s: channel %0d tick %0d came %0d cycles after the first edge, expected %0d",
                                              what, c, i, seen[i] - clk_out_edges[c][0], want[i] - clk_out_edges[c][0]));
      check_shifts(c, seen.size(), what);
    end

    // The old run stops with edges in the delay line, and a trigger restarts
    // the channel at word 0 within DELAY cycles of them. The specification
    // gives no tick for an edge of an earlier run other than at its edge plus
    // D, so a tick at any other time fails.
    for (int pass = 0; pass < 2; pass++) begin
      longint last;
      longint restart;
      string what;
      what = pass == 0 ? "channel restart within DELAY of old edges" : "channel restart long after old edges";
      for (int c = 0; c < CHANNELS; c++) begin
        set_reg(c, REG_DELAY, 32'(40 + 6 * c));
        clear_events(c);
      end

      // a broadcast reaches the partitions one after the other, so the
      // trigger waits for the last partition's old run
      fork
        start_all_at(TICK_OLD_RUN);
        if (pass == 0) begin
          last = 0;
          for (int c = 0; c < CHANNELS; c++) begin
            wait (clk_out_edges[c].size() > 0);
            if (clk_out_edges[c][0] > last)
              last = clk_out_edges[c][0];
          end
          restart = last + 44;
          trigger_after(TICK_TRIGGER, restart);
        end
      join
      if (pass == 1) begin
        wait_all_stopped(0, CHANNELS - 1);
        cycles(150);
        restart = edge_count + 1;
        trigger_after(TICK_TRIGGER, restart);
      end
      cycles(220);
      ring.write(broadcast_reg(REG_CTRL), 32'h2);
      wait_all_stopped(0, CHANNELS - 1);
      for (int c = 0; c < CHANNELS; c++) begin
        longint old_ticks[$];
        longint seen[$];
        int kept;
        sample_ticks(c, tick_delay(40 + 6 * c), old_ticks);
        seen_ticks(c, restart, seen);
        kept = 0;
        foreach (seen[i]) begin
          bit found;
          found = 1'b0;
          foreach (old_ticks[j])
            if (old_ticks[j] == seen[i])
              found = 1'b1;
          if (found)
            kept++;
          else
            fail($sformatf("%s: channel %0d ticked %0d cycles after the trigger, which no edge explains", what, c,
                           seen[i] - restart));
        end
        if (kept > 0)
          $display("%s: channel %0d kept %0d ticks of the old run", what, c, kept);
        check_shifts(c, seen.size(), what);
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
  endtask
