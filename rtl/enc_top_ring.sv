module enc_top_ring
  import enc_pkg::*;
(
  // synchronized resets of both domains
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // ring from the last partition
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_kind,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,

  // ring to the master
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_kind,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // top registers, clk domain
  output logic        core_req,
  output logic        core_write,
  output logic [12:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata
);

  logic        request;
  logic        claim;
  logic        broadcast;
  logic        busy;
  logic        issued;
  logic        answered;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_data;
  logic        cdc_req;
  logic        cdc_idle;
  logic        cdc_done;
  logic        cdc_error;
  logic [31:0] cdc_rdata;

  // packet decode
  assign request = ring_in_valid && !ring_in_kind[1];
  assign claim = request && ring_in_addr[15:13] == NODE_TOP;
  assign broadcast = request && ring_in_addr[15:13] == NODE_BROADCAST && ring_in_kind == KIND_WRITE;

  assign cdc_req = busy && !issued && !answered && cdc_idle;

  // Every request that reaches this node unclaimed is answered in its own
  // slot. A broadcast write that got here was written by every partition.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_kind <= KIND_READ;
      ring_out_addr <= '0;
      ring_out_data <= '0;
      busy <= 1'b0;
      issued <= 1'b0;
      answered <= 1'b0;
    end else begin
      ring_out_valid <= 1'b0;

      if (claim && !busy) begin
        busy <= 1'b1;
      end else if (request) begin
        ring_out_valid <= 1'b1;
        ring_out_kind <= broadcast ? KIND_RESP : KIND_ERROR;
        ring_out_addr <= ring_in_addr;
        ring_out_data <= '0;
      end else if (ring_in_valid) begin
        ring_out_valid <= 1'b1;
        ring_out_kind <= ring_in_kind;
        ring_out_addr <= ring_in_addr;
        ring_out_data <= ring_in_data;
      end else if (answered) begin
        ring_out_valid <= 1'b1;
        ring_out_kind <= cdc_error ? KIND_ERROR : KIND_RESP;
        ring_out_addr <= pending_addr;
        ring_out_data <= cdc_error || pending_write ? '0 : cdc_rdata;
        busy <= 1'b0;
        answered <= 1'b0;
      end

      if (cdc_req) begin
        issued <= 1'b1;
      end

      if (cdc_done) begin
        issued <= 1'b0;
        answered <= 1'b1;
      end
    end
  end

  // The pending request has no reset. After a ring reset the core side can
  // still take it for up to three clk edges, and must find it whole.
  always_ff @(posedge ring_clk) begin
    if (claim && !busy) begin
      pending_write <= ring_in_kind == KIND_WRITE;
      pending_addr <= ring_in_addr;
      pending_data <= ring_in_data;
    end
  end

  enc_ring_cdc #(
    .ADDR_BITS(13)
  ) u_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_req(cdc_req),
    .ring_write(pending_write),
    .ring_addr(pending_addr[12:0]),
    .ring_wdata(pending_data),
    .ring_idle(cdc_idle),
    .ring_done(cdc_done),
    .ring_error(cdc_error),
    .ring_rdata(cdc_rdata),
    .clk(clk),
    .rst_n(rst_n),
    .core_req(core_req),
    .core_write(core_write),
    .core_addr(core_addr),
    .core_wdata(core_wdata),
    .core_done(core_done),
    .core_error(core_error),
    .core_rdata(core_rdata)
  );

endmodule
