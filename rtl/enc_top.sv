module enc_top
  import enc_pkg::*;
(
  // north: clocks, resets, test
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out,

  // north: result stream and interrupts
  output logic [63:0]               res_data_o,
  output logic                      res_valid_o,
  output logic                      res_last_o,
  input  logic                      res_ready_i,
  output logic [ALL_CHANNELS-1:0]   irq_o,

  // north: register ring
  input  logic                      ring_in_valid,
  input  logic [1:0]                ring_in_kind,
  input  logic [15:0]               ring_in_addr,
  input  logic [31:0]               ring_in_data,
  output logic                      ring_out_valid,
  output logic [1:0]                ring_out_kind,
  output logic [15:0]               ring_out_addr,
  output logic [31:0]               ring_out_data,

  // south: triggers and time base
  input  logic [7:0]                trig_i,
  input  logic [31:0]               tbase_i,

  // south: encoders
  output logic [ALL_CHANNELS-1:0]   enc_clk_o,
  output logic [ALL_CHANNELS-1:0]   enc_en_o,
  output logic [ALL_CHANNELS-1:0]   enc_data_o,
  input  logic [ALL_CHANNELS-1:0]   enc_data_i
);

  logic core_rst_n;
  logic ring_core_rst_n;

  // ring between nodes, index p is the input of u_part<p>
  logic [PARTS:0] ring_valid;
  logic [PARTS:0][1:0] ring_kind;
  logic [PARTS:0][15:0] ring_addr;
  logic [PARTS:0][31:0] ring_data;
  logic [PARTS:0][SCAN_CHAINS-1:0] scan_chain;

  // partition outputs
  logic [PARTS-1:0][63:0] part_res_data;
  logic [PARTS-1:0] part_res_valid;
  logic [PARTS-1:0] part_res_last;
  logic [PARTS-1:0] part_res_ready;
  logic [PARTS-1:0] part_pos_valid;
  logic [PARTS-1:0][CHAN_BITS-1:0] part_pos_chan;
  logic [PARTS-1:0][47:0] part_pos_data;
  logic [ALL_CHANNELS-1:0] part_irq;

  // top units
  logic [7:0] trig_rising;
  logic [31:0] tbase;
  logic [7:0][31:0] trig_ts;
  logic [ALL_CHANNELS-1:0] start;
  logic [ALL_CHANNELS-1:0][47:0] snap_pos;
  logic [31:0] snap_ts;
  logic [15:0] snap_seq;
  logic [3:0] res_chan;
  logic [ALL_CHANNELS-1:0] irq_status;

  // node 0 registers
  logic [3:0] snap_ctrl;
  logic [ALL_CHANNELS-1:0] irq_enable;
  logic [ALL_CHANNELS-1:0][3:0] start_sel;
  logic snap_now;
  logic [ALL_CHANNELS-1:0] start_now;
  logic [ALL_CHANNELS-1:0] irq_clear;

  // ring node core side
  logic core_req;
  logic core_write;
  logic [12:0] core_addr;
  logic [31:0] core_wdata;
  logic core_done;
  logic core_error;
  logic [31:0] core_rdata;
  logic ring_node_valid;
  logic merge_valid;

  // resets
  enc_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (core_rst_n)
  );

  enc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .sync_rst_n (ring_core_rst_n)
  );

  // partitions, chained west to east on the ring and the scan chains
  assign ring_valid[0] = ring_in_valid;
  assign ring_kind[0] = ring_in_kind;
  assign ring_addr[0] = ring_in_addr;
  assign ring_data[0] = ring_in_data;
  assign scan_chain[0] = scan_in;

  enc_part u_part0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .part_id        (2'd0),
    .start_i        (start[0 * CHANNELS +: CHANNELS]),
    .tbase_i        (tbase),
    .res_data_o     (part_res_data[0]),
    .res_valid_o    (part_res_valid[0]),
    .res_last_o     (part_res_last[0]),
    .res_ready_i    (part_res_ready[0]),
    .pos_valid_o    (part_pos_valid[0]),
    .pos_chan_o     (part_pos_chan[0]),
    .pos_data_o     (part_pos_data[0]),
    .irq_o          (part_irq[0 * CHANNELS +: CHANNELS]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_kind   (ring_kind[0]),
    .ring_in_addr   (ring_addr[0]),
    .ring_in_data   (ring_data[0]),
    .scan_in        (scan_chain[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_kind  (ring_kind[1]),
    .ring_out_addr  (ring_addr[1]),
    .ring_out_data  (ring_data[1]),
    .scan_out       (scan_chain[1]),
    .enc_clk_o      (enc_clk_o[0 * CHANNELS +: CHANNELS]),
    .enc_en_o       (enc_en_o[0 * CHANNELS +: CHANNELS]),
    .enc_data_o     (enc_data_o[0 * CHANNELS +: CHANNELS]),
    .enc_data_i     (enc_data_i[0 * CHANNELS +: CHANNELS])
  );

  enc_part u_part1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .part_id        (2'd1),
    .start_i        (start[1 * CHANNELS +: CHANNELS]),
    .tbase_i        (tbase),
    .res_data_o     (part_res_data[1]),
    .res_valid_o    (part_res_valid[1]),
    .res_last_o     (part_res_last[1]),
    .res_ready_i    (part_res_ready[1]),
    .pos_valid_o    (part_pos_valid[1]),
    .pos_chan_o     (part_pos_chan[1]),
    .pos_data_o     (part_pos_data[1]),
    .irq_o          (part_irq[1 * CHANNELS +: CHANNELS]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_kind   (ring_kind[1]),
    .ring_in_addr   (ring_addr[1]),
    .ring_in_data   (ring_data[1]),
    .scan_in        (scan_chain[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_kind  (ring_kind[2]),
    .ring_out_addr  (ring_addr[2]),
    .ring_out_data  (ring_data[2]),
    .scan_out       (scan_chain[2]),
    .enc_clk_o      (enc_clk_o[1 * CHANNELS +: CHANNELS]),
    .enc_en_o       (enc_en_o[1 * CHANNELS +: CHANNELS]),
    .enc_data_o     (enc_data_o[1 * CHANNELS +: CHANNELS]),
    .enc_data_i     (enc_data_i[1 * CHANNELS +: CHANNELS])
  );

  enc_part u_part2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .part_id        (2'd2),
    .start_i        (start[2 * CHANNELS +: CHANNELS]),
    .tbase_i        (tbase),
    .res_data_o     (part_res_data[2]),
    .res_valid_o    (part_res_valid[2]),
    .res_last_o     (part_res_last[2]),
    .res_ready_i    (part_res_ready[2]),
    .pos_valid_o    (part_pos_valid[2]),
    .pos_chan_o     (part_pos_chan[2]),
    .pos_data_o     (part_pos_data[2]),
    .irq_o          (part_irq[2 * CHANNELS +: CHANNELS]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_kind   (ring_kind[2]),
    .ring_in_addr   (ring_addr[2]),
    .ring_in_data   (ring_data[2]),
    .scan_in        (scan_chain[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_kind  (ring_kind[3]),
    .ring_out_addr  (ring_addr[3]),
    .ring_out_data  (ring_data[3]),
    .scan_out       (scan_chain[3]),
    .enc_clk_o      (enc_clk_o[2 * CHANNELS +: CHANNELS]),
    .enc_en_o       (enc_en_o[2 * CHANNELS +: CHANNELS]),
    .enc_data_o     (enc_data_o[2 * CHANNELS +: CHANNELS]),
    .enc_data_i     (enc_data_i[2 * CHANNELS +: CHANNELS])
  );

  enc_part u_part3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .part_id        (2'd3),
    .start_i        (start[3 * CHANNELS +: CHANNELS]),
    .tbase_i        (tbase),
    .res_data_o     (part_res_data[3]),
    .res_valid_o    (part_res_valid[3]),
    .res_last_o     (part_res_last[3]),
    .res_ready_i    (part_res_ready[3]),
    .pos_valid_o    (part_pos_valid[3]),
    .pos_chan_o     (part_pos_chan[3]),
    .pos_data_o     (part_pos_data[3]),
    .irq_o          (part_irq[3 * CHANNELS +: CHANNELS]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_kind   (ring_kind[3]),
    .ring_in_addr   (ring_addr[3]),
    .ring_in_data   (ring_data[3]),
    .scan_in        (scan_chain[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_kind  (ring_kind[4]),
    .ring_out_addr  (ring_addr[4]),
    .ring_out_data  (ring_data[4]),
    .scan_out       (scan_chain[4]),
    .enc_clk_o      (enc_clk_o[3 * CHANNELS +: CHANNELS]),
    .enc_en_o       (enc_en_o[3 * CHANNELS +: CHANNELS]),
    .enc_data_o     (enc_data_o[3 * CHANNELS +: CHANNELS]),
    .enc_data_i     (enc_data_i[3 * CHANNELS +: CHANNELS])
  );

  // the top's own scan chains are inserted ahead of u_part0 in the layout
  assign scan_out = scan_chain[PARTS];

  // In scan mode the chains run through the output registers, so the ring's
  // valid and the result stream's valid leave the top held at 0, and the ring
  // master and the DMA see no packet or beat.
  assign ring_out_valid = ring_node_valid & ~scan_mode;
  assign res_valid_o = merge_valid & ~scan_mode;

  // top ring node
  enc_top_ring u_ring (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_valid[PARTS]),
    .ring_in_kind   (ring_kind[PARTS]),
    .ring_in_addr   (ring_addr[PARTS]),
    .ring_in_data   (ring_data[PARTS]),
    .ring_out_valid (ring_node_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_done      (core_done),
    .core_error     (core_error),
    .core_rdata     (core_rdata)
  );

  enc_top_regs u_regs (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_done  (core_done),
    .core_error (core_error),
    .core_rdata (core_rdata),
    .snap_ctrl  (snap_ctrl),
    .irq_enable (irq_enable),
    .start_sel  (start_sel),
    .snap_now   (snap_now),
    .start_now  (start_now),
    .irq_clear  (irq_clear),
    .snap_seq   (snap_seq),
    .snap_ts    (snap_ts),
    .snap_pos   (snap_pos),
    .trig_ts    (trig_ts),
    .irq_status (irq_status)
  );

  // top units
  enc_trigger u_trigger (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .trig_i      (trig_i),
    .tbase_i     (tbase_i),
    .start_sel   (start_sel),
    .start_now   (start_now),
    .trig_rising (trig_rising),
    .tbase_o     (tbase),
    .trig_ts     (trig_ts),
    .start_o     (start)
  );

  enc_snapshot u_snapshot (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .trig_rising (trig_rising),
    .tbase       (tbase),
    .snap_ctrl   (snap_ctrl),
    .snap_now    (snap_now),
    .pos_valid   (part_pos_valid),
    .pos_chan    (part_pos_chan),
    .pos_data    (part_pos_data),
    .snap_pos    (snap_pos),
    .snap_ts     (snap_ts),
    .snap_seq    (snap_seq)
  );

  enc_merge u_merge (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (part_res_valid),
    .in_last   (part_res_last),
    .in_data   (part_res_data),
    .in_ready  (part_res_ready),
    .res_valid (merge_valid),
    .res_last  (res_last_o),
    .res_data  (res_data_o),
    .res_chan  (res_chan),
    .res_ready (res_ready_i)
  );

  enc_irq u_irq (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .res_valid  (merge_valid),
    .res_last   (res_last_o),
    .res_chan   (res_chan),
    .res_ready  (res_ready_i),
    .irq_pulse  (part_irq),
    .irq_clear  (irq_clear),
    .irq_enable (irq_enable),
    .irq_status (irq_status),
    .irq_o      (irq_o)
  );

endmodule
