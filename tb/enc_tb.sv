`timescale 1ns / 1ps

module enc_tb;
  import enc_tb_pkg::*;
  import enc_tb_config::*;

  // clocks and resets
  real clk_period = 8.0;
  real ring_period = 25.0;
  real ring_phase = 3.3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // ports
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic [63:0] res_data;
  logic        res_valid;
  logic        res_last;
  logic        res_ready;
  logic [CHANNELS-1:0] irq;
  logic        ring_in_valid;
  logic [1:0]  ring_in_kind;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [1:0]  ring_out_kind;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [7:0]  trig = 8'd0;
  logic [31:0] tbase = 32'd0;
  logic [CHANNELS-1:0] enc_clk;
  logic [CHANNELS-1:0] enc_en;
  logic [CHANNELS-1:0] enc_data_out;
  logic [CHANNELS-1:0] enc_data_in;

  enc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .res_data_o(res_data),
    .res_valid_o(res_valid),
    .res_last_o(res_last),
    .res_ready_i(res_ready),
    .irq_o(irq),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .trig_i(trig),
    .tbase_i(tbase),
    .enc_clk_o(enc_clk),
    .enc_en_o(enc_en),
    .enc_data_o(enc_data_out),
    .enc_data_i(enc_data_in)
  );

  enc_ring_master ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_valid(ring_in_valid),
    .in_kind(ring_in_kind),
    .in_addr(ring_in_addr),
    .in_data(ring_in_data),
    .out_valid(ring_out_valid),
    .out_kind(ring_out_kind),
    .out_addr(ring_out_addr),
    .out_data(ring_out_data)
  );

  enc_result_monitor results (
    .clk(clk),
    .rst_n(rst_n),
    .data(res_data),
    .valid(res_valid),
    .last(res_last),
    .ready(res_ready)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : cable
    enc_encoder #(.CHANNEL(c)) model (
      .clk(clk),
      .line_clk(enc_clk[c]),
      .line_en(enc_en[c]),
      .line_tx(enc_data_out[c]),
      .line_rx(enc_data_in[c])
    );
  end

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("ring_phase_ns=%f", ring_phase));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_phase);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // clock edges, counted as they happen so that a change caused by edge k reads k
  longint edge_count = 0;
  always @(posedge clk)
    edge_count = edge_count + 1;

  // the same count for the checkers inside the design, stable at each rising edge
  always @(negedge clk)
    clock_edges = clock_edges + 1;

  // time base counts clk cycles
  always @(posedge clk)
    tbase <= tbase + 32'd1;

  // errors
  int errors = 0;
  string first_error = "";
  time first_error_time = 0;

  function automatic void fail(input string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
      first_error_time = $time;
    end
    $display("%0t ERROR: %s", $time, text);
  endfunction

  function automatic void check(input bit condition, input string text);
    if (!condition)
      fail(text);
  endfunction

  function automatic int total_errors();
    return errors + ring.errors + results.errors + checker_errors;
  endfunction

  // the earliest failure
  function automatic string reason();
    string text;
    time at;
    text = first_error;
    at = first_error_time;
    if (ring.first_error != "" && (text == "" || ring.first_error_time < at)) begin
      text = ring.first_error;
      at = ring.first_error_time;
    end
    if (results.first_error != "" && (text == "" || results.first_error_time < at)) begin
      text = results.first_error;
      at = results.first_error_time;
    end
    if (checker_first_error != "" && (text == "" || checker_first_time < at))
      text = checker_first_error;
    return text;
  endfunction

  task automatic finish_run();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors, first: %s", total_errors(), reason());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // watchdog of the whole run
  real run_limit_us = 2000.0;
  initial begin
    void'($value$plusargs("limit_us=%f", run_limit_us));
    #(run_limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", run_limit_us));
    finish_run();
  end

  // a ring that stopped answering ends the run
  initial begin
    wait (ring.hung);
    finish_run();
  end

  // no control output is unknown once power-on is over and neither reset is asserted
  bit reset_seen = 1'b0;
  always @(posedge clk) begin
    if (reset_seen && rst_n && ring_rst_n) begin
      if ($isunknown({res_valid, irq, enc_clk, enc_en, enc_data_out}))
        fail($sformatf("unknown control output: res_valid %b irq %b enc_clk %b enc_en %b enc_data %b",
                       res_valid, irq, enc_clk, enc_en, enc_data_out));
      if (res_valid === 1'b1 && $isunknown({res_last, res_data}))
        fail("unknown result beat while res_valid_o is 1");
    end
    if (reset_seen && !rst_n && irq !== 16'd0)
      fail($sformatf("irq_o is %h during rst_n", irq));
  end

  always @(posedge ring_clk) begin
    if (reset_seen && ring_rst_n && $isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    if (reset_seen && ring_rst_n && ring_out_valid === 1'b1 && $isunknown({ring_out_kind, ring_out_addr, ring_out_data}))
      fail("unknown ring packet");
  end

  // port events, as the clock edge that made them
  longint data_out_edges[SLOTS][$];
  longint clk_out_edges[SLOTS][$];
  longint en_out_edges[SLOTS][$];
  longint data_in_edges[SLOTS][$];
  longint irq_rise_edges[SLOTS][$];
  time irq_rise_times[SLOTS][$];
  time irq_fall_times[SLOTS][$];

  for (genvar c = 0; c < CHANNELS; c++) begin : watch
    always @(enc_data_out[c])
      data_out_edges[c].push_back(edge_count);
    always @(enc_clk[c])
      clk_out_edges[c].push_back(edge_count);
    always @(enc_en[c])
      en_out_edges[c].push_back(edge_count);
    always @(enc_data_in[c])
      data_in_edges[c].push_back(edge_count);
    always @(posedge irq[c]) begin
      irq_rise_edges[c].push_back(edge_count);
      irq_rise_times[c].push_back($time);
    end
    always @(negedge irq[c])
      irq_fall_times[c].push_back($time);
  end

  function automatic void clear_events(input int channel);
    data_out_edges[channel].delete();
    clk_out_edges[channel].delete();
    en_out_edges[channel].delete();
    data_in_edges[channel].delete();
    irq_rise_edges[channel].delete();
  endfunction

  bit verbose = $test$plusargs("verbose");

  // test inputs, read from another folder with +cases=DIR
  string cases_dir = "tests/cases";

  `include "enc_tb_steps.svh"
  `include "enc_tb_expect.svh"
  `include "enc_test_smoke.svh"
  `include "enc_test_ring.svh"
  `include "enc_test_resets.svh"
  `include "enc_test_sequencer.svh"
  `include "enc_test_latency.svh"
  `include "enc_test_frames.svh"
  `include "enc_test_snapshot.svh"
  `include "enc_test_workload.svh"
  `include "enc_test_control.svh"
  `include "enc_test_position.svh"
  `include "enc_test_rate.svh"

  // run. Each test has an initial block of its own, so that the simulator
  // builds each as a routine of its own rather than one routine holding every
  // test, which is slow to compile.
  string test_name = "smoke";
  bit setup_done = 1'b0;
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));

    // a design of another size fails at time 0, before any test runs
    #0;
    if (checker_errors != 0)
      finish_run();

    foreach (mode[c]) begin
      mode[c] = MODE_QUIET;
      cable_cycles[c] = 0;
      phase_ns[c] = 1.0;
      pattern[c] = 64'd0;
      pattern_bits[c] = 1;
      generation[c] = 0;
      frames_started[c] = 0;
      requests_refused[c] = 0;
    end
    results.ready_mode = 1;
    power_on();
    case (test_name)
      "smoke",
      "ring",
      "resets",
      "sequencer",
      "latency",
      "frames",
      "snapshot",
      "workload",
      "control",
      "position",
      "protocols",
      "rate": setup_done = 1'b1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (setup_done);
    if (test_name == "smoke") begin
      test_smoke();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "sequencer") begin
      test_sequencer();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "latency") begin
      test_latency();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "frames") begin
      test_frames();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "snapshot") begin
      test_snapshot();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "control") begin
      test_control();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "position") begin
      test_position();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "protocols") begin
      test_protocols();
      finish_run();
    end
  end

  initial begin
    wait (setup_done);
    if (test_name == "rate") begin
      test_rate();
      finish_run();
    end
  end

endmodule
