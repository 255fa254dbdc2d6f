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

endmodule
