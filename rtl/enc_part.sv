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

endmodule
