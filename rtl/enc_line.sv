module enc_line
  import enc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        running,
  input  logic        halt,

  // from the sequencer
  input  logic        line_exec,
  input  logic [6:0]  line_control,
  input  logic [7:0]  periods,
  input  logic        tx_shift,
  input  logic        tx_bit,

  // settings
  input  logic [15:0] rate,
  input  logic [7:0]  delay,
  input  logic        idle_level,
  input  logic        sample_trailing,

  // conditions
  output logic        rx_bit,
  output logic        rx_changed,
  output logic        tick,
  output logic        launch,
  output logic        gen_idle,

  // encoder pins
  input  logic        enc_data_i,
  output logic        enc_clk_o,
  output logic        enc_en_o,
  output logic        enc_data_o
);

  logic        rx_last;
  logic        rx_falling;
  logic        en_write;
  logic        data_write;
  logic [1:0]  command;
  logic        gen_start;
  logic        gen_arm;
  logic        gen_stop;
  logic [8:0]  edge_count;
  logic [16:0] phase_sum;
  logic        active;
  logic        armed;
  logic        level;
  logic        virtual_clock;
  logic [15:0] phase;
  logic [8:0]  edges_left;
  logic        fire;
  logic        step;
  logic        active_next;
  logic        armed_next;
  logic        level_next;
  logic        virtual_next;
  logic [15:0] phase_next;
  logic [8:0]  edges_next;
  logic        edge_made;
  logic        sample_level;
  logic        sample_edge;
  logic        launch_edge;
  logic [DELAY_STAGES-1:0] edge_line;
  logic [6:0]  tap;
  logic [7:0]  since_start;

  // received bit, reset to the idle level of the data line
  enc_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(enc_data_i),
    .sync_out(rx_bit)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_last <= 1'b1;
    end else begin
      rx_last <= rx_bit;
    end
  end

  assign rx_changed = rx_bit ^ rx_last;
  assign rx_falling = rx_last & ~rx_bit;

  // enw, en, dow, do, cmd, virt
  assign en_write = line_exec & line_control[6];
  assign data_write = line_exec & line_control[4];
  assign command = line_control[2:1];
  assign gen_start = line_exec & (command == CMD_START);
  assign gen_arm = line_exec & (command == CMD_ARM);
  assign gen_stop = halt | (line_exec & (command == CMD_STOP));

  // n periods are 2n edges including the leading one, and n = 0 means 256
  assign edge_count = {periods - 8'd1, 1'b1};

  // clock generator
  assign phase_sum = {1'b0, phase} + {1'b0, rate};
  assign fire = armed & rx_falling;
  assign step = active & phase_sum[16];

  always_comb begin
    active_next = active;
    armed_next = armed;
    level_next = level;
    virtual_next = virtual_clock;
    phase_next = phase;
    edges_next = edges_left;
    edge_made = 1'b0;
    if (active) begin
      phase_next = phase_sum[15:0];
    end
    if (step) begin
      level_next = ~level;
      edges_next = edges_left - 9'd1;
      edge_made = 1'b1;
      if (edges_left == 9'd1) begin
        active_next = 1'b0;
      end
    end
    if (fire) begin
      active_next = 1'b1;
      armed_next = 1'b0;
      phase_next = '0;
      level_next = ~idle_level;
      edge_made = 1'b1;
    end
    if (gen_start) begin
      active_next = 1'b1;
      armed_next = 1'b0;
      phase_next = '0;
      level_next = ~idle_level;
      virtual_next = line_control[0];
      edges_next = edge_count;
      edge_made = 1'b1;
    end
    if (gen_arm) begin
      active_next = 1'b0;
      armed_next = 1'b1;
      level_next = idle_level;
      virtual_next = line_control[0];
      edges_next = edge_count;
      edge_made = 1'b0;
    end
    if (gen_stop) begin
      active_next = 1'b0;
      armed_next = 1'b0;
      level_next = idle_level;
      edge_made = 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      armed <= 1'b0;
      level <= 1'b0;
      virtual_clock <= 1'b0;
      phase <= '0;
      edges_left <= '0;
      gen_idle <= 1'b1;
      enc_clk_o <= 1'b0;
    end else begin
      active <= active_next;
      armed <= armed_next;
      level <= level_next;
      virtual_clock <= virtual_next;
      phase <= phase_next;
      edges_left <= edges_next;
      gen_idle <= ~active_next & ~armed_next;
      enc_clk_o <= (active_next & ~virtual_next) ? level_next : idle_level;
    end
  end

  // an edge away from the idle level is a leading edge
  assign sample_level = (level_next ^ idle_level) ^ sample_trailing;
  assign sample_edge = edge_made & sample_level;
  assign launch_edge = edge_made & ~sample_level;

  // sample edges wait out the cable delay. A stopped channel empties the
  // line, because its clock is gated and old edges would otherwise come out
  // as ticks after the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_line <= '0;
    end else begin
      edge_line <= {edge_line[DELAY_STAGES-2:0], sample_edge};
    end
  end

  // delay 0 counts as 1 and values above 128 as 128
  always_comb begin
    if (delay == 8'd0) begin
      tap = 7'd0;
    end else if (delay[7]) begin
      tap = 7'd127;
    end else begin
      tap = delay[6:0] - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick <= 1'b0;
      launch <= 1'b0;
    end else begin
      tick <= edge_line[tap] & (since_start > {1'b0, tap});
      launch <= launch_edge;
    end
  end

  // Edges made before the start reach the tap within DELAY cycles of it, and
  // their ticks are dropped. The count stays at 0 while the channel is stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= '0;
    end else begin
      if (~running) begin
        since_start <= '0;
      end else if (~since_start[7]) begin
        since_start <= since_start + 8'd1;
      end
    end
  end

  // enable and data pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enc_en_o <= 1'b0;
      enc_data_o <= 1'b0;
    end else begin
      if (en_write) begin
        enc_en_o <= line_control[5];
      end
      if (data_write) begin
        enc_data_o <= line_control[3];
      end else if (tx_shift) begin
        enc_data_o <= tx_bit;
      end
    end
  end

endmodule
