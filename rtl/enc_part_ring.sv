module enc_part_ring
  import enc_pkg::*;
(
  input  logic                       scan_en,
  // synchronized resets of both domains
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 part_id,

  // ring, west in and east out
  input  logic                       ring_in_valid,
  input  logic [1:0]                 ring_in_kind,
  input  logic [15:0]                ring_in_addr,
  input  logic [31:0]                ring_in_data,
  output logic                       ring_out_valid,
  output logic [1:0]                 ring_out_kind,
  output logic [15:0]                ring_out_addr,
  output logic [31:0]                ring_out_data,

  // channel registers
  input  logic [CHANNELS-1:0]        clock_on,
  output logic [CHANNELS-1:0]        reg_pending,
  output logic [CHANNELS-1:0]        reg_req,
  output logic                       reg_write,
  output logic [9:0]                 reg_addr,
  output logic [31:0]                reg_wdata,
  input  logic [CHANNELS-1:0]        reg_done,
  input  logic [CHANNELS-1:0]        reg_error,
  input  logic [CHANNELS-1:0][31:0]  reg_rdata,

  // frame buffer reads
  output logic                       fbuf_read_req,
  output logic [FBUF_ABITS-1:0]      fbuf_read_addr,
  input  logic                       fbuf_read_done,
  input  logic [31:0]                fbuf_read_data
);

  logic        request;
  logic        claim;
  logic        broadcast;
  logic        take;
  logic        busy;
  logic        issued;
  logic        answered;
  logic        pending_broadcast;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_data;
  logic        cdc_req;
  logic        cdc_idle;
  logic        cdc_done;
  logic        cdc_error;
  logic [31:0] cdc_rdata;

  logic        core_req;
  logic        core_write;
  logic [13:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;

  // packet decode
  assign request = ring_in_valid && !ring_in_kind[1];
  assign claim = request && ring_in_addr[15:13] == {1'b0, part_id} + 3'd1;
  assign broadcast = request && ring_in_addr[15:13] == NODE_BROADCAST && ring_in_kind == KIND_WRITE;
  assign take = claim || broadcast;

  assign cdc_req = busy && !issued && !answered && cdc_idle;

  // ring node
  // A broadcast leaves in the first empty slot after its writes, still a
  // write when every channel took it, else as an error response.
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

      if (take && busy) begin
        ring_out_valid <= 1'b1;
        ring_out_kind <= KIND_ERROR;
        ring_out_addr <= ring_in_addr;
        ring_out_data <= '0;
      end else if (take) begin
        busy <= 1'b1;
      end else if (ring_in_valid) begin
        ring_out_valid <= 1'b1;
        ring_out_kind <= ring_in_kind;
        ring_out_addr <= ring_in_addr;
        ring_out_data <= ring_in_data;
      end else if (answered) begin
        ring_out_valid <= 1'b1;
        ring_out_addr <= pending_addr;
        if (cdc_error) begin
          ring_out_kind <= KIND_ERROR;
          ring_out_data <= '0;
        end else if (pending_broadcast) begin
          ring_out_kind <= KIND_WRITE;
          ring_out_data <= pending_data;
        end else begin
          ring_out_kind <= KIND_RESP;
          ring_out_data <= pending_write ? '0 : cdc_rdata;
        end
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
  logic pending_clk;

  enc_clock_gate u_pending_gate (
    .clk(ring_clk),
    .enable(take && !busy),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_broadcast <= broadcast;
    pending_write <= ring_in_kind == KIND_WRITE;
    pending_addr <= ring_in_addr;
    pending_data <= ring_in_data;
  end

  enc_ring_cdc #(
    .ADDR_BITS(14),
    .COPY_RESPONSE(1'b0)
  ) u_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_req(cdc_req),
    .ring_write(pending_write),
    .ring_addr({pending_broadcast, pending_addr[12:0]}),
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

  // core side
  logic                 to_channels;
  logic                 space_valid;
  logic                 channel_valid;
  logic                 part_info;
  logic                 fbuf_space;
  logic [CHANNELS-1:0]  targets;
  logic [CHANNELS-1:0]  issued_channels;
  logic [CHANNELS-1:0]  reg_req_next;
  logic [CHANNELS-1:0]  remaining;

  assign reg_write = core_write;
  assign reg_addr = core_addr[9:0];
  assign reg_wdata = core_wdata;
  assign fbuf_read_addr = core_addr[FBUF_ABITS-1:0];

  // address decode, bit 13 marks a broadcast
  assign space_valid = core_addr[9:8] != 2'd3;
  assign channel_valid = {1'b0, core_addr[11:10]} < 3'(CHANNELS);
  assign to_channels = (core_addr[13] || !core_addr[12] && channel_valid) && space_valid;
  assign part_info = !core_addr[13] && core_addr[12:0] == 13'h1000 && !core_write;
  assign fbuf_space = !core_addr[13] && core_addr[12:9] == 4'b1001 && !core_write;

  always_comb begin
    targets = '0;
    if (core_addr[13]) begin
      targets = '1;
    end else begin
      targets[core_addr[10 +: CHAN_BITS]] = 1'b1;
    end
  end

  // The clock of a channel must be running a cycle before its request.
  assign reg_req_next = reg_pending & ~issued_channels & clock_on;
  assign remaining = reg_pending & ~reg_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_pending <= '0;
      issued_channels <= '0;
      reg_req <= '0;
      fbuf_read_req <= 1'b0;
      core_done <= 1'b0;
      core_error <= 1'b0;
    end else begin
      core_done <= 1'b0;
      reg_req <= reg_req_next;
      issued_channels <= issued_channels | reg_req_next;
      reg_pending <= remaining;

      if (core_req) begin
        core_error <= 1'b0;
        issued_channels <= '0;
        if (to_channels) begin
          reg_pending <= targets;
        end else if (part_info) begin
          core_done <= 1'b1;
        end else if (fbuf_space) begin
          fbuf_read_req <= 1'b1;
        end else begin
          core_done <= 1'b1;
          core_error <= 1'b1;
        end
      end

      // channel answers
      if ((reg_done & reg_error) != '0) begin
        core_error <= 1'b1;
      end
      if (reg_pending != '0 && remaining == '0) begin
        core_done <= 1'b1;
      end

      // frame buffer read
      if (fbuf_read_done) begin
        fbuf_read_req <= 1'b0;
        core_done <= 1'b1;
      end
    end
  end

  // The read data has no reset, so that it holds through a core reset while
  // the ring side may still take it. Its enables are low in reset.
  always_ff @(posedge clk) begin
    if (core_req) begin
      core_rdata <= part_info ? {24'd0, 4'(CHANNELS), 2'd0, part_id} : '0;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (reg_done[c]) begin
        core_rdata <= reg_rdata[c];
      end
    end
    if (fbuf_read_done) begin
      core_rdata <= fbuf_read_data;
    end
  end

endmodule
