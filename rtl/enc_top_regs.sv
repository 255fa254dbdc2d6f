module enc_top_regs
  import enc_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               core_req,
  input  logic                               core_write,
  input  logic [12:0]                        core_addr,
  // no register of node 0 is wider than 16 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        core_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               core_done,
  output logic                               core_error,
  output logic [31:0]                        core_rdata,

  output logic [3:0]                         snap_ctrl,
  output logic [ALL_CHANNELS-1:0]            irq_enable,
  output logic [ALL_CHANNELS-1:0][3:0]       start_sel,
  output logic                               snap_now,
  output logic [ALL_CHANNELS-1:0]            start_now,
  output logic [ALL_CHANNELS-1:0]            irq_clear,

  input  logic [15:0]                        snap_seq,
  input  logic [31:0]                        snap_ts,
  input  logic [ALL_CHANNELS-1:0][47:0]      snap_pos,
  input  logic [7:0][31:0]                   trig_ts,
  input  logic [ALL_CHANNELS-1:0]            irq_status
);

  localparam logic [31:0] ID_VALUE = 32'h454E4301;

  // word addresses
  localparam logic [2:0] ADDR_ID = 3'h0;
  localparam logic [2:0] ADDR_SNAP_CTRL = 3'h1;
  localparam logic [2:0] ADDR_SNAP_SEQ = 3'h2;
  localparam logic [2:0] ADDR_SNAP_TS = 3'h3;
  localparam logic [2:0] ADDR_IRQ_STATUS = 3'h4;
  localparam logic [2:0] ADDR_IRQ_ENABLE = 3'h5;
  localparam logic [2:0] ADDR_START_NOW = 3'h6;

  logic in_misc;
  logic in_trig_ts;
  logic in_start_sel;
  logic in_snap_pos;
  logic read_only;
  logic mapped;

  logic access;
  logic write;
  logic error;
  logic [6:0] misc;
  logic group_trig_ts;
  logic group_start_sel;
  logic group_snap_pos;

  logic [31:0] misc_data;
  logic [31:0] trig_ts_data;
  logic [31:0] start_sel_data;
  logic [31:0] snap_pos_data;
  logic [47:0] snap_pos_word;
  logic [31:0] read_data;

  // decode
  assign in_misc = (core_addr[12:3] == 10'h000) & (core_addr[2:0] != 3'h7);
  assign in_trig_ts = core_addr[12:3] == 10'h002;
  assign in_start_sel = (core_addr[12:4] == 9'h002) & (32'(core_addr[3:0]) < ALL_CHANNELS);
  assign in_snap_pos = (core_addr[12:5] == 8'h02) & (32'(core_addr[4:1]) < ALL_CHANNELS);
  assign mapped = in_misc | in_trig_ts | in_start_sel | in_snap_pos;
  assign read_only = in_trig_ts
                   | in_snap_pos
                   | (in_misc & (core_addr[2:0] == ADDR_ID))
                   | (in_misc & (core_addr[2:0] == ADDR_SNAP_SEQ))
                   | (in_misc & (core_addr[2:0] == ADDR_SNAP_TS));

  // the address is held until done and the decode is registered in every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      write <= 1'b0;
      error <= 1'b0;
      misc <= '0;
      group_trig_ts <= 1'b0;
      group_start_sel <= 1'b0;
      group_snap_pos <= 1'b0;
    end else begin
      access <= core_req;
      write <= core_write;
      error <= ~mapped | (core_write & read_only);
      for (int i = 0; i < 7; i++) begin
        misc[i] <= in_misc & (core_addr[2:0] == 3'(i));
      end
      group_trig_ts <= in_trig_ts;
      group_start_sel <= in_start_sel;
      group_snap_pos <= in_snap_pos;
    end
  end

  // write pulses, valid in the cycle before done
  assign snap_now = access & write & misc[ADDR_SNAP_CTRL] & core_wdata[8];
  assign start_now = {ALL_CHANNELS{access & write & misc[ADDR_START_NOW]}} & core_wdata[ALL_CHANNELS-1:0];
  assign irq_clear = {ALL_CHANNELS{access & write & misc[ADDR_IRQ_STATUS]}} & core_wdata[ALL_CHANNELS-1:0];

  // settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_ctrl <= '0;
      irq_enable <= '0;
      start_sel <= '0;
    end else if (access & write) begin
      if (misc[ADDR_SNAP_CTRL]) begin
        snap_ctrl <= core_wdata[3:0];
      end
      if (misc[ADDR_IRQ_ENABLE]) begin
        irq_enable <= core_wdata[ALL_CHANNELS-1:0];
      end
      if (group_start_sel) begin
        start_sel[core_addr[3:0]] <= core_wdata[3:0];
      end
    end
  end

  // read data, 0 for writes and errors
  always_comb begin
    misc_data = '0;
    if (misc[ADDR_ID]) begin
      misc_data = misc_data | ID_VALUE;
    end
    if (misc[ADDR_SNAP_CTRL]) begin
      misc_data = misc_data | 32'(snap_ctrl);
    end
    if (misc[ADDR_SNAP_SEQ]) begin
      misc_data = misc_data | 32'(snap_seq);
    end
    if (misc[ADDR_SNAP_TS]) begin
      misc_data = misc_data | snap_ts;
    end
    if (misc[ADDR_IRQ_STATUS]) begin
      misc_data = misc_data | 32'(irq_status);
    end
    if (misc[ADDR_IRQ_ENABLE]) begin
      misc_data = misc_data | 32'(irq_enable);
    end
  end

  assign trig_ts_data = group_trig_ts ? trig_ts[core_addr[2:0]] : '0;
  assign start_sel_data = group_start_sel ? 32'(start_sel[core_addr[3:0]]) : '0;
  assign snap_pos_word = snap_pos[core_addr[4:1]];
  assign snap_pos_data = group_snap_pos ? (core_addr[0] ? 32'(snap_pos_word[47:32]) : snap_pos_word[31:0]) : '0;
  assign read_data = write ? '0 : (misc_data | trig_ts_data | start_sel_data | snap_pos_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_done <= 1'b0;
      core_error <= 1'b0;
      core_rdata <= '0;
    end else begin
      core_done <= access;
      core_error <= access & error;
      core_rdata <= read_data;
    end
  end

endmodule
