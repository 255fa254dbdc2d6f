module enc_encoder
  import enc_tb_config::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic clk,
  input  logic line_clk,
  input  logic line_en,
  input  logic line_tx,
  output logic line_rx
);

  localparam int DEPTH = 512;
  localparam int LATENCY = 2;
  localparam int QUIET_END = 20;

  // engine outputs and encoder output by cycle
  logic   clk_history[DEPTH];
  logic   md_history[DEPTH];
  logic   out_history[DEPTH];
  longint sampled = -1;
  longint inputs_done = -1;
  longint outputs_done = -1;

  // changes of out waiting for their cycle
  longint change_at[$];
  logic   change_value[$];

  logic   out;
  logic   last_clk;
  bit     busy;
  int     rising;
  int     quiet;
  int     frame_bits;
  logic   frame[64];
  logic   pre;
  logic [5:0] command;
  logic   toggle_level;
  logic   last_md;
  bit     answering;
  longint request_start;
  longint busy_until;
  logic [9:0] request;

  initial begin
    line_rx = 1'b1;
    out = 1'b1;
    last_clk = 1'b1;
    busy = 1'b0;
    toggle_level = 1'b1;
    last_md = 1'b1;
  end

  function automatic int delay_in();
    return cable_cycles[CHANNEL] / 2;
  endfunction

  function automatic int delay_out();
    return cable_cycles[CHANNEL] - cable_cycles[CHANNEL] / 2;
  endfunction

  function automatic void schedule(input longint at, input logic value);
    change_at.push_back(at);
    change_value.push_back(value);
  endfunction

  // bit-serial, MSB first, as the CRC unit of the engine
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

  function automatic logic [31:0] position_of(input int frame_number, input int width);
    logic [63:0] value;
    value = 64'h1234567 * (CHANNEL + 1) + 64'h9E3779 * frame_number;
    return 32'(value & ((64'd1 << width) - 64'd1));
  endfunction

  function automatic bit crc_fault(input int frame_number);
    return (CHANNEL + frame_number) % 7 == 6;
  endfunction

  // frame contents by rising edge
  function automatic void build_frame(input int frame_number);
    logic [31:0] position;
    logic [31:0] crc;
    logic [31:0] gray;
    int p;
    foreach (frame[i])
      frame[i] = 1'b0;
    case (mode[CHANNEL])
      MODE_BISS: begin
        position = position_of(frame_number, 26);
        positions_sent[CHANNEL].push_back(48'(position));
        pre = 1'b1;
        frame_bits = 38;
        frame[0] = 1'b1;
        frame[1] = 1'b0;
        frame[2] = 1'b1;
        frame[3] = 1'b0;
        for (int i = 0; i < 26; i++)
          frame[4 + i] = position[25 - i];
        frame[30] = 1'b1;
        frame[31] = frame_number % 4 != 3;
        crc = 32'd0;
        for (int i = 4; i < 32; i++)
          crc = crc_step(crc, frame[i], 6, 32'h03);
        crc = crc ^ 32'h3F;
        for (int i = 0; i < 6; i++)
          frame[32 + i] = crc[5 - i];
        if (crc_fault(frame_number))
          frame[37] = !frame[37];
      end
      MODE_ENDAT: begin
        position = position_of(frame_number, 25);
        positions_sent[CHANNEL].push_back(48'(position));
        pre = 1'b0;
        frame_bits = 43;
        frame[10] = 1'b1;
        frame[11] = 1'b0;
        frame[12] = 1'b0;
        for (int i = 0; i < 25; i++)
          frame[13 + i] = position[i];
        crc = 32'h1F;
        for (int i = 11; i < 38; i++)
          crc = crc_step(crc, frame[i], 5, 32'h0B);
        crc = crc ^ 32'h1F;
        for (int i = 0; i < 5; i++)
          frame[38 + i] = crc[4 - i];
        if (crc_fault(frame_number))
          frame[42] = !frame[42];
      end
      MODE_SSI: begin
        position = position_of(frame_number, 25);
        positions_sent[CHANNEL].push_back(48'(position));
        gray = position ^ (position >> 1);
        pre = 1'b1;
        frame_bits = 25;
        for (int i = 0; i < 25; i++)
          frame[i] = gray[24 - i];
      end
      default: begin
        pre = 1'b1;
        frame_bits = pattern_bits[CHANNEL];
        for (int i = 0; i < frame_bits; i++)
          frame[i] = pattern[CHANNEL][frame_bits - 1 - i];
      end
    endcase
  endfunction

  // one character at 8 cycles a bit, start bit first
  function automatic void send_character(input longint at, input logic [7:0] value);
    schedule(at, 1'b0);
    for (int i = 0; i < 8; i++)
      schedule(at + 8 * (i + 1), value[i]);
    schedule(at + 72, 1'b1);
  endfunction

  function automatic void answer_request(input longint first, input int frame_number);
    logic [31:0] position;
    logic [7:0] bytes[6];
    logic [31:0] crc;
    logic [7:0] reversed;
    position = position_of(frame_number, 24);
    positions_sent[CHANNEL].push_back(48'(position));
    bytes[0] = 8'h02;
    bytes[1] = 8'h00;
    bytes[2] = position[7:0];
    bytes[3] = position[15:8];
    bytes[4] = position[23:16];
    crc = 32'd0;
    for (int b = 0; b < 5; b++)
      for (int i = 0; i < 8; i++)
        crc = crc_step(crc, bytes[b][i], 8, 32'h07);
    if (crc_fault(frame_number))
      crc[0] = !crc[0];
    for (int i = 0; i < 8; i++)
      reversed[i] = crc[7 - i];
    bytes[5] = reversed;
    for (int b = 0; b < 6; b++)
      send_character(first + 80 * b, bytes[b]);
  endfunction

  // the encoder's output in cycle n, from changes scheduled earlier
  function automatic void step_output(input longint n);
    int i;
    i = 0;
    while (i < change_at.size()) begin
      if (change_at[i] == n) begin
        out = change_value[i];
        change_at.delete(i);
        change_value.delete(i);
      end else
        i++;
    end
    out_history[n % DEPTH] = out;
  endfunction

  // what the encoder sees in cycle n
  function automatic void step_input(input longint n);
    longint index;
    logic seen_clk;
    logic md;
    bit edge_seen;
    index = n - delay_in();
    seen_clk = index >= 0 ? clk_history[index % DEPTH] : 1'b1;
    md = index >= 0 ? md_history[index % DEPTH] : 1'b1;
    edge_seen = n > 0 && seen_clk != last_clk;
    last_clk = seen_clk;

    case (mode[CHANNEL])
      MODE_BISS, MODE_ENDAT, MODE_SSI, MODE_PATTERN: begin
        if (edge_seen && !seen_clk && !busy) begin
          busy = 1'b1;
          rising = 0;
          quiet = 0;
          command = 6'd0;
          build_frame(frames_started[CHANNEL]);
          frames_started[CHANNEL]++;
          schedule(n + LATENCY, pre);
        end else if (busy) begin
          if (edge_seen && seen_clk) begin
            if (mode[CHANNEL] == MODE_ENDAT && rising >= 2 && rising <= 7)
              command = {command[4:0], md};
            if (mode[CHANNEL] == MODE_ENDAT && rising == 8 && command != 6'b000111) begin
              foreach (frame[i])
                frame[i] = 1'b0;
              requests_refused[CHANNEL]++;
            end
            schedule(n + LATENCY, rising < frame_bits ? frame[rising] : 1'b0);
            rising++;
          end
          if (edge_seen)
            quiet = 0;
          else if (seen_clk) begin
            quiet++;
            if (quiet == QUIET_END) begin
              busy = 1'b0;
              out = 1'b1;
              for (longint m = n; m <= outputs_done; m++)
                out_history[m % DEPTH] = 1'b1;
            end
          end
        end
      end
      MODE_TOGGLE: begin
        if (edge_seen && !seen_clk) begin
          toggle_level = !toggle_level;
          schedule(n + LATENCY, toggle_level);
        end
      end
      MODE_ASYNC: begin
        if (!busy) begin
          if (n > 0 && !md && last_md) begin
            busy = 1'b1;
            answering = 1'b0;
            request_start = n;
          end
        end else if (!answering) begin
          longint offset;
          offset = n - request_start - 4;
          if (offset >= 0 && offset % 8 == 0) begin
            request[offset / 8] = md;
            if (offset / 8 == 9) begin
              if (request[0] == 1'b0 && request[9] == 1'b1 && request[8:1] == 8'h02) begin
                answer_request(request_start + 88, frames_started[CHANNEL]);
                frames_started[CHANNEL]++;
                answering = 1'b1;
                busy_until = request_start + 88 + 480;
              end else begin
                requests_refused[CHANNEL]++;
                busy = 1'b0;
              end
            end
          end
        end else if (n >= busy_until)
          busy = 1'b0;
      end
      default: ;
    endcase
    last_md = md;
  endfunction

  // loopback: enc_data_i follows enc_data_o in the same cycle
  always @(line_tx) begin
    logic value;
    value = line_tx === 1'b0 ? 1'b0 : 1'b1;
    if (mode[CHANNEL] == MODE_LOOPBACK)
      fork
        begin
          #(phase_ns[CHANNEL]);
          line_rx = value;
        end
      join_none
  end

  int generation_seen = 0;

  // a new set-up starts the model idle, then each edge records the cycle it
  // ends and drives the input of the cycle it begins
  always @(posedge clk) begin
    logic value;
    if (generation[CHANNEL] != generation_seen) begin
      longint index;
      generation_seen = generation[CHANNEL];
      change_at.delete();
      change_value.delete();
      busy = 1'b0;
      out = 1'b1;
      toggle_level = 1'b1;
      last_md = 1'b1;
      // a new cable may be shorter, so the model restarts from this edge
      inputs_done = sampled + delay_in();
      index = inputs_done - delay_in();
      last_clk = index >= 0 ? clk_history[index % DEPTH] : 1'b1;
      for (longint n = outputs_done + 1; n <= sampled + DEPTH / 2; n++)
        out_history[n % DEPTH] = 1'b1;
      for (longint n = sampled - DEPTH / 2 + 1; n <= sampled; n++)
        if (n >= 0)
          out_history[n % DEPTH] = 1'b1;
      outputs_done = inputs_done;
    end
    sampled++;
    clk_history[sampled % DEPTH] = line_clk === 1'b0 ? 1'b0 : 1'b1;
    md_history[sampled % DEPTH] = line_en === 1'b1 ? line_tx === 1'b1 : 1'b1;
    while (inputs_done < sampled + delay_in()) begin
      inputs_done++;
      if (outputs_done < inputs_done) begin
        outputs_done++;
        step_output(outputs_done);
      end
      step_input(inputs_done);
    end
    while (outputs_done < sampled + 1) begin
      outputs_done++;
      step_output(outputs_done);
    end
    value = sampled + 1 - delay_out() >= 0 ? out_history[(sampled + 1 - delay_out()) % DEPTH] : 1'b1;
    if (mode[CHANNEL] != MODE_LOOPBACK)
      fork
      begin
        #(phase_ns[CHANNEL]);
        line_rx = value;
      end
    join_none
  end

endmodule
