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
    $display("ring: %0d transactions, %0d error responses", ring.transactions, ring.error_responses);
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
