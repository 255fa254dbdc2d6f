  // minimum reset length: 16 clk cycles, and at least 4 ring_clk cycles
  function automatic real reset_ns();
    real clk_part;
    real ring_part;
    clk_part = 16.0 * clk_period;
    ring_part = 4.0 * ring_period;
    return clk_part > ring_part ? clk_part : ring_part;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // both resets from power on, released a little apart and off the edges.
  // They are first held high for a few cycles of each clock, so that every
  // reset synchronizer leaves its random start and its output falls when the
  // resets are asserted. A register behind a clock gate takes its reset from
  // that falling edge alone in simulation.
  task automatic power_on();
    bit skip;
    skip = $test$plusargs("no_reset");
    #(3.0 * ring_period + 1.3);
    rst_n = skip;
    ring_rst_n = skip;
    #(reset_ns() + 17.3);
    rst_n = 1'b1;
    #(5.9);
    ring_rst_n = 1'b1;
    cycles(4);
    reset_seen = 1'b1;
    for (int c = 0; c < CHANNELS; c++)
      clear_events(c);
  endtask

  task automatic core_reset(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets(input real length_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // scenarios of the model start from reset, so rst_n is pulsed first. A ring
  // request that meets the reset is refused, so the ring waits it out.
  task automatic fresh_core();
    core_reset(reset_ns());
    ring_cycles(8);
  endtask

  // programs
  task automatic load_program(input int channel, input logic [31:0] words[$], input int base = 0);
    foreach (words[i])
      ring.write(imem_addr(channel, base + i), words[i]);
  endtask

  task automatic load_broadcast(input logic [31:0] words[$], input int base = 0);
    foreach (words[i])
      ring.write(broadcast_imem(base + i), words[i]);
  endtask

  task automatic verify_program(input int channel, input logic [31:0] words[$], input int base = 0);
    foreach (words[i])
      ring.read_expect(imem_addr(channel, base + i), words[i], $sformatf("channel %0d program word %0d",
                       channel, base + i));
  endtask

  // image files hold a comment line and then one word a line
  task automatic read_image(input string path, output logic [31:0] words[$]);
    logic [31:0] image[256];
    int file;
    int length;
    words.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    $fclose(file);
    foreach (image[i])
      image[i] = 32'd0;
    $readmemh(path, image);
    length = 256;
    while (length > 0 && image[length - 1] == 32'd0)
      length--;
    for (int i = 0; i < length; i++)
      words.push_back(image[i]);
  endtask

  task automatic load_image(input int channel, input string path, output int length);
    logic [31:0] words[$];
    read_image(path, words);
    length = words.size();
    load_program(channel, words);
  endtask

  // channel control
  task automatic set_reg(input int channel, input logic [7:0] register, input logic [31:0] value);
    ring.write(reg_addr(channel, register), value);
  endtask

  task automatic get_reg(input int channel, input logic [7:0] register, output logic [31:0] value);
    ring.read(reg_addr(channel, register), value);
  endtask

  task automatic start_channel(input int channel, input int address = 0);
    ring.write(reg_addr(channel, REG_CTRL), {16'd0, 8'(address), 8'h01});
  endtask

  // stops and waits until the stop is served
  task automatic stop_channel(input int channel);
    ring.write(reg_addr(channel, REG_CTRL), 32'h2);
    wait_stopped(channel);
  endtask

  task automatic wait_stopped(input int channel, input int tries = 40);
    logic [31:0] status;
    int count;
    count = 0;
    do begin
      get_reg(channel, REG_STATUS, status);
      count++;
    end while ((status[ST_RUNNING] || status[ST_STOPPING]) && count < tries);
    if (status[ST_RUNNING] || status[ST_STOPPING])
      fail($sformatf("channel %0d still running or stopping (status %h)", channel, status));
  endtask

  task automatic wait_all_stopped(input int first, input int last);
    for (int c = first; c <= last; c++)
      wait_stopped(c);
  endtask

  task automatic start_now(input logic [15:0] channels);
    ring.write(top_addr(TOP_START_NOW), {16'd0, channels});
  endtask

  // line settings of a channel, from the ring while it is stopped
  task automatic setup_line(input int channel, input logic [15:0] rate, input int delay,
                            input logic [15:0] linecfg);
    set_reg(channel, REG_RATE, {16'd0, rate});
    set_reg(channel, REG_DELAY, 32'(delay));
    set_reg(channel, REG_LINECFG, {16'd0, linecfg});
  endtask

  // inputs are driven at the falling edge, where the values of the cycle are
  // stable. The trigger is sampled 1 at the next rising edge (E0), and the
  // stamp returned is the time base that E0 samples.
  task automatic pulse_trigger(input int k, output logic [31:0] stamp, input int length = 4);
    longint trigger_edge;
    pulse_trigger_at(k, stamp, trigger_edge, length);
  endtask

  task automatic pulse_trigger_at(input int k, output logic [31:0] stamp, output longint trigger_edge,
                                  input int length = 4);
    @(negedge clk);
    trig[k] = 1'b1;
    stamp = tbase;
    trigger_edge = edge_count + 1;
    repeat (length)
      @(negedge clk);
    trig[k] = 1'b0;
  endtask

  // clk cycles after which both clocks are back at the same phase, 0 if never
  // within 1000 cycles
  function automatic int common_period();
    for (int n = 1; n <= 1000; n++) begin
      real ring_count;
      real error;
      ring_count = n * clk_period / ring_period;
      error = ring_count - $rtoi(ring_count + 0.5);
      if (error < 1.0e-6 && error > -1.0e-6)
        return n;
    end
    return 0;
  endfunction

  // the first edge at least lead cycles ahead at which both clocks have the
  // phase that they had at edge reference
  function automatic longint aligned_edge(input longint reference, input int period, input int lead);
    longint first;
    first = edge_count + lead;
    return first + (period - (first - reference) % period) % period;
  endfunction

  // returns at the falling edge of clk in the cycle that begins at edge number
  task automatic until_edge(input longint number);
    if (edge_count >= number)
      fail($sformatf("step planned for edge %0d began at edge %0d", number, edge_count));
    while (edge_count < number)
      @(negedge clk);
  endtask

  // trig_i[k] is sampled 1 at edge number + 1 (E0)
  task automatic trigger_after(input int k, input longint number);
    until_edge(number);
    trig[k] = 1'b1;
    repeat (4)
      @(negedge clk);
    trig[k] = 1'b0;
  endtask

  // cycles between consecutive port events
  function automatic int distance(input longint events[$], input int from, input int to);
    if (to >= events.size() || from >= events.size())
      return -1;
    return int'(events[to] - events[from]);
  endfunction

  task automatic wait_data_out(input int channel, input int count, input int timeout_cycles, output bit ok);
    int waited;
    waited = 0;
    while (data_out_edges[channel].size() < count && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    ok = data_out_edges[channel].size() >= count;
  endtask

  // encoder models
  function automatic void encoder(input int channel, input int kind, input int cable = 0);
    mode[channel] = kind;
    cable_cycles[channel] = cable;
    frames_started[channel] = 0;
    positions_sent[channel].delete();
    requests_refused[channel] = 0;
    generation[channel]++;
  endfunction

  function automatic void pattern_encoder(input int channel, input logic [63:0] bits, input int count,
                                          input int cable = 0);
    pattern[channel] = bits;
    pattern_bits[channel] = count;
    encoder(channel, MODE_PATTERN, cable);
  endfunction
