module enc_ring_master
  import enc_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        in_valid,
  output logic [1:0]  in_kind,
  output logic [15:0] in_addr,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic [1:0]  out_kind,
  input  logic [15:0] out_addr,
  input  logic [31:0] out_data
);

  int response_timeout = 400;
  bit hung = 1'b0;
  int errors = 0;
  string first_error = "";
  time first_error_time = 0;

  int edges_after_release = 0;
  int transactions = 0;
  int error_responses = 0;

  // requests sent and not yet answered
  logic [15:0] outstanding[$];

  typedef struct {
    logic [1:0]  kind;
    logic [15:0] addr;
    logic [31:0] data;
    longint      edge_number;
  } packet_t;

  packet_t responses[$];
  longint ring_edges = 0;

  function automatic void fail(input string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
      first_error_time = $time;
    end
    $display("%0t ERROR ring: %s", $time, text);
  endfunction

  initial begin
    in_valid = 1'b0;
    in_kind = 2'd0;
    in_addr = 16'd0;
    in_data = 32'd0;
  end

  // edges since release, counted at the edge itself. Packets are driven at the
  // falling edge, where the count is stable.
  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n)
      edges_after_release = 0;
    else begin
      if (in_valid && edges_after_release < 3)
        fail($sformatf("master drove a packet at edge %0d after the ring reset", edges_after_release + 1));
      if (edges_after_release < 1000)
        edges_after_release = edges_after_release + 1;
      ring_edges = ring_edges + 1;
    end
  end

  // nothing leaving the ring is judged before ring_rst_n has acted once
  bit reset_done = 1'b0;

  // a packet in flight is lost with the reset
  always @(negedge ring_rst_n) begin
    reset_done = 1'b1;
    in_valid = 1'b0;
    outstanding.delete();
  end

  // responses
  always @(posedge ring_clk) begin
    if (ring_rst_n && reset_done && out_valid === 1'b1) begin
      int index;
      index = -1;
      foreach (outstanding[i])
        if (outstanding[i] == out_addr && index < 0)
          index = i;
      if (out_kind == READ || out_kind == WRITE)
        fail($sformatf("request kind %0d for %h left the ring unanswered", out_kind, out_addr));
      else if (index < 0)
        fail($sformatf("response kind %0d for %h with no request pending", out_kind, out_addr));
      else begin
        outstanding.delete(index);
        responses.push_back('{out_kind, out_addr, out_data, ring_edges});
      end
      if (out_kind == ERROR && out_data != 32'd0)
        fail($sformatf("error response for %h carries data %h", out_addr, out_data));
    end
  end

  // three edges must have passed, so the packet is first sampled at the fourth
  task automatic wait_allowed();
    do
      @(negedge ring_clk);
    while (!ring_rst_n || edges_after_release < 3);
  endtask

  // one packet in one slot
  task automatic send(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data);
    wait_allowed();
    outstanding.push_back(addr);
    in_valid = 1'b1;
    in_kind = kind;
    in_addr = addr;
    in_data = data;
    @(negedge ring_clk);
    in_valid = 1'b0;
  endtask

  // waits for the response to addr, and sets dropped when the ring reset took the request
  task automatic receive(input logic [15:0] addr, output logic [1:0] kind, output logic [31:0] data,
                         output bit dropped);
    int waited;
    bit found;
    waited = 0;
    found = 1'b0;
    dropped = 1'b0;
    kind = ERROR;
    data = 32'd0;
    while (!found && !dropped) begin
      foreach (responses[i])
        if (!found && responses[i].addr == addr) begin
          kind = responses[i].kind;
          data = responses[i].data;
          responses.delete(i);
          found = 1'b1;
        end
      if (!found) begin
        if (!ring_rst_n) begin
          dropped = 1'b1;
          responses.delete();
        end else if (waited > response_timeout) begin
          fail($sformatf("watchdog: no response to %h after %0d ring cycles", addr, waited));
          hung = 1'b1;
          foreach (outstanding[i])
            if (outstanding[i] == addr)
              outstanding.delete(i);
          dropped = 1'b1;
        end else begin
          @(posedge ring_clk or negedge ring_rst_n);
          waited++;
        end
      end
    end
    if (found) begin
      transactions++;
      if (kind == ERROR)
        error_responses++;
    end
  endtask

  task automatic access(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                        output logic [1:0] response_kind, output logic [31:0] response_data,
                        output bit dropped);
    send(kind, addr, data);
    receive(addr, response_kind, response_data, dropped);
  endtask

  // plain access that must succeed
  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] kind;
    logic [31:0] response;
    bit dropped;
    access(WRITE, addr, data, kind, response, dropped);
    if (!dropped && kind != RESPONSE)
      fail($sformatf("write %h <= %h answered with kind %0d", addr, data, kind));
    if (!dropped && response != 32'd0)
      fail($sformatf("write response for %h carries data %h", addr, response));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] kind;
    bit dropped;
    access(READ, addr, 32'd0, kind, data, dropped);
    if (!dropped && kind != RESPONSE)
      fail($sformatf("read %h answered with kind %0d", addr, kind));
  endtask

  task automatic read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %h gave %h, expected %h", what, addr, data, expected));
  endtask

  // an access that the specification refuses
  task automatic expect_error(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                              input string what);
    logic [1:0] response_kind;
    logic [31:0] response;
    bit dropped;
    access(kind, addr, data, response_kind, response, dropped);
    if (!dropped && response_kind != ERROR)
      fail($sformatf("%s: %s %h answered with kind %0d, expected an error response", what,
                     kind == READ ? "read" : "write", addr, response_kind));
  endtask

  // no response may be left over
  task automatic expect_quiet(input int cycles, input string what);
    repeat (cycles) @(posedge ring_clk);
    if (responses.size() != 0 || outstanding.size() != 0)
      fail($sformatf("%s: %0d responses and %0d requests left over", what, responses.size(),
                     outstanding.size()));
    responses.delete();
    outstanding.delete();
  endtask

endmodule
