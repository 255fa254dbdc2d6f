  // the position of the last good frame up to frame f of a channel, from the model's records
  function automatic logic [31:0] model_position(input int channel, input int frame);
    logic [31:0] position;
    position = 32'd0;
    for (int i = 0; i < expected[channel].size(); i++)
      if (i <= frame && expected[channel][i].status[0] && expected[channel][i].length >= 2)
        position = expected[channel][i].words[1];
    return position;
  endfunction

  task automatic check_snapshot(input int frame, input logic [31:0] sequence_number, input string what);
    logic [31:0] low;
    logic [31:0] high;
    ring.read_expect(top_addr(TOP_SNAP_SEQ), sequence_number, {what, ": SNAP_SEQ"});
    for (int c = 0; c < CHANNELS; c++) begin
      ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c)), low);
      ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c + 1)), high);
      check(low == model_position(c, frame) && high == 32'd0,
            $sformatf("%s: SNAP_POS[%0d] is %h_%h, the model's position after frame %0d is %h", what, c, high, low,
                      frame, model_position(c, frame)));
    end
  endtask

  // positions reach the snapshot unit while the result stream is stalled, and
  // no frame interrupt is set before the frame's last beat is taken.
  task automatic snapshot_stalled();
    logic [31:0] stamp;
    logic [31:0] value;
    logic [31:0] snap_ts;
    logic [31:0] stamps[$];
    longint first;
    time released;

    load_expected({cases_dir, "/model/workload.exp"});
    results.ready_mode = 2;
    setup_workload();
    ring.write(top_addr(TOP_IRQ_ENABLE), 32'(ALL_MASK));
    for (int c = 0; c < CHANNELS; c++)
      irq_rise_times[c].delete();
    check_snapshot(-1, 0, "before any frame");

    // the snapshot's reads take about 1,200 cycles
    first = edge_count + 100;
    for (int f = 0; f < 3; f++) begin
      raise_trigger(0, first + 3000 * f, 4, stamp);
      stamps.push_back(stamp);
      while (edge_count < first + 3000 * f + 900)
        @(negedge clk);
      ring.write(top_addr(TOP_SNAP_CTRL), 32'h100);
      check_snapshot(f, f + 1, $sformatf("snapshot after frame %0d, stream stalled", f));
      ring.read(top_addr(TOP_SNAP_TS), snap_ts);
      check(snap_ts - stamp > 900 && snap_ts - stamp < 1400,
            $sformatf("SNAP_TS %h of a ring snapshot, %0d cycles after the trigger", snap_ts, snap_ts - stamp));
      ring.read(top_addr(TOP_SNAP_CTRL), value);
      check(value[8] == 1'b0, "SNAP_CTRL bit 8 does not read as 0");
    end
    check(all_frames() == 0, "frames left with res_ready_i held low");
    ring.read_expect(top_addr(TOP_IRQ_STATUS), 32'd0, "IRQ_STATUS with every frame stalled");
    for (int c = 0; c < CHANNELS; c++)
      check(irq_rise_times[c].size() == 0, $sformatf("irq_o[%0d] rose with the stream stalled", c));

    // release the stream: each channel's interrupt follows its first frame's last beat
    released = $time;
    results.ready_mode = 0;
    cycles(400);
    for (int c = 0; c < CHANNELS; c++) begin
      if (results.frames[c].size() != 3 || irq_rise_times[c].size() == 0) begin
        fail($sformatf("after the release: channel %0d delivered %0d frames, irq_o rose %0d times", c,
                       results.frames[c].size(), irq_rise_times[c].size()));
        continue;
      end
      begin
        real delay;
        delay = (irq_rise_times[c][0] - results.frames[c][0].done_at) / clk_period;
        check(delay >= 0.5 && delay <= 2.5, $sformatf("irq_o[%0d] rose %0.1f cycles after the last beat of its frame",
                                                      c, delay));
      end
    end
    ring.read_expect(top_addr(TOP_IRQ_STATUS), 32'(ALL_MASK), "IRQ_STATUS after the frames were taken");
    ring.write(top_addr(TOP_IRQ_STATUS), 32'(ALL_MASK));
    ring.read_expect(top_addr(TOP_IRQ_STATUS), 32'd0, "IRQ_STATUS after writing ones");
    check(irq === '0, $sformatf("irq_o is %h after the clear", irq));

    // a trigger snapshot between the reads of a position's halves
    ring.write(top_addr(TOP_SNAP_CTRL), 32'hA);
    ring.read_expect(top_addr(TOP_SNAP_CTRL), 32'hA, "SNAP_CTRL");
    begin
      logic [31:0] before_seq;
      logic [31:0] after_seq;
      logic [31:0] low;
      logic [31:0] trig_ts;
      ring.read(top_addr(TOP_SNAP_SEQ), before_seq);
      ring.read(top_addr(TOP_SNAP_POS + 13'd2), low);
      pulse_trigger(2, stamp);
      cycles(4);
      ring.read(top_addr(TOP_SNAP_POS + 13'd3), value);
      ring.read(top_addr(TOP_SNAP_SEQ), after_seq);
      check(after_seq == before_seq + 1, $sformatf("SNAP_SEQ went from %0d to %0d over a trigger snapshot",
                                                   before_seq, after_seq));
      ring.read(top_addr(TOP_SNAP_TS), snap_ts);
      ring.read(top_addr(TOP_TRIG_TS + 13'd2), trig_ts);
      check(snap_ts == stamp && trig_ts == stamp,
            $sformatf("trigger snapshot: SNAP_TS %h, TRIG_TS[2] %h, time base at E0 %h", snap_ts, trig_ts, stamp));
      check_snapshot(2, after_seq, "trigger snapshot");
    end
    ring.write(top_addr(TOP_SNAP_CTRL), 32'h0);
  endtask

  // an IRQ instruction raises irq_o with no frame
  task automatic snapshot_irq_instruction();
    logic [31:0] words[$];
    int channel;
    channel = CHANNELS - 1;
    stop_channel(channel);
    words = '{data_out(1'b1), ctl(FN_IRQ), data_out(1'b0), stop()};
    ring.write(top_addr(TOP_IRQ_STATUS), 32'(ALL_MASK));
    load_program(channel, words);
    clear_events(channel);
    irq_rise_times[channel].delete();
    start_channel(channel);
    wait_stopped(channel);
    check(irq_rise_times[channel].size() == 1 && irq_rise_edges[channel].size() == 1 && data_out_edges[channel].size() == 2,
          $sformatf("IRQ instruction: irq_o[%0d] rose %0d times", channel, irq_rise_times[channel].size()));
    if (irq_rise_edges[channel].size() == 1 && data_out_edges[channel].size() == 2)
      check(irq_rise_edges[channel][0] > data_out_edges[channel][0] &&
            irq_rise_edges[channel][0] <= data_out_edges[channel][0] + 5,
            $sformatf("IRQ instruction: irq_o rose %0d cycles after the instruction",
                      irq_rise_edges[channel][0] - data_out_edges[channel][0]));
    ring.read_expect(top_addr(TOP_IRQ_STATUS), 32'(1 << channel), "IRQ_STATUS after an IRQ instruction");
    ring.write(top_addr(TOP_IRQ_STATUS), 32'(1 << channel));
    ring.read_expect(top_addr(TOP_IRQ_STATUS), 32'd0, "IRQ_STATUS after its clear");
  endtask

  // an IRQ set swept across a ring clear of the same bit. Each try starts at
  // the same phase of both clocks, so only the set moves. Where the set falls
  // in the clear's cycle the set wins and irq_o never falls.
  task automatic snapshot_irq_race();
    logic [31:0] words[$];
    logic [31:0] value;
    int channel;
    int kept;
    int previous;
    channel = 1;
    kept = 0;
    previous = -1;
    stop_channel(channel);
    for (int n = 10; n < 70; n++) begin
      int falls;
      words = '{ctl(FN_IRQ), ldi(D_TIMER, 16'(n)), wait_for(EV_TIMER), ctl(FN_IRQ), stop()};
      load_program(channel, words);
      while ($time % 200 != 0)
        #1;
      @(negedge ring_clk);
      irq_fall_times[channel].delete();
      start_channel(channel);
      ring.write(top_addr(TOP_IRQ_STATUS), 32'(1 << channel));
      cycles(n + 20);
      wait_stopped(channel);
      ring.read(top_addr(TOP_IRQ_STATUS), value);
      falls = irq_fall_times[channel].size();
      if (verbose)
        $display("irq race %0d: %0d falls, status %b", n, falls, value[channel]);
      if (value[channel] && falls == 0)
        kept++;
      // the outcome moves one way only: cleared, then kept, then set again
      check(!(previous == 2 && !value[channel]), $sformatf("irq race %0d: a later set was cleared", n));
      previous = value[channel] ? (falls == 0 ? 1 : 2) : 0;
      ring.write(top_addr(TOP_IRQ_STATUS), 32'(1 << channel));
      cycles(4);
    end
    check(kept == 1, $sformatf("an IRQ set in the cycle of its clear: %0d tries kept the bit, expected exactly 1", kept));
  endtask

  // every channel started by one trigger commits its position in the same
  // cycle, so each partition sends the positions of all its channels in turn
  task automatic snapshot_lockstep();
    logic [31:0] words[$];
    logic [31:0] stamp;
    logic [31:0] value;
    words = '{
      ctl(FN_RXCLR),
      line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 16),
      ldi(4'd0, 16'd16),
      wait_for(EV_TICK, BR_NEVER, 0, 1'b1),
      djnz(0, 3),
      ctl(FN_POS),
      commit(8'h05, 1'b1),
      stop()
    };
    for (int c = 0; c < CHANNELS; c++)
      stop_channel(c);
    load_broadcast(words);
    ring.write(broadcast_reg(REG_RATE), 32'h2000);
    ring.write(broadcast_reg(REG_DELAY), 32'd5);
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_AUTO | CFG_IDLE_HIGH | CFG_SEDGE});
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'hB);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CHANNELS; c++)
        pattern_encoder(c, 64'(16'h1000 * round + 16'h0A51 * (c + 1)), 16);
      pulse_trigger(3, stamp);
      cycles(400);
      ring.write(top_addr(TOP_SNAP_CTRL), 32'h100);
      for (int c = 0; c < CHANNELS; c++) begin
        ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c)), value);
        check(value == 32'(16'(16'h1000 * round + 16'h0A51 * (c + 1))),
              $sformatf("positions committed together, round %0d: SNAP_POS[%0d] is %h", round, c, value));
      end
    end
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h0);
  endtask

  task automatic test_snapshot();
    snapshot_stalled();
    snapshot_irq_instruction();
    snapshot_irq_race();
    snapshot_lockstep();
  endtask
