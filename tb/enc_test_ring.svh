  // a program that runs until the ring stops it
  function automatic void spin_program(ref logic [31:0] words[$]);
    words = '{
      data_out(1'b1),
      ldi(D_TIMER, 16'd10),
      wait_for(EV_TIMER),
      data_out(1'b0),
      jump(1)
    };
  endfunction

  task automatic ring_registers();
    logic [31:0] masks[10];
    logic [31:0] value;

    // settings read back within their widths
    masks = '{32'h0, 32'h0, 32'hffff, 32'hff, 32'h7, 32'hffffffff, 32'hffffffff, 32'hffffffff, 32'h3f, 32'hffff};
    for (int c = 0; c < CHANNELS; c++)
      for (int r = REG_RATE; r <= REG_MATCH_MASK; r++)
        set_reg(c, 8'(r), 32'hA5C3_0F1E ^ (32'(c) << 4) ^ 32'(r));
    for (int c = 0; c < CHANNELS; c++)
      for (int r = REG_RATE; r <= REG_MATCH_MASK; r++)
        ring.read_expect(reg_addr(c, 8'(r)), (32'hA5C3_0F1E ^ (32'(c) << 4) ^ 32'(r)) & masks[r],
                         $sformatf("channel %0d register %h", c, r));
    for (int c = 0; c < CHANNELS; c++)
      ring.read_expect(reg_addr(c, REG_CTRL), 32'd0, "CTRL reads as 0");

    // match entries
    for (int c = 0; c < CHANNELS; c += 5)
      for (int i = 0; i < 16; i++)
        ring.write(match_addr(c, i), 32'hFFFF_FFFF ^ (32'(i) << 16) ^ 32'(c));
    for (int c = 0; c < CHANNELS; c += 5)
      for (int i = 0; i < 16; i++)
        ring.read_expect(match_addr(c, i), (32'hFFFF_FFFF ^ (32'(i) << 16) ^ 32'(c)) & 32'h01ff_ffff,
                         $sformatf("channel %0d match entry %0d", c, i));

    // top registers
    ring.write(top_addr(TOP_SNAP_CTRL), 32'h0000_00ff);
    ring.read_expect(top_addr(TOP_SNAP_CTRL), 32'h0000_000f, "SNAP_CTRL");
    ring.write(top_addr(TOP_SNAP_CTRL), 32'h0);
    ring.write(top_addr(TOP_IRQ_ENABLE), 32'hffff_a5a5);
    ring.read_expect(top_addr(TOP_IRQ_ENABLE), 32'ha5a5 & 32'(ALL_MASK), "IRQ_ENABLE");
    ring.write(top_addr(TOP_IRQ_ENABLE), 32'h0);
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'hfff0 | 32'(c));
    for (int c = 0; c < CHANNELS; c++)
      ring.read_expect(top_addr(TOP_START_SEL + 13'(c)), 32'(c) & 32'hf, $sformatf("START_SEL[%0d]", c));
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
    ring.read_expect(top_addr(TOP_START_NOW), 32'd0, "START_NOW reads as 0");
    ring.read_expect(top_addr(TOP_IRQ_STATUS), 32'd0, "IRQ_STATUS after reset");
    ring.read_expect(top_addr(TOP_SNAP_SEQ), 32'd0, "SNAP_SEQ after reset");
    for (int k = 0; k < 8; k++)
      ring.read_expect(top_addr(TOP_TRIG_TS + 13'(k)), 32'd0, "TRIG_TS after reset");
    for (int c = 0; c < CHANNELS; c++) begin
      ring.read_expect(reg_addr(c, REG_STATUS), 32'd0, "STATUS after reset");
      ring.read_expect(reg_addr(c, REG_SEQ), 32'd0, "SEQ after reset");
    end
  endtask

  task automatic ring_programs();
    logic [31:0] words[$];

    // per channel, then broadcast over all of them
    for (int c = 0; c < CHANNELS; c++) begin
      words.delete();
      for (int i = 0; i < 4; i++)
        words.push_back({8'(c), 8'(i), 16'hC0DE});
      load_program(c, words, 252);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      words.delete();
      for (int i = 0; i < 4; i++)
        words.push_back({8'(c), 8'(i), 16'hC0DE});
      verify_program(c, words, 252);
    end
    words = '{32'h1357_9BDF, 32'h2468_ACE0, 32'hFFFF_0000};
    load_broadcast(words, 100);
    for (int c = 0; c < CHANNELS; c++)
      verify_program(c, words, 100);
    ring.write(broadcast_reg(REG_RATE), 32'h1234);
    for (int c = 0; c < CHANNELS; c++)
      ring.read_expect(reg_addr(c, REG_RATE), 32'h1234, "RATE after a broadcast");
    // bits 12 to 10 of a broadcast are ignored
    ring.write({3'd7, 3'd5, 2'b01, REG_RATE}, 32'h0321);
    for (int c = 0; c < CHANNELS; c++)
      ring.read_expect(reg_addr(c, REG_RATE), 32'h0321, "RATE after a broadcast with bits 12 to 10 set");
  endtask

  task automatic ring_refusals();
    logic [31:0] value;
    logic [31:0] words[$];

    // unclaimed nodes and broadcast reads
    ring.expect_error(READ, {3'd5, 13'h0}, 32'd0, "node 5");
    ring.expect_error(WRITE, {3'd6, 13'h1001}, 32'h55, "node 6");
    ring.expect_error(READ, broadcast_reg(REG_RATE), 32'd0, "broadcast read");

    // unmapped addresses
    ring.expect_error(READ, top_addr(13'h007), 32'd0, "top 0x007");
    ring.expect_error(READ, top_addr(13'h018), 32'd0, "top 0x018");
    ring.expect_error(READ, top_addr(13'h030), 32'd0, "top 0x030");
    ring.expect_error(READ, top_addr(13'h060), 32'd0, "top 0x060");
    ring.expect_error(WRITE, top_addr(13'h1000), 32'd1, "top 0x1000");
    ring.expect_error(READ, reg_addr(3, 8'h15), 32'd0, "channel register 0x15");
    ring.expect_error(READ, reg_addr(6, 8'hff), 32'd0, "channel register 0xff");
    ring.expect_error(READ, {3'd2, 1'b0, 2'd1, 2'b10, 8'h10}, 32'd0, "match entry 16");
    ring.expect_error(READ, {3'd3, 1'b0, 2'd2, 2'b11, 8'h00}, 32'd0, "channel space 3");
    if (PART_CHANNELS < 4) begin
      ring.expect_error(READ, {3'd2, 1'b0, 2'd3, 2'b01, REG_RATE}, 32'd0, "channel field 3");
      ring.expect_error(WRITE, {3'd4, 1'b0, 2'd3, 2'b00, 8'h05}, 32'h1, "program of channel field 3");
    end
    ring.expect_error(READ, {3'd1, 13'h1001}, 32'd0, "partition 0x1001");
    ring.expect_error(READ, {3'd4, 13'h1400}, 32'd0, "partition 0x1400");
    ring.expect_error(READ, {3'd2, 13'h1800}, 32'd0, "partition 0x1800");

    // read-only registers and the frame buffer
    ring.expect_error(WRITE, top_addr(TOP_ID), 32'd0, "write ID");
    ring.expect_error(WRITE, top_addr(TOP_SNAP_SEQ), 32'd5, "write SNAP_SEQ");
    ring.expect_error(WRITE, top_addr(TOP_SNAP_TS), 32'd5, "write SNAP_TS");
    ring.expect_error(WRITE, top_addr(TOP_TRIG_TS + 13'd3), 32'd5, "write TRIG_TS[3]");
    ring.expect_error(WRITE, top_addr(TOP_SNAP_POS + 13'd9), 32'd5, "write SNAP_POS");
    ring.expect_error(WRITE, part_info_addr(2), 32'd0, "write PART_INFO");
    ring.expect_error(WRITE, fbuf_addr(1, 37), 32'h1234, "write the frame buffer");
    for (int r = REG_R0; r <= REG_SEQ; r++)
      ring.expect_error(WRITE, reg_addr(CHANNELS - 3, 8'(r)), 32'h1, $sformatf("write channel register %h", r));
    ring.read_expect(top_addr(TOP_ID), ID_VALUE, "ID after a refused write");
    ring.read_expect(top_addr(TOP_SNAP_SEQ), 32'd0, "SNAP_SEQ after a refused write");
    ring.read_expect(top_addr(TOP_TRIG_TS + 13'd3), 32'd0, "TRIG_TS[3] after a refused write");
    ring.read_expect(reg_addr(CHANNELS - 3, REG_R0), 32'd0, "R0 after a refused write");
    ring.read_expect(reg_addr(CHANNELS - 3, REG_SEQ), 32'd0, "SEQ after a refused write");

    // a running channel: program and settings refused, CTRL, STATUS and the match table served
    spin_program(words);
    load_program(6, words);
    ring.write(imem_addr(6, 40), 32'h0BAD_F00D);
    ring.write(reg_addr(6, REG_RATE), 32'h0111);
    start_channel(6);
    cycles(20);
    ring.expect_error(WRITE, imem_addr(6, 40), 32'h1234_5678, "program write while running");
    ring.expect_error(READ, imem_addr(6, 40), 32'd0, "program read while running");
    ring.expect_error(WRITE, reg_addr(6, REG_RATE), 32'h0222, "RATE write while running");
    ring.expect_error(WRITE, reg_addr(6, REG_CRC_POLY), 32'h0222, "CRC_POLY write while running");
    ring.expect_error(WRITE, reg_addr(6, REG_CTRL), 32'h0001, "CTRL RUN while running");
    ring.write(match_addr(6, 3), match_entry(1'b1, 77, 16'h4242));
    ring.read_expect(match_addr(6, 3), match_entry(1'b1, 77, 16'h4242), "match entry written while running");
    ring.write(reg_addr(6, REG_STATUS), 32'h2);
    get_reg(6, REG_STATUS, value);
    check(value[ST_RUNNING] == 1'b1, $sformatf("STATUS of a running channel reads %h", value));
    ring.read_expect(reg_addr(6, REG_RATE), 32'h0111, "RATE read while running");
    stop_channel(6);
    ring.read_expect(imem_addr(6, 40), 32'h0BAD_F00D, "program word after the refused write");
    ring.read_expect(reg_addr(6, REG_RATE), 32'h0111, "RATE after the refused write");
  endtask

  // two requests back to back: the second finds its node busy
  task automatic ring_busy();
    logic [1:0] kind_first;
    logic [1:0] kind_second;
    logic [31:0] data_first;
    logic [31:0] data_second;
    bit dropped_first;
    bit dropped_second;

    set_reg(1, REG_RATE, 32'h0100);
    set_reg(2, REG_RATE, 32'h0200);
    ring.send(WRITE, reg_addr(1, REG_RATE), 32'h0101);
    ring.send(WRITE, reg_addr(2, REG_RATE), 32'h0202);
    ring.receive(reg_addr(1, REG_RATE), kind_first, data_first, dropped_first);
    ring.receive(reg_addr(2, REG_RATE), kind_second, data_second, dropped_second);
    check(kind_first == RESPONSE, $sformatf("first of two requests answered with kind %0d", kind_first));
    check(kind_second == ERROR, $sformatf("request at a busy node answered with kind %0d", kind_second));
    ring.read_expect(reg_addr(1, REG_RATE), 32'h0101, "the first request was performed");
    ring.read_expect(reg_addr(2, REG_RATE), 32'h0200, "the request at the busy node was not performed");

    // the top node
    ring.send(WRITE, top_addr(TOP_IRQ_ENABLE), 32'h0011);
    ring.send(WRITE, top_addr(TOP_START_SEL + 13'd4), 32'h0009);
    ring.receive(top_addr(TOP_IRQ_ENABLE), kind_first, data_first, dropped_first);
    ring.receive(top_addr(TOP_START_SEL + 13'd4), kind_second, data_second, dropped_second);
    check(kind_first == RESPONSE, $sformatf("first of two top requests answered with kind %0d", kind_first));
    check(kind_second == ERROR, $sformatf("request at the busy top node answered with kind %0d", kind_second));
    ring.read_expect(top_addr(TOP_IRQ_ENABLE), 32'h0011, "the first top request was performed");
    ring.read_expect(top_addr(TOP_START_SEL + 13'd4), 32'h0, "the refused top request was not performed");
    ring.write(top_addr(TOP_IRQ_ENABLE), 32'h0);

    // a broadcast right behind a request to the first partition finds it busy and is refused
    set_reg(0, REG_RATE, 32'h0400);
    ring.send(WRITE, reg_addr(0, REG_DELAY), 32'h11);
    ring.send(WRITE, broadcast_reg(REG_RATE), 32'h0777);
    ring.receive(reg_addr(0, REG_DELAY), kind_first, data_first, dropped_first);
    ring.receive(broadcast_reg(REG_RATE), kind_second, data_second, dropped_second);
    check(kind_first == RESPONSE, $sformatf("request ahead of a broadcast answered with kind %0d", kind_first));
    check(kind_second == ERROR, $sformatf("broadcast through a busy partition answered with kind %0d", kind_second));
    ring.read_expect(reg_addr(0, REG_RATE), 32'h0400, "RATE of a busy partition's channel after a refused broadcast");

    // requests for different nodes are served side by side
    ring.send(READ, part_info_addr(0), 32'd0);
    ring.send(READ, part_info_addr(3), 32'd0);
    ring.receive(part_info_addr(0), kind_first, data_first, dropped_first);
    ring.receive(part_info_addr(3), kind_second, data_second, dropped_second);
    check(kind_first == RESPONSE && data_first == {24'd0, 4'(PART_CHANNELS), 4'd0},
          "PART_INFO of partition 0 beside another node");
    check(kind_second == RESPONSE && data_second == {24'd0, 4'(PART_CHANNELS), 4'd3},
          "PART_INFO of partition 3 beside another node");
    ring.expect_quiet(20, "after the busy requests");
  endtask

  // a channel of the last partition runs, so the earlier partitions are written whichever way
  // the broadcast rules are read
  task automatic ring_broadcast_running();
    logic [31:0] words[$];
    logic [1:0] kind;
    logic [31:0] data;
    bit dropped;
    int transactions;
    int runner;

    runner = CHANNELS - 1;
    spin_program(words);
    load_program(runner, words);
    words = '{32'h0000_0001};
    load_broadcast(words, 200);
    start_channel(runner);
    cycles(10);
    transactions = ring.transactions;
    ring.access(WRITE, broadcast_imem(200), 32'h5EED_0200, kind, data, dropped);
    check(kind == ERROR, $sformatf("broadcast over a running channel answered with kind %0d", kind));
    check(ring.transactions == transactions + 1, "a broadcast gave more than one response");
    ring.expect_quiet(40, "after the refused broadcast");
    stop_channel(runner);
    for (int c = 0; c < CHANNELS; c++)
      ring.read_expect(imem_addr(c, 200), c == runner ? 32'h0000_0001 : 32'h5EED_0200,
                       $sformatf("channel %0d word 200 after a broadcast refused by channel %0d", c, runner));

    // and once more with all channels stopped
    ring.access(WRITE, broadcast_imem(200), 32'h5EED_0201, kind, data, dropped);
    check(kind == RESPONSE, $sformatf("broadcast with all channels stopped answered with kind %0d", kind));
    for (int c = 0; c < CHANNELS; c++)
      ring.read_expect(imem_addr(c, 200), 32'h5EED_0201, "word 200 after a repeated broadcast");
  endtask

  // the first packet at the fourth ring_clk edge after the release, swept across the ring_clk cycle
  task automatic ring_first_packet();
    for (int step = 0; step < 10; step++) begin
      @(posedge ring_clk);
      #(reset_ns() - 12.5 + 0.3 + 2.5 * step);
      ring_reset(reset_ns());
      ring.read_expect(top_addr(TOP_ID), ID_VALUE, $sformatf("first packet after the ring reset, step %0d", step));
      ring.read_expect(part_info_addr(3), {24'd0, 4'(PART_CHANNELS), 4'd3}, "second packet after the ring reset");
    end
  endtask

  task automatic test_ring();
    ring_registers();
    ring_programs();
    ring_refusals();
    ring_busy();
    ring_broadcast_running();
    ring_first_packet();
    start_around_access();
    ring_reset_values();
    ring_program_beside_neighbours();
    ring_read_while_triggered();
    $display("ring: %0d transactions, %0d error responses", ring.transactions, ring.error_responses);
  endtask

  // Reads of TRIG_TS[2] with a trigger on trig_i[2] moved by one cycle in
  // each step across the read, so that the register changes around the
  // cycle of the answer. The read returns the value from before the trigger
  // or the trigger's own stamp, and the checker of the top's crossing sees
  // that the ring side carries the answer of the core side.
  localparam int TRIGGER_READ_STEPS = 48;

  task automatic ring_read_while_triggered();
    int changed;
    changed = 0;
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
    for (int k = 0; k < TRIGGER_READ_STEPS; k++) begin
      logic [31:0] earlier;
      logic [31:0] value;
      logic [31:0] stamp;
      longint at;
      ring.read(top_addr(TOP_TRIG_TS + 13'd2), earlier);
      cycles(3);
      at = edge_count + 1 + k;
      fork
        ring.read(top_addr(TOP_TRIG_TS + 13'd2), value);
        begin
          until_edge(at);
          trig[2] = 1'b1;
          stamp = tbase;
          repeat (4)
            @(negedge clk);
          trig[2] = 1'b0;
        end
      join
      check(value == earlier || value == stamp,
            $sformatf("TRIG_TS[2] read across a trigger %0d cycles after the request: %h, expected %h or %h", k,
                      value, earlier, stamp));
      if (value == stamp)
        changed++;
      cycles(4);
    end
    check(changed > 0 && changed < TRIGGER_READ_STEPS,
          $sformatf("TRIG_TS[2] read across a trigger: %0d of %0d reads saw the new stamp", changed,
                    TRIGGER_READ_STEPS));
  endtask

  // a start pulse in each cycle around a program write and a program read of
  // the same channel. The access either finds the channel started and is
  // refused, or completes while the start is held. Word 0 runs first.
  task automatic start_around_access();
    logic [31:0] words[$];
    logic [31:0] stored;
    int channel;
    int refused;

    channel = 2;
    words = '{
      data_out(1'b1),
      ldi(D_TIMER, 16'd12),
      wait_for(EV_TIMER),
      data_out(1'b0),
      stop()
    };
    load_program(channel, words);
    setup_line(channel, 16'h1000, 3, CFG_AUTO | CFG_IDLE_HIGH);
    ring.write(top_addr(TOP_START_SEL + 13'(channel)), 32'h9);
    stored = 32'h0;
    ring.write(imem_addr(channel, 20), stored);

    refused = 0;
    for (int offset = 0; offset < 26; offset++)
      for (int is_read = 0; is_read < 2; is_read++) begin
        logic [1:0] kind;
        logic [31:0] data;
        logic [31:0] written;
        logic [31:0] stamp;
        longint trigger_edge;
        bit dropped;
        int delay;

        wait_stopped(channel);
        cycles(4);
        clear_events(channel);
        written = {16'hACCE, 8'(offset), 8'(is_read)};
        fork
          if (is_read)
            ring.access(READ, imem_addr(channel, 0), 32'd0, kind, data, dropped);
          else
            ring.access(WRITE, imem_addr(channel, 20), written, kind, data, dropped);
          begin
            wait (ring_in_valid === 1'b1);
            cycles(offset);
            pulse_trigger_at(1, stamp, trigger_edge);
          end
        join
        cycles(40);
        check(kind == RESPONSE || kind == ERROR, "program access beside a start gave no response");
        if (is_read && kind == RESPONSE)
          check(data == words[0], $sformatf("word 0 read beside a start gave %h", data));
        if (!is_read && kind == RESPONSE)
          stored = written;
        if (kind == ERROR)
          refused++;
        check(data_out_edges[channel].size() == 2,
              $sformatf("start at offset %0d beside a %s: enc_data_o changed %0d times", offset,
                        is_read ? "read" : "write", data_out_edges[channel].size()));
        if (data_out_edges[channel].size() >= 2) begin
          delay = int'(data_out_edges[channel][0] - trigger_edge);
          check(delay >= 5 && delay <= 8, $sformatf("start at offset %0d beside a %s: first instruction wrote at E0+%0d",
                                                    offset, is_read ? "read" : "write", delay));
          check(distance(data_out_edges[channel], 0, 1) == 15,
                $sformatf("start beside an access: program ran %0d cycles, expected 15",
                          distance(data_out_edges[channel], 0, 1)));
        end
      end
    wait_stopped(channel);
    $display("starts beside program accesses: %0d of 52 accesses refused", refused);
    check(refused > 0 && refused < 52, "the sweep did not reach both sides of the start");
    verify_program(channel, words);
    ring.read_expect(imem_addr(channel, 20), stored, "word 20 after the writes beside starts");
    ring.write(top_addr(TOP_START_SEL + 13'(channel)), 32'h0);
  endtask

  // Every setting and match entry of every channel across each reset alone.
  // Settings are written per channel and entries by broadcast, each with one
  // bit at 0, so that every bit of a register is 1 before the reset in most
  // channels. ring_rst_n must keep them all and rst_n must clear them all.
  localparam logic [7:0] RESET_SETTINGS[8] = '{REG_RATE, REG_DELAY, REG_LINECFG, REG_CRC_POLY, REG_CRC_INIT,
                                               REG_CRC_XOR, REG_CRC_WIDTH, REG_MATCH_MASK};
  localparam int RESET_WIDTHS[8] = '{16, 8, 3, 32, 32, 32, 6, 16};

  // handlers of the dispatch program, entry j at RESET_HANDLERS + 2j
  localparam int RESET_COMMON = 16;
  localparam int RESET_MISS = 20;
  localparam int RESET_HANDLERS = 8'hDF;

  function automatic logic [31:0] reset_setting(input int channel, input int index);
    logic [31:0] value;
    value = RESET_WIDTHS[index] == 32 ? 32'hFFFF_FFFF : (32'd1 << RESET_WIDTHS[index]) - 32'd1;
    return value ^ (32'd1 << ((channel + 5 * index) % RESET_WIDTHS[index]));
  endfunction

  // Entry j differs from all ones in bit j, and entry 15 is all ones. RX is
  // all ones, so the one open bit of each channel's mask picks the lowest
  // hit, or entry 15.
  function automatic logic [31:0] reset_entry(input int entry);
    return match_entry(1'b1, RESET_HANDLERS + 2 * entry, entry == 15 ? 16'hFFFF : 16'hFFFF ^ 16'(1 << entry));
  endfunction

  function automatic int reset_hit(input int channel);
    logic [31:0] mask;
    mask = reset_setting(channel, 7);
    for (int j = 0; j < 15; j++)
      if (!mask[j])
        return j;
    return 15;
  endfunction

  task automatic load_reset_dispatch();
    logic [31:0] words[$];
    words = '{
      ctl(FN_RXCLR),
      ldi(4'd1, 16'h005E),
      ldi(4'd3, 16'd16),
      wait_for(EV_NOW, BR_NEVER, 0, 1'b1),
      djnz(3, 3),
      nop(),
      dispatch(RESET_MISS, 1'b1),
      stop()
    };
    while (words.size() < RESET_COMMON)
      words.push_back(stop());
    words.push_back(store(S_R10));
    words.push_back(commit(8'h5E));
    words.push_back(stop());
    while (words.size() < RESET_MISS)
      words.push_back(stop());
    words.push_back(ldi(4'd0, 16'hEE));
    words.push_back(jump(RESET_COMMON));
    load_broadcast(words);
    for (int j = 0; j < 16; j++) begin
      words = '{ldi(4'd0, 16'(j)), jump(RESET_COMMON)};
      load_broadcast(words, RESET_HANDLERS + 2 * j);
    end
  endtask

  // runs the dispatch program on every channel; hit gives each channel's entry, -1 a miss
  task automatic run_reset_dispatch(input int hit[SLOTS], input string what);
    for (int c = 0; c < CHANNELS; c++)
      results.forget(c);
    start_all_at(0);
    for (int c = 0; c < CHANNELS; c++) begin
      bit ok;
      results.wait_frames(c, 1, 400, ok);
      if (!ok || results.frames[c][0].length != 1)
        fail($sformatf("%s: channel %0d delivered no frame of one word", what, c));
      else
        check(results.frames[c][0].words[0] == {16'h005E, hit[c] < 0 ? 16'hEE : 16'(hit[c])},
              $sformatf("%s: channel %0d dispatch took the path of %h, expected entry %0d", what, c,
                        results.frames[c][0].words[0][15:0], hit[c]));
    end
    wait_all_stopped(0, CHANNELS - 1);
  endtask

  task automatic check_reset_values(input bit kept, input string what);
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (RESET_SETTINGS[k])
        ring.read_expect(reg_addr(c, RESET_SETTINGS[k]), kept ? reset_setting(c, k) : 32'd0,
                         $sformatf("%s: channel %0d setting %h", what, c, RESET_SETTINGS[k]));
      for (int j = 0; j < 16; j++)
        ring.read_expect(match_addr(c, j), kept ? reset_entry(j) : 32'd0,
                         $sformatf("%s: channel %0d match entry %0d", what, c, j));
    end
  endtask

  task automatic ring_reset_values();
    int hit[SLOTS];

    wait_all_stopped(0, CHANNELS - 1);
    load_reset_dispatch();
    for (int c = 0; c < CHANNELS; c++)
      foreach (RESET_SETTINGS[k])
        set_reg(c, RESET_SETTINGS[k], reset_setting(c, k));
    for (int j = 0; j < 16; j++)
      ring.write(broadcast_match(j), reset_entry(j));

    // ring_rst_n keeps settings and entries, and a dispatch sees them
    ring_reset(reset_ns());
    check_reset_values(1'b1, "after ring_rst_n alone");
    for (int c = 0; c < CHANNELS; c++)
      hit[c] = reset_hit(c);
    run_reset_dispatch(hit, "dispatch after ring_rst_n alone");

    // rst_n clears them; with every entry disabled a dispatch misses, and an
    // entry written after the reset hits under the cleared mask
    core_reset(reset_ns());
    ring_cycles(8);
    check_reset_values(1'b0, "after rst_n alone");
    for (int c = 0; c < CHANNELS; c++)
      hit[c] = -1;
    run_reset_dispatch(hit, "dispatch after rst_n alone");
    ring.write(broadcast_match(2), match_entry(1'b1, RESET_HANDLERS + 4, 16'h0000));
    for (int c = 0; c < CHANNELS; c++)
      hit[c] = 2;
    run_reset_dispatch(hit, "dispatch under the mask cleared by rst_n");
  endtask

  // Program accesses to one channel while the other three channels of its
  // partition run. The neighbours' pins and frames must be exactly those of
  // a run with no access, their programs must be kept, and the written words
  // must read back and run.
  localparam int NEIGHBOUR_TARGET = 9;
  localparam int NEIGHBOUR_LOOPS = 80;
  localparam int NEIGHBOUR_RUN = 2400;

  function automatic int neighbour(input int index);
    int first;
    first = PART_CHANNELS * (NEIGHBOUR_TARGET / PART_CHANNELS);
    return first + index + (first + index >= NEIGHBOUR_TARGET);
  endfunction

  function automatic void neighbour_program(ref logic [31:0] words[$]);
    words = '{
      ldi(4'd0, 16'd0),
      ldi(4'd1, 16'd0),
      ldi(4'd2, 16'(NEIGHBOUR_LOOPS)),
      ldi(4'd3, 16'd2),
      data_out(1'b1),
      addi(0, 16'h0001),
      addi(1, 16'h0010),
      store(S_R10),
      addi(0, 16'h0100),
      data_out(1'b0),
      addi(1, 16'h1000),
      djnz(3, 14),
      commit(8'h77),
      ldi(4'd3, 16'd2),
      addi(0, 16'h0003),
      ldi(D_TIMER, 16'd6),
      wait_for(EV_TIMER),
      addi(1, 16'h0300),
      djnz(2, 4),
      store(S_R10),
      commit(8'h78),
      stop()
    };
  endfunction

  // the target's own program lies over the addresses that the neighbours run
  function automatic void target_program(ref logic [31:0] words[$], output logic [31:0] stored);
    logic [15:0] sum[2];
    sum = '{16'h0F00, 16'h0009};
    words = '{ldi(4'd0, sum[0]), ldi(4'd1, sum[1])};
    for (int i = 0; i < 16; i++) begin
      words.push_back(addi(i % 2, 16'(1 << i)));
      sum[i % 2] += 16'(1 << i);
    end
    words.push_back(store(S_R10));
    words.push_back(commit(8'h99));
    words.push_back(stop());
    stored = {sum[1], sum[0]};
  endfunction

  task automatic start_neighbours();
    logic [15:0] started;
    started = 16'd0;
    for (int n = 0; n < 3; n++) begin
      clear_events(neighbour(n));
      results.forget(neighbour(n));
      started[neighbour(n)] = 1'b1;
    end
    start_now(started);
  endtask

  // pin changes counted from the first, and the frames, of a whole run. The
  // arrays have a fourth slot for the reason given with SLOTS.
  task automatic neighbour_results(output longint edges[4][$], output frame_t frames[4][$]);
    for (int n = 0; n < 3; n++) begin
      bit ok;
      int c;
      c = neighbour(n);
      wait_stopped(c);
      results.wait_frames(c, NEIGHBOUR_LOOPS / 2 + 1, 400, ok);
      edges[n].delete();
      for (int i = 0; i < data_out_edges[c].size(); i++)
        edges[n].push_back(data_out_edges[c][i] - data_out_edges[c][0]);
      frames[n] = results.frames[c];
    end
  endtask

  task automatic compare_neighbours(input longint edges[4][$], input frame_t frames[4][$],
                                    input longint reference_edges[4][$], input frame_t reference_frames[4][$],
                                    input string what);
    for (int n = 0; n < 3; n++) begin
      int wrong;
      wrong = 0;
      if (edges[n].size() != reference_edges[n].size() || edges[n].size() != 2 * NEIGHBOUR_LOOPS)
        fail($sformatf("%s: channel %0d changed enc_data_o %0d times, %0d without the access", what, neighbour(n),
                       edges[n].size(), reference_edges[n].size()));
      else
        for (int i = 0; i < edges[n].size(); i++)
          if (edges[n][i] != reference_edges[n][i]) begin
            if (wrong == 0)
              fail($sformatf("%s: channel %0d pin change %0d came %0d cycles after the first, %0d without the access",
                             what, neighbour(n), i, edges[n][i], reference_edges[n][i]));
            wrong++;
          end
      if (frames[n].size() != reference_frames[n].size() || frames[n].size() != NEIGHBOUR_LOOPS / 2 + 1) begin
        fail($sformatf("%s: channel %0d delivered %0d frames, %0d without the access", what, neighbour(n),
                       frames[n].size(), reference_frames[n].size()));
        continue;
      end
      for (int i = 0; i < frames[n].size(); i++) begin
        frame_t got;
        frame_t want;
        bit same;
        got = frames[n][i];
        want = reference_frames[n][i];
        same = got.status == want.status && got.length == want.length && got.words.size() == want.words.size() &&
               (i == 0 || got.seq == frames[n][i - 1].seq + 1);
        foreach (got.words[w])
          if (same && got.words[w] != want.words[w])
            same = 1'b0;
        if (!same) begin
          if (wrong == 0)
            fail($sformatf("%s: channel %0d frame %0d has SEQ %0d status %h length %0d, first word %h, expected %h",
                           what, neighbour(n), i, got.seq, 8'(got.status), got.length, got.words[0], want.words[0]));
          wrong++;
        end
      end
    end
  endtask

  task automatic ring_program_beside_neighbours();
    logic [31:0] words[$];
    logic [31:0] target[$];
    logic [31:0] stored;
    longint reference_edges[4][$];
    longint edges[4][$];
    frame_t reference_frames[4][$];
    frame_t frames[4][$];
    logic [31:0] kept;
    longint reference;
    int period;
    int first;
    int refused;
    bit ok;

    first = PART_CHANNELS * (NEIGHBOUR_TARGET / PART_CHANNELS);
    wait_all_stopped(first, first + PART_CHANNELS - 1);
    neighbour_program(words);
    for (int c = first; c < first + PART_CHANNELS; c++) begin
      load_program(c, words);
      set_reg(c, REG_LINECFG, {16'd0, CFG_AUTO});
      encoder(c, MODE_QUIET);
    end

    // a run with no access, then one with every target word written and read back
    start_neighbours();
    cycles(NEIGHBOUR_RUN);
    neighbour_results(reference_edges, reference_frames);
    target_program(target, stored);
    start_neighbours();
    foreach (target[i]) begin
      ring.write(imem_addr(NEIGHBOUR_TARGET, i), target[i]);
      ring.read_expect(imem_addr(NEIGHBOUR_TARGET, i), target[i], $sformatf("target word %0d beside running neighbours", i));
    end
    cycles(NEIGHBOUR_RUN);
    neighbour_results(edges, frames);
    compare_neighbours(edges, frames, reference_edges, reference_frames, "program accesses beside running neighbours");
    for (int n = 0; n < 3; n++)
      verify_program(neighbour(n), words);

    // the written words run
    verify_program(NEIGHBOUR_TARGET, target);
    results.forget(NEIGHBOUR_TARGET);
    start_channel(NEIGHBOUR_TARGET);
    results.wait_frames(NEIGHBOUR_TARGET, 1, 200, ok);
    if (!ok || results.frames[NEIGHBOUR_TARGET][0].length != 1)
      fail("the program written beside running neighbours delivered no frame of one word");
    else
      check(results.frames[NEIGHBOUR_TARGET][0].words[0] == stored && results.frames[NEIGHBOUR_TARGET][0].status == 8'h99,
            $sformatf("the program written beside running neighbours stored %h, expected %h",
                      results.frames[NEIGHBOUR_TARGET][0].words[0], stored));
    wait_stopped(NEIGHBOUR_TARGET);

    // A trigger start of the target at each offset beside a write to its
    // program, while the neighbours run: the start is held or the write
    // refused. The write leaves at the same phase of both clocks each time.
    target = '{data_out(1'b1), ldi(D_TIMER, 16'd12), wait_for(EV_TIMER), data_out(1'b0), stop()};
    load_program(NEIGHBOUR_TARGET, target);
    set_reg(NEIGHBOUR_TARGET, REG_LINECFG, {16'd0, CFG_AUTO});
    ring.write(top_addr(TOP_START_SEL + 13'(NEIGHBOUR_TARGET)), 32'h9);
    kept = 32'h0;
    ring.write(imem_addr(NEIGHBOUR_TARGET, 40), kept);
    refused = 0;
    reference = edge_count;
    period = common_period();
    for (int block = 0; block < 4; block++) begin
      start_neighbours();
      for (int step = 0; step < 8; step++) begin
        logic [1:0] kind;
        logic [31:0] data;
        longint base;
        bit dropped;
        int offset;
        int delay;
        offset = 4 + 8 * block + step;
        base = aligned_edge(reference, period, 24);
        clear_events(NEIGHBOUR_TARGET);
        fork
          begin
            until_edge(base);
            ring.access(WRITE, imem_addr(NEIGHBOUR_TARGET, 40), {16'hBE51, 8'(offset), 8'h00}, kind, data, dropped);
          end
          trigger_after(1, base + offset);
        join
        cycles(30);
        if (kind == ERROR)
          refused++;
        else if (kind == RESPONSE)
          kept = {16'hBE51, 8'(offset), 8'h00};
        check(kind == RESPONSE || kind == ERROR, "program write beside a start and running neighbours gave no response");
        if (data_out_edges[NEIGHBOUR_TARGET].size() != 2)
          fail($sformatf("start at offset %0d beside running neighbours: enc_data_o changed %0d times", offset,
                         data_out_edges[NEIGHBOUR_TARGET].size()));
        else begin
          delay = int'(data_out_edges[NEIGHBOUR_TARGET][0] - (base + offset + 1));
          if (verbose)
            $display("start at offset %0d beside running neighbours: write answered %0d, first write at E0+%0d", offset,
                     kind, delay);
          check(delay >= 5 && delay <= 8,
                $sformatf("start at offset %0d beside running neighbours: first instruction wrote at E0+%0d", offset,
                          delay));
        end
        wait_stopped(NEIGHBOUR_TARGET);
      end
      neighbour_results(edges, frames);
      compare_neighbours(edges, frames, reference_edges, reference_frames,
                         $sformatf("starts beside program writes, block %0d", block));
    end
    $display("starts beside program writes with the neighbours running: %0d of 32 writes refused", refused);
    check(refused > 0 && refused < 32, "the sweep beside running neighbours did not reach both sides of the start");
    ring.read_expect(imem_addr(NEIGHBOUR_TARGET, 40), kept, "word 40 after the writes beside starts");
    verify_program(NEIGHBOUR_TARGET, target);
    ring.write(top_addr(TOP_START_SEL + 13'(NEIGHBOUR_TARGET)), 32'h0);
  endtask
