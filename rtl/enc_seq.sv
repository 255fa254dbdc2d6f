module enc_seq
  import enc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // instruction memory
  input  logic [31:0]      instr,
  output logic [7:0]       fetch_addr,

  // starts and stops
  input  logic             load_valid,
  input  logic [7:0]       load_addr,
  input  logic             start_now,
  input  logic             ring_stop,
  input  logic             stop_push,
  input  logic             start,
  output logic             running,
  output logic             stop_now,
  output logic [7:0]       pc,
  output logic [31:0]      ir,

  // conditions
  input  logic             rx_bit,
  input  logic             rx_changed,
  input  logic             tick,
  input  logic             launch,
  input  logic             gen_idle,
  input  logic             crc_ok,
  input  logic             match_hit,
  input  logic [7:0]       match_target,
  input  logic             overflow,
  input  logic             frame_open,

  // controls to the other units
  output logic             line_exec,
  output logic             set_exec,
  output logic             tx_shift,
  output logic             tx_bit,
  output logic             rx_shift,
  output logic             use_arriving,
  output logic             rx_clear,
  output logic             rx_wait,
  output logic             mask_set,
  output logic             crc_init,
  output logic             crc_update,
  output logic             crc_bit,
  output logic             crc_check,
  input  logic [31:0]      check_value,
  input  logic [31:0]      tbase,

  // state
  output logic [3:0][15:0] r,
  output logic [63:0]      rx,
  output logic [31:0]      ts,
  output logic [47:0]      pos,
  output logic             trig,
  output logic             irq,

  // store queue
  output logic             push_valid,
  output logic [1:0]       push_kind,
  output logic [31:0]      push_data,
  output logic [47:0]      push_pos
);

  logic        ir_valid;
  logic        fetch_valid;
  logic [7:0]  last_addr;
  logic [3:0]  opcode;
  logic [3:0]  field;
  logic [15:0] imm;
  logic [2:0]  event_code;
  logic [2:0]  wait_branch;
  logic [1:0]  reg_index;
  logic        exec_ctl;
  logic        exec_wait;
  logic        exec_br;
  logic        exec_djnz;
  logic        exec_disp;
  logic        exec_ldi;
  logic        exec_addi;
  logic        exec_store;
  logic        do_irq;
  logic        do_stamp;
  logic        do_pos;
  logic        do_commit;
  logic        do_rxclr;
  logic        wait_event;
  logic        wait_end;
  logic        hold;
  logic        wait_cond;
  logic        br_cond;
  logic        jump;
  logic        skip_taken;
  logic        flush;
  logic        use_match;
  logic        stop_any;
  logic [7:0]  next_addr;
  logic [7:0]  short_addr;
  logic [7:0]  jump_target;
  logic [3:0]  r_zero;
  logic [3:0]  r_one;
  logic [15:0] r_current;
  logic [15:0] r_sum;
  logic [15:0] r_value;
  logic [3:0]  r_write;
  logic [15:0] timer;
  logic        timer_zero;
  logic        timer_load;
  logic [15:0] timer_next;
  logic [31:0] tx;
  logic [47:0] pos_keep;
  logic [47:0] pos_prefix;
  logic [5:0]  pos_drop;
  logic [47:0] pos_source;
  logic [47:0] pos_mirror;
  logic [47:0] pos_reversed;
  logic [47:0] pos_kept;
  logic        pos_parity;
  logic [47:0] pos_decoded;
  logic [47:0] pos_value;
  logic        store_push;
  logic [31:0] store_value;

  // fields
  assign opcode = ir[31:28];
  assign field = ir[27:24];
  assign imm = ir[15:0];
  assign event_code = ir[27:25];
  assign wait_branch = ir[21:19];
  assign reg_index = ir[25:24];

  // decode
  assign exec_ctl = ir_valid & (opcode == OP_CTL);
  assign line_exec = ir_valid & (opcode == OP_LINE);
  assign exec_wait = ir_valid & (opcode == OP_WAIT);
  assign exec_br = ir_valid & (opcode == OP_BR);
  assign exec_djnz = ir_valid & (opcode == OP_DJNZ);
  assign exec_disp = ir_valid & (opcode == OP_DISP);
  assign exec_ldi = ir_valid & (opcode == OP_LDI);
  assign exec_addi = ir_valid & (opcode == OP_ADDI);
  assign set_exec = ir_valid & (opcode == OP_SET);
  assign exec_store = ir_valid & (opcode == OP_STORE);

  assign stop_now = exec_ctl & (field == FN_STOP);
  assign do_irq = exec_ctl & (field == FN_IRQ);
  assign do_stamp = exec_ctl & (field == FN_STAMP);
  assign do_pos = exec_ctl & (field == FN_POS);
  assign do_commit = exec_ctl & (field == FN_COMMIT);
  assign crc_init = exec_ctl & (field == FN_CRCINIT);
  assign crc_check = exec_ctl & (field == FN_CRCCHK);
  assign do_rxclr = exec_ctl & (field == FN_RXCLR);

  // wait events
  always_comb begin
    case (event_code)
      EVT_NONE: wait_event = 1'b1;
      EVT_TICK: wait_event = tick;
      EVT_LAUNCH: wait_event = launch;
      EVT_IDLE: wait_event = gen_idle;
      EVT_CHANGE: wait_event = rx_changed;
      EVT_TRIG: wait_event = trig;
      EVT_TIMER: wait_event = timer_zero;
      default: wait_event = tick | timer_zero;
    endcase
  end

  assign wait_end = exec_wait & wait_event;
  assign hold = exec_wait & ~wait_event;

  always_comb begin
    case (wait_branch)
      WBR_ALWAYS: wait_cond = 1'b1;
      WBR_ONE: wait_cond = rx_bit;
      WBR_ZERO: wait_cond = ~rx_bit;
      WBR_DISPATCH: wait_cond = match_hit;
      WBR_TIMER: wait_cond = timer_zero;
      default: wait_cond = 1'b0;
    endcase
  end

  // branch conditions, all register outputs but the match select
  always_comb begin
    case (field)
      COND_ALWAYS: br_cond = 1'b1;
      COND_RX: br_cond = rx_bit;
      COND_TICK: br_cond = tick;
      COND_CRC_OK: br_cond = crc_ok;
      COND_HIT: br_cond = match_hit;
      COND_IDLE: br_cond = gen_idle;
      COND_TRIG: br_cond = trig;
      COND_TIMER: br_cond = timer_zero;
      COND_R0: br_cond = r_zero[0];
      COND_R1: br_cond = r_zero[1];
      COND_R2: br_cond = r_zero[2];
      COND_R3: br_cond = r_zero[3];
      COND_OVERFLOW: br_cond = overflow;
      COND_OPEN: br_cond = frame_open;
      default: br_cond = 1'b0;
    endcase
  end

  // taken jumps and skips
  assign jump = (exec_br & (br_cond ^ ir[23]) & ~ir[22])
              | (exec_djnz & ~r_one[reg_index])
              | (exec_disp & (match_hit | ir[23]))
              | (wait_end & wait_cond);
  assign skip_taken = exec_br & (br_cond ^ ir[23]) & ir[22];
  assign flush = jump | skip_taken;
  assign use_match = match_hit & ((opcode == OP_DISP) | ((opcode == OP_WAIT) & (wait_branch == WBR_DISPATCH)));
  assign use_arriving = (opcode == OP_WAIT) & ir[24];
  assign rx_clear = do_rxclr;

  // next fetch address, with the jump select last before the pins
  assign next_addr = hold ? last_addr : (last_addr + 8'd1);
  assign short_addr = load_valid ? load_addr : next_addr;
  assign jump_target = use_match ? match_target : ir[7:0];
  assign fetch_addr = jump ? jump_target : short_addr;

  // ir and the fetch address drive the memory pins and have no reset. A
  // reset cannot move a ring write either, because ir_valid is 0 then. The
  // hold select is the only logic between the memory output and ir.
  always_ff @(posedge clk) begin
    last_addr <= fetch_addr;
  end

  logic ir_clk;

  enc_clock_gate u_ir_gate (
    .clk(clk),
    .enable(~hold),
    .scan_en(scan_en),
    .gated_clk(ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    ir <= instr;
  end

  // fetch state
  assign stop_any = stop_now | ring_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      fetch_valid <= 1'b0;
      ir_valid <= 1'b0;
      pc <= '0;
    end else begin
      running <= start_now | (running & ~stop_any);
      fetch_valid <= start_now | (running & ~stop_any);
      ir_valid <= ~stop_any & (hold | (fetch_valid & ~flush));
      if (fetch_valid & ~hold & ~flush & ~stop_any) begin
        pc <= last_addr;
      end
    end
  end

  // A receive wait and a SET of MATCH_MASK in ir, decoded as ir loads. The
  // match table's compare select takes them from these flops, because a
  // decode of ir costs it about 1.4 ns.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_wait <= 1'b0;
      mask_set <= 1'b0;
    end else begin
      rx_wait <= ~stop_any & (hold ? rx_wait : (fetch_valid & ~flush & (instr[31:28] == OP_WAIT) & instr[24]));
      mask_set <= ~stop_any & ~hold & fetch_valid & ~flush & (instr[31:28] == OP_SET) & (instr[27:24] == CFG_MASK);
    end
  end

  // r0 to r3 with their zero and one flags for the branch conditions
  assign r_current = r[reg_index];
  assign r_sum = r_current + (exec_djnz ? 16'hFFFF : imm);
  assign r_value = exec_ldi ? imm : r_sum;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      r_write[n] = (reg_index == 2'(n)) & ((exec_ldi & (ir[27:26] == 2'b00)) | exec_addi | exec_djnz);
    end
  end

  for (genvar n = 0; n < 4; n++) begin : gen_r
    logic r_clk;

    enc_clock_gate u_gate (
      .clk(clk),
      .enable(r_write[n]),
      .scan_en(scan_en),
      .gated_clk(r_clk)
    );

    always_ff @(posedge r_clk or negedge rst_n) begin
      if (!rst_n) begin
        r[n] <= '0;
        r_zero[n] <= 1'b1;
        r_one[n] <= 1'b0;
      end else begin
        r[n] <= r_value;
        r_zero[n] <= (r_value == 16'd0);
        r_one[n] <= (r_value == 16'd1);
      end
    end
  end

  // timer
  assign timer_load = exec_ldi & (field == DEST_TIMER);
  assign timer_next = timer_load ? imm : (timer_zero ? timer : (timer - 16'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer <= '0;
      timer_zero <= 1'b1;
    end else begin
      timer <= timer_next;
      timer_zero <= (timer_next == 16'd0);
    end
  end

  // shifts at the end of a wait
  assign rx_shift = wait_end & ir[24];
  assign tx_shift = wait_end & ir[22];
  assign tx_bit = tx[31];
  assign crc_update = wait_end & ir[23] & (ir[24] | ir[22]);
  assign crc_bit = ir[24] ? rx_bit : tx[31];

  logic tx_high_clk;

  enc_clock_gate u_tx_high_gate (
    .clk(clk),
    .enable((exec_ldi & (field == DEST_TX_HIGH)) | tx_shift),
    .scan_en(scan_en),
    .gated_clk(tx_high_clk)
  );

  logic tx_low_clk;

  enc_clock_gate u_tx_low_gate (
    .clk(clk),
    .enable((exec_ldi & ((field == DEST_TX_HIGH) | (field == DEST_TX_LOW))) | tx_shift),
    .scan_en(scan_en),
    .gated_clk(tx_low_clk)
  );

  always_ff @(posedge tx_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx[31:16] <= '0;
    end else if (tx_shift) begin
      tx[31:16] <= tx[30:15];
    end else begin
      tx[31:16] <= imm;
    end
  end

  always_ff @(posedge tx_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx[15:0] <= '0;
    end else if (tx_shift) begin
      tx[15:0] <= {tx[14:0], 1'b0};
    end else if (field == DEST_TX_LOW) begin
      tx[15:0] <= imm;
    end else begin
      tx[15:0] <= '0;
    end
  end

  logic rx_clk;

  enc_clock_gate u_rx_gate (
    .clk(clk),
    .enable(do_rxclr | rx_shift),
    .scan_en(scan_en),
    .gated_clk(rx_clk)
  );

  always_ff @(posedge rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx <= '0;
    end else begin
      rx <= {rx[62:0], rx_bit} & {64{~do_rxclr}};
    end
  end

  // time stamp and position
  always_comb begin
    for (int i = 0; i < 48; i++) begin
      pos_keep[i] = (imm[5:0] == 6'd0) | (imm[5:0] > 6'(i));
    end
  end

  // Position format (release 1.1). The prefix parity of RX is formed from
  // the register alone, beside the width decoding, so that the decoding
  // adds only the shift and the selects to the path into POS.
  always_comb begin
    pos_prefix = rx[47:0];
    for (int step = 0; step < 6; step++) begin
      for (int i = 0; i < 48; i++) begin
        if (((i >> step) & 1) == 1) begin
          pos_prefix[i] = pos_prefix[i] ^ pos_prefix[((i >> step) << step) - 1];
        end
      end
    end
  end

  // reversal: mirror all 48 bits and shift right by 48 - W, which also
  // clears the bits from W up
  assign pos_drop = ((imm[5:0] == 6'd0) || (imm[5:0] > 6'd48)) ? 6'd0 : 6'd48 - imm[5:0];
  assign pos_source = imm[7] ? pos_prefix : rx[47:0];

  always_comb begin
    for (int i = 0; i < 48; i++) begin
      pos_mirror[i] = pos_source[47 - i];
    end
  end

  assign pos_reversed = pos_mirror >> pos_drop;

  // Gray decoding in place: bit i is the parity of the field from i up. The
  // parity of the whole field is the prefix parity at W - 1, which the
  // shifter already brings to bit 0 when GRAY is set.
  assign pos_kept = rx[47:0] & pos_keep;
  assign pos_parity = pos_reversed[0];

  always_comb begin
    pos_decoded[0] = pos_parity;
    for (int i = 1; i < 48; i++) begin
      pos_decoded[i] = pos_keep[i] & (pos_prefix[i - 1] ^ pos_parity);
    end
  end

  assign pos_value = imm[6] ? pos_reversed : (imm[7] ? pos_decoded : pos_kept);

  logic ts_clk;

  enc_clock_gate u_ts_gate (
    .clk(clk),
    .enable(do_stamp),
    .scan_en(scan_en),
    .gated_clk(ts_clk)
  );

  logic pos_clk;

  enc_clock_gate u_pos_gate (
    .clk(clk),
    .enable(do_pos),
    .scan_en(scan_en),
    .gated_clk(pos_clk)
  );

  always_ff @(posedge ts_clk or negedge rst_n) begin
    if (!rst_n) begin
      ts <= '0;
    end else begin
      ts <= tbase;
    end
  end

  always_ff @(posedge pos_clk or negedge rst_n) begin
    if (!rst_n) begin
      pos <= '0;
    end else begin
      pos <= pos_value;
    end
  end

  // a trigger that comes as a wait for it ends is kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig <= 1'b0;
      irq <= 1'b0;
    end else begin
      trig <= (start & running) | (trig & ~(wait_end & (event_code == EVT_TRIG)));
      irq <= do_irq;
    end
  end

  // store queue
  always_comb begin
    store_push = exec_store;
    case (field)
      SRC_RX_LOW: store_value = rx[31:0];
      SRC_RX_HIGH: store_value = rx[63:32];
      SRC_TS: store_value = ts;
      SRC_POS_LOW: store_value = pos[31:0];
      SRC_POS_HIGH: store_value = {16'd0, pos[47:32]};
      SRC_CHECK: store_value = check_value;
      SRC_R1_R0: store_value = {r[1], r[0]};
      SRC_R3_R2: store_value = {r[3], r[2]};
      SRC_IMM: store_value = {16'd0, imm};
      default: begin
        store_value = '0;
        store_push = 1'b0;
      end
    endcase
  end

  assign push_valid = store_push | do_commit | stop_now | stop_push;
  assign push_kind = (stop_now | stop_push) ? PUSH_STOP : (do_commit ? PUSH_COMMIT : PUSH_STORE);
  assign push_data = do_commit ? {23'd0, imm[8:0]} : store_value;
  assign push_pos = pos;

endmodule
