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

    expected_path = {cases_dir, "/model/workload.exp"};
    void'($value$plusargs("expected=%s", expected_path));
    load_expected(expected_path);
    results.ready_mode = 0;
    setup_workload();
    start_cycle = edge_count;

    first = edge_count + 100;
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
    end
    $display("FIGURE lost_cycles %0d", lost);
    $display("FIGURE line_rate_pct %0d", good_channels * 100 / CHANNELS);
    $display("FIGURE cycles %0d", edge_count - start_cycle);
    check(lost == 0, $sformatf("workload: %0d cycles lost against the model", lost));
    check(good_channels == CHANNELS, $sformatf("workload: %0d of %0d channels kept line rate", good_channels, CHANNELS));
  endtask
