package enc_pkg;

  // sizing
  localparam int CHANNELS = 4;
  localparam int PARTS = 4;
  localparam int CHAN_BITS = $clog2(CHANNELS);
  localparam int ALL_CHANNELS = CHANNELS * PARTS;

  // instruction and frame memories
  localparam int IMEM_WORDS = 256;
  localparam int IMEM_ABITS = 8;
  localparam int FBUF_WORDS = 512;
  localparam int FBUF_ABITS = 9;
  localparam int REGION_WORDS = FBUF_WORDS / CHANNELS;

  // scan
  localparam int SCAN_CHAINS = 8;

  // ring packet kinds
  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_RESP = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // ring nodes
  localparam logic [2:0] NODE_TOP = 3'd0;
  localparam logic [2:0] NODE_BROADCAST = 3'd7;

endpackage
