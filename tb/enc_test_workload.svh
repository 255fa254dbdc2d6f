  // a trigger raised in cycle n for length cycles, giving back the time base of cycle n
  task automatic raise_trigger(input int k, input longint cycle, input int length, output logic [31:0] stamp);
    while (edge_count < cycle)
      @(negedge clk);
    if (edge_count != cycle)
      fail($sformatf("trigger for cycle %0d raised late, in cycle %0d", cycle, edge_count));
    trig[k] = 1'b1;
    stamp = tbase;
    repeat (length)
      @(negedge clk);
    trig[k] = 1'b0;
  endtask

  function automatic int workload_cable(input int channel);
    return 123 * channel / (CHANNELS - 1);
  endfunction

  // periods of one frame of the synchronous protocols, by channel c mod 4
  localparam int WORKLOAD_PERIODS[3] = '{38, 43, 25};

  // Edge k of a run comes ceil(k x 65536 / RATE) cycles after its leading
  // edge, so the clock of every synchronous frame shows RATE exactly. The
  // asynchronous channels drive no clock, and their encoders answer only a
  // request sent at 8 cycles a bit.
  function automatic void check_line_rate(input int channel);
    int edges;
    int periods;
    int wrong;
    periods = WORKLOAD_PERIODS[channel % 4];
    edges = clk_out_edges[channel].size();
    if (edges != 8 * 2 * periods) begin
      fail($sformatf("workload: channel %0d made %0d clock edges in 8 frames of %0d periods", channel, edges,
                     periods));
      return;
    end
    wrong = 0;
    for (int f = 0; f < 8; f++)
      for (int k = 1; k < 2 * periods; k++) begin
        longint made;
        longint want;
        made = clk_out_edges[channel][2 * periods * f + k] - clk_out_edges[channel][2 * periods * f];
        want = (longint'(k) * 65536 + longint'(RATE_16M) - 1) / longint'(RATE_16M);
        if (made != want) begin
          if (wrong == 0)
            fail($sformatf("workload: channel %0d frame %0d clock edge %0d came %0d cycles after the first, %0d at RATE %h",
                           channel, f, k, made, want, RATE_16M));
          wrong++;
        end
      end
  endfunction

  // the workload's set-up, steps 1 to 4 of the verification plan
  task automatic setup_workload();
    string names[4];
    int modes[4];
    int length;

    names = '{"biss", "endat", "ssi", "async"};
    modes = '{MODE_BISS, MODE_ENDAT, MODE_SSI, MODE_ASYNC};
    for (int c = 0; c < CHANNELS; c++) begin
      load_image(c, {cases_dir, "/ucode/", names[c % 4], ".hex"}, length);
      encoder(c, modes[c % 4], workload_cable(c));
    end
    for (int c = 0; c < CHANNELS; c++)
      set_reg(c, REG_DELAY, c % 4 < 3 ? 32'(workload_cable(c) + 5) : 32'd3);
    for (int c = 0; c < CHANNELS; c++)
      ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h8);
    ring.write(top_addr(TOP_IRQ_ENABLE), 32'h0);
    for (int c = 0; c < CHANNELS; c++)
      start_channel(c);
  endtask

  // Pin to branch at line rate. The protocol programs branch on received
  // bits, but no branch of theirs writes a pin first, so the same sixteen
  // channels are then restarted at RATE 0x4189 for 256 periods, each against
  // a toggling encoder on its workload cable and at its own input phase
  // (0.25 to 7.75 ns). Every received bit decides a taken branch whose first
  // instruction copies it to enc_data_o. A branch not taken stops the channel.
  task automatic workload_pin_to_branch(output int worst);
    logic [31:0] words[$];
    int tick_offset;
    int cases;
    int late;

    tick_offset = 0;
    void'($value$plusargs("tick_offset=%d", tick_offset));
    ring.write(broadcast_reg(REG_CTRL), 32'h2);
    wait_all_stopped(0, CHANNELS - 1);
    words = '{
      set(CF_RATE, RATE_16M),
      line(1'b1, 1'b1, 1'b1, 1'b1),
      ldi(4'd0, 16'd128),
      line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 0),
      wait_for(EV_TICK, BR_ZERO, 7),
      stop(),
      stop(),
      data_out(1'b0),
      wait_for(EV_TICK, BR_ONE, 11),
      stop(),
      stop(),
      data_out(1'b1),
      djnz(0, 4),
      wait_for(EV_IDLE),
      stop()
    };
    load_broadcast(words);
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_AUTO | CFG_IDLE_HIGH});
    for (int c = 0; c < CHANNELS; c++) begin
      encoder(c, MODE_TOGGLE, workload_cable(c));
      phase_ns[c] = 0.25 + 0.5 * c;
      set_reg(c, REG_DELAY, 32'(workload_cable(c) + 4 + tick_offset));
      clear_events(c);
    end
    start_now(ALL_MASK);
    cycles(256 * 8 + 200);
    wait_all_stopped(0, CHANNELS - 1);

    // the k-th input change against the first output change after it
    worst = 0;
    cases = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      int first;
      int changes;
      changes = data_in_edges[c].size();
      first = 0;
      while (changes > 0 && first < data_out_edges[c].size() && data_out_edges[c][first] <= data_in_edges[c][0])
        first++;
      if (changes != 256 || data_out_edges[c].size() - first != changes) begin
        fail($sformatf("workload pin to branch, channel %0d, cable %0d: %0d input changes and %0d branch writes, expected 256",
                       c, workload_cable(c), changes, data_out_edges[c].size() - first));
        continue;
      end
      late = 0;
      for (int k = 0; k < changes; k++) begin
        int latency;
        latency = int'(data_out_edges[c][first + k] - data_in_edges[c][k]);
        cases++;
        if (latency > worst)
          worst = latency;
        if (latency > 6) begin
          if (late == 0)
            fail($sformatf("workload pin to branch, channel %0d, cable %0d, phase %0.2f ns: %0d edges at input change %0d",
                           c, workload_cable(c), phase_ns[c], latency, k));
          late++;
        end
        if (k + 1 < changes && data_out_edges[c][first + k] > data_in_edges[c][k + 1]) begin
          fail($sformatf("workload pin to branch, channel %0d: the write for input change %0d came after the next change",
                         c, k));
          break;
        end
      end
    end
    $display("workload pin to branch: %0d cases at 16 Mbit/s", cases);
  endtask

  // every channel at full line rate, against the model's frames
  task automatic test_workload();
    string expected_path;
    logic [31:0] stamps[$];
    logic [31:0] stamp;
    longint first;
    longint lost;
    longint start_cycle;
    int good_channels;
    int matched;
    int worst;

    expected_path = {cases_dir, "/model/workload.exp"};
    void'($value$plusargs("expected=%s", expected_path));
    load_expected(expected_path);
    results.ready_mode = 0;
    setup_workload();
    start_cycle = edge_count;

    first = edge_count + 100;
    while (edge_count < first - 10)
      @(negedge clk);
    for (int c = 0; c < CHANNELS; c++)
      clear_events(c);
    for (int f = 0; f < 8; f++) begin
      raise_trigger(0, first + 1000 * f, 4, stamp);
      stamps.push_back(stamp);
    end
    while (edge_count < first + 7000 + 1000)
      @(negedge clk);

    lost = 0;
    good_channels = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      matched = compare_channel(c, stamps, "workload", lost);
      if (matched == 8 && results.frames[c].size() == 8)
        good_channels++;
      check(frames_started[c] == 8, $sformatf("workload: encoder %0d served %0d frames", c, frames_started[c]));
      if (c % 4 < 3)
        check_line_rate(c);
    end
    $display("FIGURE lost_cycles %0d", lost);
    $display("FIGURE line_rate_pct %0d", good_channels * 100 / CHANNELS);
    $display("FIGURE cycles %0d", edge_count - start_cycle);
    check(lost == 0, $sformatf("workload: %0d cycles lost against the model", lost));
    check(good_channels == CHANNELS, $sformatf("workload: %0d of %0d channels kept line rate", good_channels, CHANNELS));

    workload_pin_to_branch(worst);
    $display("FIGURE pin_to_branch_cycles %0d", worst);

    // the worst-case line rate, with res_ready_i at 1 and then stalling,
    // each from rst_n so that SEQ starts at 0
    fresh_core();
    rate_pass(1'b0);
    fresh_core();
    rate_pass(1'b1);
  endtask
