package enc_tb_config;

  // encoder protocols
  localparam int MODE_QUIET = 0;
  localparam int MODE_BISS = 1;
  localparam int MODE_ENDAT = 2;
  localparam int MODE_SSI = 3;
  localparam int MODE_ASYNC = 4;
  localparam int MODE_PATTERN = 5;
  localparam int MODE_TOGGLE = 6;
  localparam int MODE_LOOPBACK = 7;

  // set by the bench, read by each channel's encoder model
  int  mode[16];
  int  cable_cycles[16];
  real phase_ns[16];

  // pattern mode: a synchronous frame of pattern_bits bits, bit 0 at rising edge 0
  logic [63:0] pattern[16];
  int          pattern_bits[16];

  // counted by the models
  int          generation[16];
  int          frames_started[16];
  int          requests_refused[16];

  // binary position of each frame a protocol model started, in order
  logic [47:0] positions_sent[16][$];

endpackage
