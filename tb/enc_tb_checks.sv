// Checkers bound into the design. They reach inside it, so this file is built
// by tb/tb.mk alone and not listed among the bench files of designs/*.json.

// channel counts at the ports of enc_top and enc_part
module enc_size_watch
  import enc_tb_config::*;
#(
  parameter int    FOUND = 0,
  parameter int    WANT = 0,
  parameter string WHAT = ""
) ();

  initial begin
    if (FOUND != WANT)
      checker_fail($sformatf("%s is %0d bits wide in the design, the bench is written for %0d", WHAT, FOUND, WANT));
  end

endmodule

// The program rules for positions and shifts, and each commit that sends POS
// with POS as it stood in the commit's execute cycle. Sampled at the channel's
// own gated clock, which runs whenever the channel executes; cycles are
// counted on clk.
module enc_seq_watch
  import enc_tb_pkg::*;
  import enc_tb_config::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [31:0] ir,
  input logic        ir_valid,
  input logic [47:0] pos,
  input logic        overflow,
  input logic        rx_shift
);

  localparam int RULE_CYCLES = 16;

  string  path;
  int     part;
  int     local_channel;
  int     channel = -1;
  bit     armed = 1'b0;
  longint sent_commit = -1;
  longint any_commit = -1;
  bit     rule_broken = 1'b0;
  longint last_shift = -1;
  bit     shift_rule_broken = 1'b0;

  // The partition and local channel of a sequencer, from its place in the
  // hierarchy: the digit after u_part, then the first number after that.
  function automatic bit channel_of_path(input string path, output int part, output int local_channel);
    int at;
    part = -1;
    local_channel = -1;
    at = -1;
    for (int i = 0; i + 6 < path.len() && at < 0; i++)
      if (path.substr(i, i + 5) == "u_part" && path[i + 6] >= 8'd48 && path[i + 6] <= 8'd57) begin
        part = path[i + 6] - 8'd48;
        at = i + 7;
      end
    if (at < 0)
      return 1'b0;
    for (int i = at; i < path.len(); i++)
      if (path[i] >= 8'd48 && path[i] <= 8'd57) begin
        local_channel = 0;
        while (i < path.len() && path[i] >= 8'd48 && path[i] <= 8'd57) begin
          local_channel = 10 * local_channel + (path[i] - 8'd48);
          i++;
        end
        break;
      end
    return part >= 0 && part < PARTS && local_channel >= 0 && local_channel < PART_CHANNELS;
  endfunction

  initial begin
    path = $sformatf("%m");
    if (channel_of_path(path, part, local_channel)) begin
      channel = PART_CHANNELS * part + local_channel;
      sequencers_watched++;
    end else
      checker_fail($sformatf("cannot tell the channel of the sequencer at %s", path));
  end

  // the first frame after a reset starts at the reset
  always @(negedge rst_n) begin
    armed = 1'b1;
    sent_commit = -1;
    any_commit = clock_edges;
  end

  always @(posedge clk) begin
    longint now;
    now = clock_edges;
    if (rst_n !== 1'b1) begin
      sent_commit = -1;
      any_commit = now;
      last_shift = -1;
    end else if (armed && channel >= 0) begin
      if (rx_shift === 1'b1) begin
        if (last_shift >= 0 && now - last_shift == 1 && !shift_rule_broken) begin
          shift_rule_broken = 1'b1;
          checker_fail($sformatf("channel %0d shifts RX in consecutive cycles, at edges %0d and %0d", channel,
                                 last_shift, now));
        end
        last_shift = now;
      end
      if (overflow === 1'b1) begin
        overflow_edge[channel] = now;
        overflow_cycles[channel]++;
      end
      if (ir_valid === 1'b1 && ir[31:28] == OP_CTL) begin
        if (ir[27:24] == FN_POS && sent_commit >= 0 && now - sent_commit <= RULE_CYCLES && !rule_broken) begin
          rule_broken = 1'b1;
          checker_fail($sformatf("channel %0d runs CTL POS %0d cycles after a COMMIT with IMM[8] = 1, inside the %0d cycles that programs must keep free",
                                 channel, now - sent_commit, RULE_CYCLES));
        end
        if (ir[27:24] == FN_COMMIT) begin
          if (ir[8]) begin
            position_commit_t entry;
            entry.edge_number = now;
            entry.frame_from = any_commit;
            entry.position = pos;
            entry.maybe_sent = 1'b0;
            position_commits[channel].push_back(entry);
            sent_commit = now;
          end
          any_commit = now;
        end
      end
    end
  end

endmodule

// A partition's positions against the commits that sent them, and the frames
// at its result port with the cycle of each last beat.
module enc_part_watch
  import enc_tb_pkg::*;
  import enc_tb_config::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  part_id,
  input logic [63:0] res_data,
  input logic        res_valid,
  input logic        res_last,
  input logic        res_ready,
  input logic        pos_valid,
  input logic [1:0]  pos_chan,
  input logic [47:0] pos_data
);

  localparam int POSITION_CYCLES = 16;

  bit armed = 1'b0;
  bit in_frame = 1'b0;
  bit ready_held = 1'b1;
  part_frame_t current;

  initial
    part_watchers++;

  always @(negedge rst_n)
    armed = 1'b1;

  // A commit in the cycle just before the position may or may not be part of
  // it, so when older commits are waiting such a commit is kept, marked, and
  // may take the next position of its channel or none.
  function automatic void take_position(input int channel, input logic [47:0] value, input longint now);
    int waiting;
    bit older;
    bit found;
    logic [47:0] want;
    waiting = 0;
    older = 1'b0;
    found = 1'b0;
    want = '0;
    for (int i = 0; i < position_commits[channel].size(); i++)
      if (position_commits[channel][i].edge_number < now) begin
        if (waiting == 0)
          want = position_commits[channel][i].position;
        waiting++;
        if (position_commits[channel][i].position === value)
          found = 1'b1;
        if (position_commits[channel][i].edge_number < now - 1)
          older = 1'b1;
      end
    if (waiting == 0) begin
      checker_fail($sformatf("channel %0d: position %h on pos_* with no commit waiting", channel, value));
      return;
    end
    for (int i = position_commits[channel].size() - 1; i >= 0; i--)
      if (position_commits[channel][i].edge_number < now) begin
        if (older && position_commits[channel][i].edge_number == now - 1)
          position_commits[channel][i].maybe_sent = 1'b1;
        else
          position_commits[channel].delete(i);
      end
    if (found)
      positions_matched[channel]++;
    else
      checker_fail($sformatf("channel %0d: position %h on pos_*, POS was %h at the commit", channel, value, want));
  endfunction

  // a position is excused only by a reset or an OVERFLOW in its frame
  function automatic void check_waiting(input int channel, input longint now);
    while (position_commits[channel].size() > 0 && position_commits[channel][0].edge_number <= now - POSITION_CYCLES) begin
      position_commit_t entry;
      entry = position_commits[channel].pop_front();
      if (!entry.maybe_sent && overflow_edge[channel] < entry.frame_from)
        checker_fail($sformatf("channel %0d: no position on pos_* within %0d cycles of the commit at edge %0d",
                               channel, POSITION_CYCLES, entry.edge_number));
    end
  endfunction

  always @(posedge clk) begin
    longint now;
    int part;
    now = clock_edges;
    part = int'(part_id);
    if (rst_n !== 1'b1) begin
      in_frame = 1'b0;
      ready_held = 1'b1;
      for (int k = 0; k < PART_CHANNELS; k++)
        position_commits[PART_CHANNELS * part + k].delete();
    end else if (armed) begin
      if (sequencers_watched == CHANNELS) begin
        if (pos_valid === 1'b1)
          take_position(PART_CHANNELS * part + int'(pos_chan), pos_data, now);
        for (int k = 0; k < PART_CHANNELS; k++)
          check_waiting(PART_CHANNELS * part + k, now);
      end

      if (res_ready !== 1'b1)
        ready_held = 1'b0;
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (!in_frame) begin
          current.channel = int'(res_data[35:32]);
          current.length = int'(res_data[7:0]);
          in_frame = 1'b1;
        end
        if (res_last === 1'b1) begin
          current.last_edge = now;
          current.ready_held = ready_held;
          part_frames[part].push_back(current);
          in_frame = 1'b0;
          ready_held = 1'b1;
        end
      end
    end
  end

endmodule

// The crossing's answer. When the ring side completes a request whose answer
// the core side gave, it must carry that answer, whether or not the core side
// keeps a copy of it. An error with data 0 is also right while the core side
// is in reset or has just left it, because the ring side then answers by
// itself.
module enc_cdc_watch
  import enc_tb_config::*;
(
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic        ring_req,
  input logic        ring_done,
  input logic        ring_error,
  input logic [31:0] ring_rdata,
  input logic        clk,
  input logic        rst_n,
  input logic        core_req,
  input logic        core_done,
  input logic        core_error,
  input logic [31:0] core_rdata
);

  // ring cycles after the core reset's release in which the ring side may
  // still see the reset through its synchronizer
  localparam int RESET_RING_CYCLES = 4;

  string   path;
  bit      core_armed = 1'b0;
  bit      ring_armed = 1'b0;

  // core side
  bit          core_busy = 1'b0;
  realtime     core_req_at = 0;
  bit          answered = 1'b0;
  realtime     answer_req_at = 0;
  realtime     answer_at = 0;
  logic        answer_error;
  logic [31:0] answer_data;
  realtime     core_reset_change = -1.0e12;

  // ring side
  bit      pending = 1'b0;
  realtime ring_req_at = 0;
  realtime last_ring_edge = 0;
  realtime ring_period = 0;

  initial
    path = $sformatf("%m");

  always @(negedge rst_n) begin
    core_armed = 1'b1;
    core_busy = 1'b0;
    core_reset_change = $realtime;
  end

  always @(posedge rst_n)
    core_reset_change = $realtime;

  always @(negedge ring_rst_n) begin
    ring_armed = 1'b1;
    pending = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      core_busy = 1'b0;
    else if (core_armed) begin
      if (core_req === 1'b1 && !core_busy) begin
        core_busy = 1'b1;
        core_req_at = $realtime;
      end
      if (core_busy && core_done === 1'b1) begin
        answered = 1'b1;
        answer_error = core_error;
        answer_data = core_rdata;
        answer_req_at = core_req_at;
        answer_at = $realtime;
        core_busy = 1'b0;
      end
    end
  end

  always @(posedge ring_clk) begin
    realtime now;
    now = $realtime;
    if (last_ring_edge > 0)
      ring_period = now - last_ring_edge;
    last_ring_edge = now;
    if (ring_rst_n !== 1'b1)
      pending = 1'b0;
    else if (ring_armed) begin
      if (ring_done === 1'b1 && pending) begin
        bit from_core;
        bit core_reset;
        from_core = answered && answer_req_at > ring_req_at && answer_at < now;
        core_reset = rst_n !== 1'b1 || core_reset_change > ring_req_at - RESET_RING_CYCLES * ring_period;
        if (from_core && ring_error === answer_error && ring_rdata === answer_data)
          ;
        else if (core_reset && ring_error === 1'b1 && ring_rdata === 32'd0)
          ;
        else if (from_core)
          checker_fail($sformatf("%s: the ring side answered error %b data %h, the core side error %b data %h",
                                 path, ring_error, ring_rdata, answer_error, answer_data));
        else
          checker_fail($sformatf("%s: the ring side answered error %b data %h, and the core side gave no answer",
                                 path, ring_error, ring_rdata));
        pending = 1'b0;
      end
      if (ring_req === 1'b1 && !pending) begin
        pending = 1'b1;
        ring_req_at = now;
      end
    end
  end

endmodule

bind enc_top enc_size_watch #(.FOUND($bits(irq_o)), .WANT(enc_tb_pkg::CHANNELS), .WHAT("irq_o of enc_top")) u_irq_size ();
bind enc_top enc_size_watch #(.FOUND($bits(enc_clk_o)), .WANT(enc_tb_pkg::CHANNELS), .WHAT("enc_clk_o of enc_top")) u_clk_size ();
bind enc_top enc_size_watch #(.FOUND($bits(enc_data_i)), .WANT(enc_tb_pkg::CHANNELS), .WHAT("enc_data_i of enc_top")) u_data_size ();
bind enc_part enc_size_watch #(.FOUND($bits(start_i)), .WANT(enc_tb_pkg::PART_CHANNELS), .WHAT("start_i of enc_part")) u_start_size ();
bind enc_part enc_size_watch #(.FOUND($bits(irq_o)), .WANT(enc_tb_pkg::PART_CHANNELS), .WHAT("irq_o of enc_part")) u_irq_size ();
bind enc_part enc_size_watch #(.FOUND($bits(enc_clk_o)), .WANT(enc_tb_pkg::PART_CHANNELS), .WHAT("enc_clk_o of enc_part")) u_clk_size ();
bind enc_part enc_size_watch #(.FOUND($bits(pos_chan_o)), .WANT($clog2(enc_tb_pkg::PART_CHANNELS)), .WHAT("pos_chan_o of enc_part")) u_chan_size ();

bind enc_part enc_part_watch u_part_watch (
  .clk(clk), .rst_n(rst_n), .part_id(part_id),
  .res_data(res_data_o), .res_valid(res_valid_o), .res_last(res_last_o), .res_ready(res_ready_i),
  .pos_valid(pos_valid_o), .pos_chan(pos_chan_o), .pos_data(pos_data_o)
);

bind enc_seq enc_seq_watch u_rule_watch (
  .clk(clk), .rst_n(rst_n), .ir(ir), .ir_valid(ir_valid), .pos(pos), .overflow(overflow),
  .rx_shift(rx_shift)
);

bind enc_ring_cdc enc_cdc_watch u_answer_watch (
  .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), .ring_req(ring_req), .ring_done(ring_done),
  .ring_error(ring_error), .ring_rdata(ring_rdata), .clk(clk), .rst_n(rst_n), .core_req(core_req),
  .core_done(core_done), .core_error(core_error), .core_rdata(core_rdata)
);
