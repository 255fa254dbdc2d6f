package enc_tb_pkg;

  // Sizing of release 2.0, stated here and not taken from the RTL package, so
  // that the width check of enc_tb catches a design built with another count.
  localparam int PARTS = 4;
  localparam int PART_CHANNELS = 4;
  localparam int CHANNELS = PARTS * PART_CHANNELS;
  localparam logic [15:0] ALL_MASK = 16'((1 << CHANNELS) - 1);

  // per-channel arrays of queues are sized to a power of two, because the
  // release of Verilator in use (5.046) loses entries of arrays of other sizes.
  localparam int SLOTS = 16;

  // ring packet kinds
  localparam logic [1:0] READ = 2'd0;
  localparam logic [1:0] WRITE = 2'd1;
  localparam logic [1:0] RESPONSE = 2'd2;
  localparam logic [1:0] ERROR = 2'd3;

  // top registers
  localparam logic [12:0] TOP_ID = 13'h000;
  localparam logic [12:0] TOP_SNAP_CTRL = 13'h001;
  localparam logic [12:0] TOP_SNAP_SEQ = 13'h002;
  localparam logic [12:0] TOP_SNAP_TS = 13'h003;
  localparam logic [12:0] TOP_IRQ_STATUS = 13'h004;
  localparam logic [12:0] TOP_IRQ_ENABLE = 13'h005;
  localparam logic [12:0] TOP_START_NOW = 13'h006;
  localparam logic [12:0] TOP_TRIG_TS = 13'h010;
  localparam logic [12:0] TOP_START_SEL = 13'h020;
  localparam logic [12:0] TOP_SNAP_POS = 13'h040;
  localparam logic [31:0] ID_VALUE = 32'h454E4301;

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
  localparam logic [7:0] REG_RX_LOW = 8'h0E;
  localparam logic [7:0] REG_RX_HIGH = 8'h0F;
  localparam logic [7:0] REG_CRC = 8'h10;
  localparam logic [7:0] REG_POS_LOW = 8'h11;
  localparam logic [7:0] REG_POS_HIGH = 8'h12;
  localparam logic [7:0] REG_TS = 8'h13;
  localparam logic [7:0] REG_SEQ = 8'h14;

  // STATUS bits
  localparam int ST_RUNNING = 0;
  localparam int ST_OVERFLOW = 1;
  localparam int ST_TRIG = 2;
  localparam int ST_OPEN = 3;
  localparam int ST_STOPPING = 4;
  localparam int ST_CRC_OK = 5;

  // LINECFG bits
  localparam logic [15:0] CFG_IDLE_HIGH = 16'h1;
  localparam logic [15:0] CFG_SEDGE = 16'h2;
  localparam logic [15:0] CFG_AUTO = 16'h4;

  localparam logic [15:0] RATE_16M = 16'h4189;

  // addresses
  function automatic logic [15:0] top_addr(input logic [12:0] offset);
    return {3'd0, offset};
  endfunction

  function automatic logic [2:0] node_of(input int channel);
    return 3'(channel / PART_CHANNELS + 1);
  endfunction

  function automatic logic [15:0] imem_addr(input int channel, input int word);
    return {node_of(channel), 1'b0, 2'(channel % PART_CHANNELS), 2'b00, 8'(word)};
  endfunction

  function automatic logic [15:0] reg_addr(input int channel, input logic [7:0] register);
    return {node_of(channel), 1'b0, 2'(channel % PART_CHANNELS), 2'b01, register};
  endfunction

  function automatic logic [15:0] match_addr(input int channel, input int entry);
    return {node_of(channel), 1'b0, 2'(channel % PART_CHANNELS), 2'b10, 4'd0, 4'(entry)};
  endfunction

  function automatic logic [15:0] part_info_addr(input int part);
    return {3'(part + 1), 13'h1000};
  endfunction

  function automatic logic [15:0] fbuf_addr(input int part, input int word);
    return {3'(part + 1), 4'b1001, 9'(word)};
  endfunction

  function automatic logic [15:0] broadcast_imem(input int word);
    return {3'd7, 3'd0, 2'b00, 8'(word)};
  endfunction

  function automatic logic [15:0] broadcast_reg(input logic [7:0] register);
    return {3'd7, 3'd0, 2'b01, register};
  endfunction

  function automatic logic [15:0] broadcast_match(input int entry);
    return {3'd7, 3'd0, 2'b10, 4'd0, 4'(entry)};
  endfunction

  // instruction fields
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

  localparam logic [3:0] FN_NOP = 4'd0;
  localparam logic [3:0] FN_STOP = 4'd1;
  localparam logic [3:0] FN_IRQ = 4'd2;
  localparam logic [3:0] FN_STAMP = 4'd3;
  localparam logic [3:0] FN_POS = 4'd4;
  localparam logic [3:0] FN_COMMIT = 4'd5;
  localparam logic [3:0] FN_CRCINIT = 4'd6;
  localparam logic [3:0] FN_CRCCHK = 4'd7;
  localparam logic [3:0] FN_RXCLR = 4'd8;

  localparam logic [2:0] EV_NOW = 3'd0;
  localparam logic [2:0] EV_TICK = 3'd1;
  localparam logic [2:0] EV_LAUNCH = 3'd2;
  localparam logic [2:0] EV_IDLE = 3'd3;
  localparam logic [2:0] EV_CHANGE = 3'd4;
  localparam logic [2:0] EV_TRIG = 3'd5;
  localparam logic [2:0] EV_TIMER = 3'd6;
  localparam logic [2:0] EV_TICK_TIMER = 3'd7;

  localparam logic [2:0] BR_NEVER = 3'd0;
  localparam logic [2:0] BR_ALWAYS = 3'd1;
  localparam logic [2:0] BR_ONE = 3'd2;
  localparam logic [2:0] BR_ZERO = 3'd3;
  localparam logic [2:0] BR_DISPATCH = 3'd4;
  localparam logic [2:0] BR_TIMER = 3'd5;

  localparam logic [3:0] C_ALWAYS = 4'd0;
  localparam logic [3:0] C_BIT = 4'd1;
  localparam logic [3:0] C_TICK = 4'd2;
  localparam logic [3:0] C_CRC_OK = 4'd3;
  localparam logic [3:0] C_MATCH = 4'd4;
  localparam logic [3:0] C_IDLE = 4'd5;
  localparam logic [3:0] C_TRIG = 4'd6;
  localparam logic [3:0] C_TIMER = 4'd7;
  localparam logic [3:0] C_R0_ZERO = 4'd8;
  localparam logic [3:0] C_OVERFLOW = 4'd12;
  localparam logic [3:0] C_OPEN = 4'd13;

  localparam logic [3:0] D_TIMER = 4'd4;
  localparam logic [3:0] D_TX_HIGH = 4'd5;
  localparam logic [3:0] D_TX_LOW = 4'd6;

  localparam logic [3:0] CF_RATE = 4'd0;
  localparam logic [3:0] CF_DELAY = 4'd1;
  localparam logic [3:0] CF_LINECFG = 4'd2;
  localparam logic [3:0] CF_MATCH_MASK = 4'd10;

  localparam logic [3:0] S_RX_LOW = 4'd0;
  localparam logic [3:0] S_RX_HIGH = 4'd1;
  localparam logic [3:0] S_TS = 4'd2;
  localparam logic [3:0] S_POS_LOW = 4'd3;
  localparam logic [3:0] S_POS_HIGH = 4'd4;
  localparam logic [3:0] S_CRC = 4'd5;
  localparam logic [3:0] S_R10 = 4'd6;
  localparam logic [3:0] S_R32 = 4'd7;
  localparam logic [3:0] S_IMM = 4'd8;

  localparam logic [1:0] G_LEAVE = 2'd0;
  localparam logic [1:0] G_STOP = 2'd1;
  localparam logic [1:0] G_START = 2'd2;
  localparam logic [1:0] G_ON_FALL = 2'd3;

  // instruction builders
  function automatic logic [31:0] ctl(input logic [3:0] func, input logic [15:0] imm = 16'd0);
    return {OP_CTL, func, 8'd0, imm};
  endfunction

  function automatic logic [31:0] nop();
    return ctl(FN_NOP);
  endfunction

  function automatic logic [31:0] stop();
    return ctl(FN_STOP);
  endfunction

  function automatic logic [31:0] commit(input logic [7:0] status, input bit send_pos = 1'b0);
    return ctl(FN_COMMIT, {7'd0, send_pos, status});
  endfunction

  // set_en and set_do select which outputs change
  function automatic logic [31:0] line(input bit set_en, input bit en, input bit set_do, input bit data_out,
                                       input logic [1:0] gen = G_LEAVE, input int periods = 0,
                                       input bit virtual_clock = 1'b0);
    return {OP_LINE, set_en, en, set_do, data_out, gen, virtual_clock, 5'd0, 8'(periods), 8'd0};
  endfunction

  function automatic logic [31:0] data_out(input bit value);
    return line(1'b0, 1'b0, 1'b1, value);
  endfunction

  function automatic logic [31:0] wait_for(input logic [2:0] event_kind, input logic [2:0] branch = BR_NEVER,
                                           input int target = 0, input bit rx = 1'b0, input bit crc = 1'b0,
                                           input bit tx = 1'b0);
    return {OP_WAIT, event_kind, rx, crc, tx, branch, 11'd0, 8'(target)};
  endfunction

  function automatic logic [31:0] branch(input logic [3:0] cond, input int target, input bit negate = 1'b0,
                                         input bit skip = 1'b0);
    return {OP_BR, cond, negate, skip, 14'd0, 8'(target)};
  endfunction

  function automatic logic [31:0] jump(input int target);
    return branch(C_ALWAYS, target);
  endfunction

  function automatic logic [31:0] djnz(input int register, input int target);
    return {OP_DJNZ, 2'd0, 2'(register), 16'd0, 8'(target)};
  endfunction

  function automatic logic [31:0] dispatch(input int target = 0, input bit miss_jump = 1'b0);
    return {OP_DISP, 4'd0, miss_jump, 15'd0, 8'(target)};
  endfunction

  function automatic logic [31:0] ldi(input logic [3:0] dest, input logic [15:0] imm);
    return {OP_LDI, dest, 8'd0, imm};
  endfunction

  function automatic logic [31:0] addi(input int register, input logic [15:0] imm);
    return {OP_ADDI, 2'd0, 2'(register), 8'd0, imm};
  endfunction

  function automatic logic [31:0] set(input logic [3:0] cfg, input logic [15:0] imm);
    return {OP_SET, cfg, 8'd0, imm};
  endfunction

  function automatic logic [31:0] store(input logic [3:0] source, input logic [15:0] imm = 16'd0);
    return {OP_STORE, source, 8'd0, imm};
  endfunction

  // one bit into a CRC of width bits, MSB first
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic data, input int width,
                                           input logic [31:0] poly);
    logic [31:0] mask;
    logic feedback;
    mask = width == 32 ? 32'hffffffff : (32'd1 << width) - 32'd1;
    feedback = crc[width - 1] ^ data;
    crc = (crc << 1) & mask;
    if (feedback)
      crc = crc ^ (poly & mask);
    return crc;
  endfunction

  // a match entry as the ring sees it
  function automatic logic [31:0] match_entry(input bit enable, input int target, input logic [15:0] value);
    return {7'd0, enable, 8'(target), value};
  endfunction

  // a frame as it left the result port
  class frame_t;
    int channel;
    int seq;
    int status;
    int length;
    logic [31:0] words[$];
    time done_at;
    longint done_cycle;
  endclass

endpackage
