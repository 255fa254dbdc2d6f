module enc_part
  import enc_pkg::*;
(
  // north: clocks, resets, test
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [1:0]            part_id,

  // north: from the top
  input  logic [CHANNELS-1:0]   start_i,
  input  logic [31:0]           tbase_i,

  // north: result stream
  output logic [63:0]           res_data_o,
  output logic                  res_valid_o,
  output logic                  res_last_o,
  input  logic                  res_ready_i,

  // north: positions and interrupts
  output logic                  pos_valid_o,
  output logic [CHAN_BITS-1:0]  pos_chan_o,
  output logic [47:0]           pos_data_o,
  output logic [CHANNELS-1:0]   irq_o,

  // west: ring in, scan in
  input  logic                  ring_in_valid,
  input  logic [1:0]            ring_in_kind,
  input  logic [15:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  input  logic [SCAN_CHAINS-1:0] scan_in,

  // east: ring out, scan out
  output logic                  ring_out_valid,
  output logic [1:0]            ring_out_kind,
  output logic [15:0]           ring_out_addr,
  output logic [31:0]           ring_out_data,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // south: encoders
  output logic [CHANNELS-1:0]   enc_clk_o,
  output logic [CHANNELS-1:0]   enc_en_o,
  output logic [CHANNELS-1:0]   enc_data_o,
  input  logic [CHANNELS-1:0]   enc_data_i
);

  logic                        clk_rst_n;
  logic                        ring_sync_rst_n;

  logic [CHANNELS-1:0]         start;
  logic [31:0]                 tbase;

  logic [CHANNELS-1:0]         clock_on;
  logic [CHANNELS-1:0][1:0]    clock_tail;
  logic [CHANNELS-1:0]         clock_need;
  logic [CHANNELS-1:0]         channel_clk;

  logic [CHANNELS-1:0]         running;
  logic [CHANNELS-1:0]         reg_pending;
  logic [CHANNELS-1:0]         reg_req;
  logic                        reg_write;
  logic [9:0]                  reg_addr;
  logic [31:0]                 reg_wdata;
  logic [CHANNELS-1:0]         reg_done;
  logic [CHANNELS-1:0]         reg_error;
  logic [CHANNELS-1:0][31:0]   reg_rdata;

  logic [CHANNELS-1:0]         push_valid;
  logic [CHANNELS-1:0][1:0]    push_kind;
  logic [CHANNELS-1:0][31:0]   push_data;
  logic [CHANNELS-1:0][47:0]   push_pos;
  logic [CHANNELS-1:0]         overflow;
  logic [CHANNELS-1:0]         frame_open;
  logic [CHANNELS-1:0]         stopping;
  logic [CHANNELS-1:0][15:0]   seq;
  logic [CHANNELS-1:0]         overflow_clear;

  logic                        a_write;
  logic [FBUF_ABITS-1:0]       a_addr;
  logic [31:0]                 a_wdata;
  logic                        probe_hit;
  logic                        b_read;
  logic [FBUF_ABITS-1:0]       b_addr;
  logic [31:0]                 b_rdata;

  logic [CHANNELS-1:0]         frame_ready;
  logic                        release_valid;
  logic [CHAN_BITS-1:0]        release_chan;
  logic [7:0]                  release_words;
  logic                        fbuf_read_req;
  logic [FBUF_ABITS-1:0]       fbuf_read_addr;
  logic                        fbuf_read_done;
  logic [31:0]                 fbuf_read_data;
  logic                        ring_node_valid;
  logic                        packer_valid;

  // resets
  enc_reset_sync u_clk_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(clk_rst_n)
  );

  enc_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(ring_sync_rst_n)
  );

  // Chains are stitched in the layout, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-1:0] scan_unused;
  assign scan_unused = scan_in;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_out = '0;

  // inputs from the top
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      start <= '0;
      tbase <= '0;
    end else begin
      start <= start_i;
      tbase <= tbase_i;
    end
  end

  // channel clock enables
  // start_i itself opens the gate, so that the edge after the registered
  // start reaches the channel.
  assign clock_need = running | stopping | start | reg_pending;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      clock_on <= '0;
      clock_tail <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        clock_on[c] <= clock_need[c] || start_i[c] || clock_tail[c] != 2'd0;
        if (clock_need[c]) begin
          clock_tail[c] <= 2'd2;
        end else if (clock_tail[c] != 2'd0) begin
          clock_tail[c] <= clock_tail[c] - 2'd1;
        end
      end
    end
  end

  // channels
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    enc_clock_gate u_clock_gate (
      .clk(clk),
      .enable(clock_on[c]),
      .scan_en(scan_en),
      .gated_clk(channel_clk[c])
    );

    enc_channel u_channel (
      .clk(channel_clk[c]),
      .rst_n(clk_rst_n),
      .scan_en(scan_en),
      .start(start[c]),
      .tbase(tbase),
      .enc_data_i(enc_data_i[c]),
      .enc_clk_o(enc_clk_o[c]),
      .enc_en_o(enc_en_o[c]),
      .enc_data_o(enc_data_o[c]),
      .irq(irq_o[c]),
      .reg_req(reg_req[c]),
      .reg_write(reg_write),
      .reg_addr(reg_addr),
      .reg_wdata(reg_wdata),
      .reg_done(reg_done[c]),
      .reg_error(reg_error[c]),
      .reg_rdata(reg_rdata[c]),
      .push_valid(push_valid[c]),
      .push_kind(push_kind[c]),
      .push_data(push_data[c]),
      .push_pos(push_pos[c]),
      .overflow(overflow[c]),
      .frame_open(frame_open[c]),
      .stopping(stopping[c]),
      .seq(seq[c]),
      .overflow_clear(overflow_clear[c]),
      .running(running[c])
    );
  end

  // frame buffer
  enc_fbuf u_fbuf (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .push_valid(push_valid),
    .push_kind(push_kind),
    .push_data(push_data),
    .push_pos(push_pos),
    .overflow(overflow),
    .frame_open(frame_open),
    .stopping(stopping),
    .seq(seq),
    .overflow_clear(overflow_clear),
    .a_write(a_write),
    .a_addr(a_addr),
    .a_wdata(a_wdata),
    .probe_addr(fbuf_read_addr),
    .probe_hit(probe_hit),
    .frame_ready(frame_ready),
    .release_valid(release_valid),
    .release_chan(release_chan),
    .release_words(release_words),
    .pos_valid_o(pos_valid_o),
    .pos_chan_o(pos_chan_o),
    .pos_data_o(pos_data_o)
  );

  enc_sram_tp512x32 u_frame_sram (
    .clk(clk),
    .write(a_write),
    .write_addr(a_addr),
    .wdata(a_wdata),
    .read(b_read),
    .read_addr(b_addr),
    .rdata(b_rdata)
  );

  enc_packer u_packer (
    .clk(clk),
    .rst_n(clk_rst_n),
    .scan_en(scan_en),
    .part_id(part_id),
    .frame_ready(frame_ready),
    .release_valid(release_valid),
    .release_chan(release_chan),
    .release_words(release_words),
    .probe_hit(probe_hit),
    .b_read(b_read),
    .b_addr(b_addr),
    .b_rdata(b_rdata),
    .ring_read_req(fbuf_read_req),
    .ring_read_addr(fbuf_read_addr),
    .ring_read_done(fbuf_read_done),
    .ring_read_data(fbuf_read_data),
    .res_data_o(res_data_o),
    .res_valid_o(packer_valid),
    .res_last_o(res_last_o),
    .res_ready_i(res_ready_i)
  );

  // In scan mode the chains run through the output registers, so the ring's
  // valid and the result stream's valid leave the partition held at 0, and the
  // next node and the result merge see no packet or beat.
  assign ring_out_valid = ring_node_valid & ~scan_mode;
  assign res_valid_o = packer_valid & ~scan_mode;

  // ring node
  enc_part_ring u_ring (
    .scan_en(scan_en),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_sync_rst_n),
    .clk(clk),
    .rst_n(clk_rst_n),
    .part_id(part_id),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_node_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .clock_on(clock_on),
    .reg_pending(reg_pending),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_done(reg_done),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata),
    .fbuf_read_req(fbuf_read_req),
    .fbuf_read_addr(fbuf_read_addr),
    .fbuf_read_done(fbuf_read_done),
    .fbuf_read_data(fbuf_read_data)
  );

endmodule
