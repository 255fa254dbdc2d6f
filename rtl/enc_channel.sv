module enc_channel
  import enc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // starts and time base
  input  logic        start,
  input  logic [31:0] tbase,

  // encoder pins
  input  logic        enc_data_i,
  output logic        enc_clk_o,
  output logic        enc_en_o,
  output logic        enc_data_o,
  output logic        irq,

  // ring access
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_done,
  output logic        reg_error,
  output logic [31:0] reg_rdata,

  // store queue
  output logic        push_valid,
  output logic [1:0]  push_kind,
  output logic [31:0] push_data,
  output logic [47:0] push_pos,

  // frame buffer state
  input  logic        overflow,
  input  logic        frame_open,
  input  logic        stopping,
  input  logic [15:0] seq,
  output logic        overflow_clear,

  output logic        running
);

  // settings
  logic [15:0]      rate;
  logic [7:0]       delay;
  logic [2:0]       line_config;
  logic [31:0]      crc_poly;
  logic [31:0]      crc_init_value;
  logic [31:0]      crc_xor;
  logic [5:0]       crc_width;
  logic [15:0]      match_mask;

  // sequencer
  logic [7:0]       fetch_addr;
  logic [31:0]      instr;
  logic [31:0]      ir;
  logic [7:0]       pc;
  logic             stop_now;
  logic             line_exec;
  logic             set_exec;
  logic             tx_shift;
  logic             tx_bit;
  logic             rx_shift;
  logic             use_arriving;
  logic             rx_clear;
  logic             rx_wait;
  logic             mask_set;
  logic             crc_init;
  logic             crc_update;
  logic             crc_bit;
  logic             crc_check;
  logic [3:0][15:0] r;
  logic [63:0]      rx;
  logic [31:0]      ts;
  logic [47:0]      pos;
  logic             trig;

  // line, crc and match units
  logic             rx_bit;
  logic             rx_changed;
  logic             tick;
  logic             launch;
  logic             gen_idle;
  logic [31:0]      crc;
  logic [31:0]      check_value;
  logic             crc_ok;
  logic             match_hit;
  logic [7:0]       match_target;
  logic [24:0]      match_rdata;

  // ring decode
  logic [1:0]       space;
  logic [7:0]       offset;
  logic             program_req;
  logic             regs_req;
  logic             match_req;
  logic             ctrl_write;
  logic             settings_write;
  logic             regs_error;
  logic             req_error;
  logic             program_accept;
  logic             busy;
  logic             access_phase;
  logic             access_read;
  logic             read_phase;
  logic [31:0]      status;
  logic [31:0]      regs_rdata;

  // starts and stops
  logic             stop_pending;
  logic             start_held;
  logic             start_request;
  logic             ring_run;
  logic             ring_run_ok;
  logic             ring_stop;
  logic             start_now;
  logic             load_valid;
  logic [7:0]       load_addr;

  // memory pins, no reset
  logic             ring_access;
  logic             ring_write;
  logic [7:0]       ring_addr;
  logic [31:0]      ring_wdata;

  // ring decode
  assign space = reg_addr[9:8];
  assign offset = reg_addr[7:0];
  assign program_req = reg_req & (space == SPACE_PROGRAM);
  assign regs_req = reg_req & (space == SPACE_REGS);
  assign match_req = reg_req & (space == SPACE_MATCH);
  assign busy = running | stopping | stop_pending | start_held;

  assign ctrl_write = regs_req & reg_write & (offset == REG_CTRL);
  assign settings_write = regs_req & reg_write & ~running & (offset >= REG_RATE) & (offset <= REG_MATCH_MASK);

  always_comb begin
    if (offset > REG_SEQ) begin
      regs_error = 1'b1;
    end else if (!reg_write) begin
      regs_error = 1'b0;
    end else if (offset == REG_CTRL) begin
      regs_error = ring_run & ~ring_run_ok;
    end else if (offset == REG_STATUS) begin
      regs_error = 1'b0;
    end else if (offset <= REG_MATCH_MASK) begin
      regs_error = running;
    end else begin
      regs_error = 1'b1;
    end
  end

  always_comb begin
    case (space)
      SPACE_PROGRAM: req_error = busy;
      SPACE_REGS: req_error = regs_error;
      SPACE_MATCH: req_error = (offset >= 8'(MATCH_ENTRIES));
      default: req_error = 1'b1;
    endcase
  end

  assign program_accept = program_req & ~busy;

  // a start pulse that meets a program access is held until the access has
  // left the memory pins
  assign start_request = start & ~running & ~stopping & ~stop_pending & ~start_held & line_config[LINECFG_AUTO];
  assign ring_run = ctrl_write & reg_wdata[CTRL_RUN] & ~reg_wdata[CTRL_STOP];
  assign ring_run_ok = ring_run & ~busy & ~start_request;
  assign ring_stop = ctrl_write & reg_wdata[CTRL_STOP] & running & ~stop_now;
  assign start_now = (start_request & ~program_accept & ~ring_access)
                   | (start_held & ~ring_access)
                   | ring_run_ok;
  assign load_valid = ring_access | start_now;

  always_comb begin
    if (ring_access) begin
      load_addr = ring_addr;
    end else if (ring_run_ok) begin
      load_addr = reg_wdata[15:8];
    end else begin
      load_addr = 8'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held <= 1'b0;
      stop_pending <= 1'b0;
    end else begin
      start_held <= (start_request & (program_accept | ring_access)) | (start_held & ring_access);
      stop_pending <= ring_stop;
    end
  end

  // program access through the memory pins
  always_ff @(posedge clk) begin
    ring_access <= program_accept;
  end

  assign ring_write = reg_write;
  assign ring_addr = offset;
  assign ring_wdata = reg_wdata;

  enc_sram_sp256x32 u_imem (
    .clk(clk),
    .enable(running | load_valid),
    .write(ring_access & ring_write),
    .addr(fetch_addr),
    .wdata(ring_wdata),
    .rdata(instr)
  );

  // answers come after one cycle, or two for a program write and three for a
  // program read, whose data is taken from ir
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_phase <= 1'b0;
      access_read <= 1'b0;
      read_phase <= 1'b0;
      reg_done <= 1'b0;
      reg_error <= 1'b0;
      overflow_clear <= 1'b0;
    end else begin
      access_phase <= program_accept;
      access_read <= program_accept & ~reg_write;
      read_phase <= access_phase & access_read;
      reg_done <= (reg_req & ~program_accept) | (access_phase & ~access_read) | read_phase;
      reg_error <= reg_req & req_error;
      overflow_clear <= regs_req & reg_write & (offset == REG_STATUS) & reg_wdata[STATUS_OVERFLOW];
    end
  end

  // settings, written by the ring while stopped and by SET while running, one clock gate a bank
  logic rate_clk;

  enc_clock_gate u_rate_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_RATE)) | (set_exec & (ir[27:24] == CFG_RATE))),
    .scan_en(scan_en),
    .gated_clk(rate_clk)
  );

  always_ff @(posedge rate_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate <= '0;
    end else begin
      rate <= settings_write ? reg_wdata[15:0] : ir[15:0];
    end
  end

  logic delay_clk;

  enc_clock_gate u_delay_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_DELAY)) | (set_exec & (ir[27:24] == CFG_DELAY))),
    .scan_en(scan_en),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
    end else begin
      delay <= settings_write ? reg_wdata[7:0] : ir[7:0];
    end
  end

  logic poly_low_clk;

  enc_clock_gate u_poly_low_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_CRC_POLY)) | (set_exec & (ir[27:24] == CFG_POLY_LOW))),
    .scan_en(scan_en),
    .gated_clk(poly_low_clk)
  );

  always_ff @(posedge poly_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_poly[15:0] <= '0;
    end else begin
      crc_poly[15:0] <= settings_write ? reg_wdata[15:0] : ir[15:0];
    end
  end

  logic poly_high_clk;

  enc_clock_gate u_poly_high_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_CRC_POLY)) | (set_exec & (ir[27:24] == CFG_POLY_HIGH))),
    .scan_en(scan_en),
    .gated_clk(poly_high_clk)
  );

  always_ff @(posedge poly_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_poly[31:16] <= '0;
    end else begin
      crc_poly[31:16] <= settings_write ? reg_wdata[31:16] : ir[15:0];
    end
  end

  logic init_low_clk;

  enc_clock_gate u_init_low_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_CRC_INIT)) | (set_exec & (ir[27:24] == CFG_INIT_LOW))),
    .scan_en(scan_en),
    .gated_clk(init_low_clk)
  );

  always_ff @(posedge init_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_init_value[15:0] <= '0;
    end else begin
      crc_init_value[15:0] <= settings_write ? reg_wdata[15:0] : ir[15:0];
    end
  end

  logic init_high_clk;

  enc_clock_gate u_init_high_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_CRC_INIT)) | (set_exec & (ir[27:24] == CFG_INIT_HIGH))),
    .scan_en(scan_en),
    .gated_clk(init_high_clk)
  );

  always_ff @(posedge init_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_init_value[31:16] <= '0;
    end else begin
      crc_init_value[31:16] <= settings_write ? reg_wdata[31:16] : ir[15:0];
    end
  end

  logic xor_low_clk;

  enc_clock_gate u_xor_low_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_CRC_XOR)) | (set_exec & (ir[27:24] == CFG_XOR_LOW))),
    .scan_en(scan_en),
    .gated_clk(xor_low_clk)
  );

  always_ff @(posedge xor_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_xor[15:0] <= '0;
    end else begin
      crc_xor[15:0] <= settings_write ? reg_wdata[15:0] : ir[15:0];
    end
  end

  logic xor_high_clk;

  enc_clock_gate u_xor_high_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_CRC_XOR)) | (set_exec & (ir[27:24] == CFG_XOR_HIGH))),
    .scan_en(scan_en),
    .gated_clk(xor_high_clk)
  );

  always_ff @(posedge xor_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_xor[31:16] <= '0;
    end else begin
      crc_xor[31:16] <= settings_write ? reg_wdata[31:16] : ir[15:0];
    end
  end

  logic width_clk;

  enc_clock_gate u_width_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_CRC_WIDTH)) | (set_exec & (ir[27:24] == CFG_WIDTH))),
    .scan_en(scan_en),
    .gated_clk(width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_width <= '0;
    end else begin
      crc_width <= settings_write ? reg_wdata[5:0] : ir[5:0];
    end
  end

  logic mask_clk;

  enc_clock_gate u_mask_gate (
    .clk(clk),
    .enable((settings_write & (offset == REG_MATCH_MASK)) | (set_exec & (ir[27:24] == CFG_MASK))),
    .scan_en(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge mask_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_mask <= '0;
    end else begin
      match_mask <= settings_write ? reg_wdata[15:0] : ir[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_config <= '0;
    end else if (settings_write & (offset == REG_LINECFG)) begin
      line_config <= reg_wdata[2:0];
    end else if (set_exec & (ir[27:24] == CFG_LINECFG)) begin
      line_config <= ir[2:0];
    end
  end

  // register reads
  assign status = {16'd0, pc, 2'd0, crc_ok, stopping | stop_pending, frame_open, trig, overflow, running};

  always_comb begin
    case (offset)
      REG_STATUS: regs_rdata = status;
      REG_RATE: regs_rdata = {16'd0, rate};
      REG_DELAY: regs_rdata = {24'd0, delay};
      REG_LINECFG: regs_rdata = {29'd0, line_config};
      REG_CRC_POLY: regs_rdata = crc_poly;
      REG_CRC_INIT: regs_rdata = crc_init_value;
      REG_CRC_XOR: regs_rdata = crc_xor;
      REG_CRC_WIDTH: regs_rdata = {26'd0, crc_width};
      REG_MATCH_MASK: regs_rdata = {16'd0, match_mask};
      REG_R0: regs_rdata = {16'd0, r[0]};
      REG_R1: regs_rdata = {16'd0, r[1]};
      REG_R2: regs_rdata = {16'd0, r[2]};
      REG_R3: regs_rdata = {16'd0, r[3]};
      REG_RX_LOW: regs_rdata = rx[31:0];
      REG_RX_HIGH: regs_rdata = rx[63:32];
      REG_CRC: regs_rdata = crc;
      REG_POS_LOW: regs_rdata = pos[31:0];
      REG_POS_HIGH: regs_rdata = {16'd0, pos[47:32]};
      REG_TS: regs_rdata = ts;
      REG_SEQ: regs_rdata = {16'd0, seq};
      default: regs_rdata = '0;
    endcase
  end

  always_comb begin
    case (space)
      SPACE_PROGRAM: reg_rdata = ir;
      SPACE_REGS: reg_rdata = regs_rdata;
      SPACE_MATCH: reg_rdata = {7'd0, match_rdata};
      default: reg_rdata = '0;
    endcase
  end

  // units
  enc_seq u_seq (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .instr(instr),
    .fetch_addr(fetch_addr),
    .load_valid(load_valid),
    .load_addr(load_addr),
    .start_now(start_now),
    .ring_stop(ring_stop),
    .stop_push(stop_pending),
    .start(start),
    .running(running),
    .stop_now(stop_now),
    .pc(pc),
    .ir(ir),
    .rx_bit(rx_bit),
    .rx_changed(rx_changed),
    .tick(tick),
    .launch(launch),
    .gen_idle(gen_idle),
    .crc_ok(crc_ok),
    .match_hit(match_hit),
    .match_target(match_target),
    .overflow(overflow),
    .frame_open(frame_open),
    .line_exec(line_exec),
    .set_exec(set_exec),
    .tx_shift(tx_shift),
    .tx_bit(tx_bit),
    .rx_shift(rx_shift),
    .use_arriving(use_arriving),
    .rx_clear(rx_clear),
    .rx_wait(rx_wait),
    .mask_set(mask_set),
    .crc_init(crc_init),
    .crc_update(crc_update),
    .crc_bit(crc_bit),
    .crc_check(crc_check),
    .check_value(check_value),
    .tbase(tbase),
    .r(r),
    .rx(rx),
    .ts(ts),
    .pos(pos),
    .trig(trig),
    .irq(irq),
    .push_valid(push_valid),
    .push_kind(push_kind),
    .push_data(push_data),
    .push_pos(push_pos)
  );

  enc_line u_line (
    .clk(clk),
    .rst_n(rst_n),
    .running(running),
    .halt(stop_now | ring_stop),
    .line_exec(line_exec),
    .line_control(ir[27:21]),
    .periods(ir[15:8]),
    .tx_shift(tx_shift),
    .tx_bit(tx_bit),
    .rate(rate),
    .delay(delay),
    .idle_level(line_config[LINECFG_IDLE]),
    .sample_trailing(line_config[LINECFG_SEDGE]),
    .rx_bit(rx_bit),
    .rx_changed(rx_changed),
    .tick(tick),
    .launch(launch),
    .gen_idle(gen_idle),
    .enc_data_i(enc_data_i),
    .enc_clk_o(enc_clk_o),
    .enc_en_o(enc_en_o),
    .enc_data_o(enc_data_o)
  );

  enc_crc u_crc (
    .clk(clk),
    .rst_n(rst_n),
    .init_load(crc_init),
    .update(crc_update),
    .bit_in(crc_bit),
    .check_load(crc_check),
    .rx_low(rx[31:0]),
    .poly(crc_poly),
    .init_value(crc_init_value),
    .xor_value(crc_xor),
    .width(crc_width),
    .crc(crc),
    .check_value(check_value),
    .crc_ok(crc_ok)
  );

  enc_match u_match (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write(match_req & reg_write & ~req_error),
    .index(offset[3:0]),
    .wdata(reg_wdata[24:0]),
    .rdata(match_rdata),
    .mask(match_mask),
    .mask_write(settings_write & (offset == REG_MATCH_MASK)),
    .mask_set(mask_set),
    .set_value(ir[15:0]),
    .rx(rx[15:0]),
    .rx_shift(rx_shift),
    .rx_bit(rx_bit),
    .rx_clear(rx_clear),
    .rx_wait(rx_wait),
    .use_arriving(use_arriving),
    .hit(match_hit),
    .target(match_target)
  );

endmodule
