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

  // falling clk edges so far, which at a rising edge is the number of that edge
  longint clock_edges = 0;

  // errors of the checkers inside the design
  int    checker_errors = 0;
  string checker_first_error = "";
  time   checker_first_time = 0;

  function automatic void checker_fail(input string text);
    checker_errors++;
    if (checker_first_error == "") begin
      checker_first_error = text;
      checker_first_time = $time;
    end
    $display("%0t ERROR check: %s", $time, text);
  endfunction

  // commits with IMM[8] = 1 by global channel, from the sequencer watchers
  typedef struct {
    longint      edge_number;
    longint      frame_from;
    logic [47:0] position;
    bit          maybe_sent;
  } position_commit_t;

  position_commit_t position_commits[16][$];
  int     sequencers_watched = 0;
  int     positions_matched[16];
  longint overflow_edge[16] = '{default: -1};
  int     overflow_cycles[16];

  // frames at each partition's result port
  typedef struct {
    int     channel;
    int     length;
    longint last_edge;
    bit     ready_held;
  } part_frame_t;

  part_frame_t part_frames[4][$];
  int          part_watchers = 0;

endpackage
