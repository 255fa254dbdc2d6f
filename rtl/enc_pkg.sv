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
  localparam int REGION_WORDS = 128;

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

  // channel sizes
  localparam int MATCH_ENTRIES = 16;
  localparam int DELAY_STAGES = 128;

  // opcodes, instruction bits 31 to 28
  localparam logic [3:0] OP_CTL = 4'd0;
  localparam logic [3:0] OP_LINE = 4'd1;
  localparam logic [3:0] OP_WAIT = 4'd2;
  localparam logic [3:0] OP_BR = 4'd3;
  localparam logic [3:0] OP_DJNZ = 4'd4;
  localparam logic [3:0] OP_DISP = 4'd5;
  localparam logic [3:0] OP_LDI = 4'd6;
  localparam logic [3:0] OP_ADDI = 4'd7;
  localparam logic [3:0] OP_SET = 4'd8;
  localparam logic [3:0] OP_STORE = 4'd9;

  // control functions, bits 27 to 24 of CTL
  localparam logic [3:0] FN_NOP = 4'd0;
  localparam logic [3:0] FN_STOP = 4'd1;
  localparam logic [3:0] FN_IRQ = 4'd2;
  localparam logic [3:0] FN_STAMP = 4'd3;
  localparam logic [3:0] FN_POS = 4'd4;
  localparam logic [3:0] FN_COMMIT = 4'd5;
  localparam logic [3:0] FN_CRCINIT = 4'd6;
  localparam logic [3:0] FN_CRCCHK = 4'd7;
  localparam logic [3:0] FN_RXCLR = 4'd8;

  // clock generator commands, bits 23 to 22 of LINE
  localparam logic [1:0] CMD_KEEP = 2'd0;
  localparam logic [1:0] CMD_STOP = 2'd1;
  localparam logic [1:0] CMD_START = 2'd2;
  localparam logic [1:0] CMD_ARM = 2'd3;

  // wait events, bits 27 to 25 of WAIT
  localparam logic [2:0] EVT_NONE = 3'd0;
  localparam logic [2:0] EVT_TICK = 3'd1;
  localparam logic [2:0] EVT_LAUNCH = 3'd2;
  localparam logic [2:0] EVT_IDLE = 3'd3;
  localparam logic [2:0] EVT_CHANGE = 3'd4;
  localparam logic [2:0] EVT_TRIG = 3'd5;
  localparam logic [2:0] EVT_TIMER = 3'd6;
  localparam logic [2:0] EVT_TICK_TIMER = 3'd7;

  // branch after a wait, bits 21 to 19 of WAIT
  localparam logic [2:0] WBR_NEVER = 3'd0;
  localparam logic [2:0] WBR_ALWAYS = 3'd1;
  localparam logic [2:0] WBR_ONE = 3'd2;
  localparam logic [2:0] WBR_ZERO = 3'd3;
  localparam logic [2:0] WBR_DISPATCH = 3'd4;
  localparam logic [2:0] WBR_TIMER = 3'd5;

  // branch conditions, bits 27 to 24 of BR
  localparam logic [3:0] COND_ALWAYS = 4'd0;
  localparam logic [3:0] COND_RX = 4'd1;
  localparam logic [3:0] COND_TICK = 4'd2;
  localparam logic [3:0] COND_CRC_OK = 4'd3;
  localparam logic [3:0] COND_HIT = 4'd4;
  localparam logic [3:0] COND_IDLE = 4'd5;
  localparam logic [3:0] COND_TRIG = 4'd6;
  localparam logic [3:0] COND_TIMER = 4'd7;
  localparam logic [3:0] COND_R0 = 4'd8;
  localparam logic [3:0] COND_R1 = 4'd9;
  localparam logic [3:0] COND_R2 = 4'd10;
  localparam logic [3:0] COND_R3 = 4'd11;
  localparam logic [3:0] COND_OVERFLOW = 4'd12;
  localparam logic [3:0] COND_OPEN = 4'd13;

  // load destinations, bits 27 to 24 of LDI
  localparam logic [3:0] DEST_R0 = 4'd0;
  localparam logic [3:0] DEST_R1 = 4'd1;
  localparam logic [3:0] DEST_R2 = 4'd2;
  localparam logic [3:0] DEST_R3 = 4'd3;
  localparam logic [3:0] DEST_TIMER = 4'd4;
  localparam logic [3:0] DEST_TX_HIGH = 4'd5;
  localparam logic [3:0] DEST_TX_LOW = 4'd6;

  // settings, bits 27 to 24 of SET
  localparam logic [3:0] CFG_RATE = 4'd0;
  localparam logic [3:0] CFG_DELAY = 4'd1;
  localparam logic [3:0] CFG_LINECFG = 4'd2;
  localparam logic [3:0] CFG_POLY_LOW = 4'd3;
  localparam logic [3:0] CFG_POLY_HIGH = 4'd4;
  localparam logic [3:0] CFG_INIT_LOW = 4'd5;
  localparam logic [3:0] CFG_INIT_HIGH = 4'd6;
  localparam logic [3:0] CFG_XOR_LOW = 4'd7;
  localparam logic [3:0] CFG_XOR_HIGH = 4'd8;
  localparam logic [3:0] CFG_WIDTH = 4'd9;
  localparam logic [3:0] CFG_MASK = 4'd10;

  // store sources, bits 27 to 24 of STORE
  localparam logic [3:0] SRC_RX_LOW = 4'd0;
  localparam logic [3:0] SRC_RX_HIGH = 4'd1;
  localparam logic [3:0] SRC_TS = 4'd2;
  localparam logic [3:0] SRC_POS_LOW = 4'd3;
  localparam logic [3:0] SRC_POS_HIGH = 4'd4;
  localparam logic [3:0] SRC_CHECK = 4'd5;
  localparam logic [3:0] SRC_R1_R0 = 4'd6;
  localparam logic [3:0] SRC_R3_R2 = 4'd7;
  localparam logic [3:0] SRC_IMM = 4'd8;

  // store queue entry kinds
  localparam logic [1:0] PUSH_STORE = 2'd0;
  localparam logic [1:0] PUSH_COMMIT = 2'd1;
  localparam logic [1:0] PUSH_STOP = 2'd2;

  // address spaces of a channel, partition address bits 9 to 8
  localparam logic [1:0] SPACE_PROGRAM = 2'd0;
  localparam logic [1:0] SPACE_REGS = 2'd1;
  localparam logic [1:0] SPACE_MATCH = 2'd2;

  // channel registers
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h01;
  localparam logic [7:0] REG_RATE = 8'h02;
  localparam logic [7:0] REG_DELAY = 8'h03;
  localparam logic [7:0] REG_LINECFG = 8'h04;
  localparam logic [7:0] REG_CRC_POLY = 8'h05;
  localparam logic [7:0] REG_CRC_INIT = 8'h06;
  localparam logic [7:0] REG_CRC_XOR = 8'h07;
  localparam logic [7:0] REG_CRC_WIDTH = 8'h08;
  localparam logic [7:0] REG_MATCH_MASK = 8'h09;
  localparam logic [7:0] REG_R0 = 8'h0A;
  localparam logic [7:0] REG_R1 = 8'h0B;
  localparam logic [7:0] REG_R2 = 8'h0C;
  localparam logic [7:0] REG_R3 = 8'h0D;
  localparam logic [7:0] REG_RX_LOW = 8'h0E;
  localparam logic [7:0] REG_RX_HIGH = 8'h0F;
  localparam logic [7:0] REG_CRC = 8'h10;
  localparam logic [7:0] REG_POS_LOW = 8'h11;
  localparam logic [7:0] REG_POS_HIGH = 8'h12;
  localparam logic [7:0] REG_TS = 8'h13;
  localparam logic [7:0] REG_SEQ = 8'h14;

  // register bits
  localparam int CTRL_RUN = 0;
  localparam int CTRL_STOP = 1;
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_OVERFLOW = 1;
  localparam int STATUS_TRIG = 2;
  localparam int STATUS_OPEN = 3;
  localparam int STATUS_STOPPING = 4;
  localparam int STATUS_CRC_OK = 5;
  localparam int LINECFG_IDLE = 0;
  localparam int LINECFG_SEDGE = 1;
  localparam int LINECFG_AUTO = 2;

endpackage
