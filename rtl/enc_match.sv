module enc_match
  import enc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // ring access, entry as {EN, TARGET, VALUE}
  input  logic        write,
  input  logic [3:0]  index,
  input  logic [24:0] wdata,
  output logic [24:0] rdata,

  // MATCH_MASK, its ring write and a SET with the new value
  input  logic [15:0] mask,
  input  logic        mask_write,
  input  logic        mask_set,
  input  logic [15:0] set_value,

  // receive shift register
  input  logic [15:0] rx,
  input  logic        rx_shift,
  input  logic        rx_bit,
  input  logic        rx_clear,
  input  logic        rx_wait,
  input  logic        use_arriving,

  output logic        hit,
  output logic [7:0]  target
);

  logic [MATCH_ENTRIES-1:0]       enable;
  logic [MATCH_ENTRIES-1:0][15:0] value;
  logic [MATCH_ENTRIES-1:0][7:0]  dest;
  logic [MATCH_ENTRIES-1:0]       hits_zero;
  logic [MATCH_ENTRIES-1:0]       hits_one;
  logic [4:0]                     first_zero;
  logic [4:0]                     first_one;
  logic [4:0]                     result_now;
  logic [4:0]                     result_zero;
  logic [4:0]                     result_one;
  logic [4:0]                     result_staged;
  logic [4:0]                     chosen;
  logic                           shifted;
  logic                           shifted_bit;
  logic                           ahead;
  logic                           next_bit;
  logic                           stale;
  logic                           cleared;
  logic                           compared_now;
  logic                           compare_ready;
  logic                           compare_now;
  logic [15:0]                    compare_mask;
  logic [14:0]                    operand;
  logic                           now_bit;

  // entries, each behind its own clock gate
  for (genvar i = 0; i < MATCH_ENTRIES; i++) begin : gen_entry
    logic entry_clk;

    enc_clock_gate u_gate (
      .clk(clk),
      .enable(write && index == 4'(i)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable[i] <= 1'b0;
        dest[i] <= '0;
        value[i] <= '0;
      end else begin
        enable[i] <= wdata[24];
        dest[i] <= wdata[23:16];
        value[i] <= wdata[15:0];
      end
    end
  end

  assign rdata = {enable[index], dest[index], value[index]};

  // One array compares rx one bit ahead, or rx as it stands to refresh
  // result_now after a write. The choice comes from registers only, never
  // from the shift of the same cycle. A refresh waits out a receive wait,
  // whose shift reloads result_now, and never runs twice in a row, so the
  // look-ahead results are at most two cycles old.
  assign compare_now = compare_ready & (mask_set | (stale & ~rx_wait));

  // A SET of MATCH_MASK compares with its new value already, so that both
  // forms are new from the second cycle after it. Where the look-ahead
  // results still hold the old mask, the SET compares rx as it stands and
  // the result waits in result_staged for a cycle. Otherwise it looks ahead
  // and result_now is refreshed next. A refresh in the cycle of a ring
  // write of MATCH_MASK compares with the written value, because a SET two
  // cycles later drops the refresh that the write asks for, and a dispatch
  // right after the SET must not see the mask from before the write.
  assign compare_mask = (mask_set & ~cleared) ? set_value : (mask_write ? wdata[15:0] : mask);
  assign operand = compare_now ? rx[15:1] : rx[14:0];

  // rx[0] takes the place of the new bit in the zero lane when comparing
  // rx as it stands, so first_zero is then the result for rx
  assign now_bit = compare_now & rx[0];

  always_comb begin
    for (int i = 0; i < MATCH_ENTRIES; i++) begin
      logic upper;
      upper = enable[i] & ~|((operand ^ value[i][15:1]) & compare_mask[15:1]);
      hits_zero[i] = upper & ~(compare_mask[0] & (value[i][0] ^ now_bit));
      hits_one[i] = upper & ~(compare_mask[0] & ~value[i][0]);
    end
  end

  // the lowest hitting entry wins; its number is registered and the target read after
  function automatic logic [4:0] first_hit(input logic [MATCH_ENTRIES-1:0] hits);
    logic [MATCH_ENTRIES-1:0][4:0] node;
    for (int i = 0; i < MATCH_ENTRIES; i++) begin
      node[i] = {hits[i], 4'(i)};
    end
    for (int span = 1; span < MATCH_ENTRIES; span = span * 2) begin
      for (int i = 0; i < MATCH_ENTRIES; i = i + 2 * span) begin
        node[i] = node[i][4] ? node[i] : node[i + span];
      end
    end
    return node[0];
  endfunction

  assign first_zero = first_hit(hits_zero);
  assign first_one = first_hit(hits_one);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_now <= '0;
      result_zero <= '0;
      result_one <= '0;
      result_staged <= '0;
      shifted <= 1'b0;
      shifted_bit <= 1'b0;
      stale <= 1'b0;
      cleared <= 1'b0;
      compared_now <= 1'b0;
      compare_ready <= 1'b0;
    end else begin
      if (!compare_now) begin
        result_zero <= first_zero;
        result_one <= first_one;
      end
      if (compare_now) begin
        result_staged <= first_zero;
      end

      // rx is 0 after a clear, so the zero result is also the one for rx as it stands
      if (cleared | (compare_now & ~mask_set)) begin
        result_now <= first_zero;
      end else if (shifted) begin
        result_now <= shifted_bit ? result_one : result_zero;
      end else if (compared_now) begin
        result_now <= result_staged;
      end

      // a SET after a clear leaves rx at 0, so the clear path serves it a cycle longer
      stale <= write | mask_write | ((mask_set | stale) & ~compare_now & ~cleared);
      cleared <= rx_clear | (cleared & mask_set);
      compared_now <= compare_now;
      compare_ready <= ~rx_shift & ~rx_clear & ~(cleared & mask_set) & ~compare_now;
      shifted <= rx_shift;
      shifted_bit <= rx_bit;
    end
  end

  // after a shift the bit shifted in picks the look-ahead result, and a
  // receive-and-dispatch picks it by the bit arriving now. shifted_bit copies
  // rx[0] after a shift to keep the compare fan-out off the branch path.
  assign ahead = use_arriving | shifted;
  assign next_bit = use_arriving ? rx_bit : shifted_bit;
  assign chosen = ahead ? (next_bit ? result_one : result_zero) : result_now;
  assign hit = chosen[4];
  assign target = dest[chosen[3:0]];

endmodule
