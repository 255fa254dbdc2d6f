module enc_ring_cdc #(
  parameter int ADDR_BITS = 13,
  // 1: the crossing copies the core's read data at its done. 0: the core
  // side holds its read data from its done until its next request, through
  // its own reset too, and the ring side takes it from there.
  parameter bit COPY_RESPONSE = 1'b1
) (
  // ring side, request fields stable from ring_req until ring_done and
  // through a ring reset
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_req,
  input  logic                 ring_write,
  input  logic [ADDR_BITS-1:0] ring_addr,
  input  logic [31:0]          ring_wdata,
  output logic                 ring_idle,
  output logic                 ring_done,
  output logic                 ring_error,
  output logic [31:0]          ring_rdata,

  // core side
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 core_req,
  output logic                 core_write,
  output logic [ADDR_BITS-1:0] core_addr,
  output logic [31:0]          core_wdata,
  input  logic                 core_done,
  input  logic                 core_error,
  input  logic [31:0]          core_rdata
);

  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        ring_alive;
  logic        core_alive;
  logic        core_ready;
  logic        ring_ready;
  logic        core_busy;
  logic        response_error;
  logic [31:0] response_data;

  // each side shows the other that it is out of reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  enc_sync u_core_ready (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(core_alive),
    .sync_out(core_ready)
  );

  enc_sync u_ring_ready (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(ring_alive),
    .sync_out(ring_ready)
  );

  // four-phase handshake
  enc_sync u_request (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  enc_sync u_acknowledge (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  // ring side
  assign ring_idle = !request && !acknowledge_seen;

  // A core reset ends the request with an error once core_ready falls,
  // because the core side may have dropped it.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      ring_done <= 1'b0;
      ring_error <= 1'b0;
      ring_rdata <= '0;
    end else begin
      ring_done <= 1'b0;
      if (!core_ready) begin
        request <= 1'b0;
        if (ring_req || request) begin
          ring_done <= 1'b1;
          ring_error <= 1'b1;
          ring_rdata <= '0;
        end
      end else if (ring_req) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
        ring_done <= 1'b1;
        ring_error <= response_error;
        ring_rdata <= response_data;
      end
    end
  end

  // request fields drive memory pins in the partition, so they have no reset
  always_ff @(posedge clk) begin
    if (ring_ready && request_seen && !acknowledge && !core_busy) begin
      core_write <= ring_write;
      core_addr <= ring_addr;
      core_wdata <= ring_wdata;
    end
  end

  // core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      core_busy <= 1'b0;
      core_req <= 1'b0;
    end else begin
      core_req <= 1'b0;

      if (!ring_ready || !request_seen) begin
        acknowledge <= 1'b0;
      end

      if (ring_ready && request_seen && !acknowledge && !core_busy) begin
        core_req <= 1'b1;
        core_busy <= 1'b1;
      end

      if (core_busy && core_done) begin
        core_busy <= 1'b0;
        if (ring_ready && request_seen) begin
          acknowledge <= 1'b1;
        end
      end
    end
  end

  // The answer has no reset, so that a core reset leaves it whole for as long
  // as the ring side can still take it, which ends when core_ready falls.
  always_ff @(posedge clk) begin
    if (core_busy && core_done) begin
      response_error <= core_error;
    end
  end

  generate
    if (COPY_RESPONSE) begin : g_copy
      always_ff @(posedge clk) begin
        if (core_busy && core_done) begin
          response_data <= core_rdata;
        end
      end
    end else begin : g_held
      assign response_data = core_rdata;
    end
  endgenerate

endmodule
