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

  input  logic [15:0] mask,

  // receive shift register
  input  logic [15:0] rx,
  input  logic        rx_shift,
  input  logic        rx_bit,
  input  logic        use_arriving,

  output logic        hit,
  output logic [7:0]  target
);

  logic [MATCH_ENTRIES-1:0]       enable;
  logic [MATCH_ENTRIES-1:0][15:0] value;
  logic [MATCH_ENTRIES-1:0][7:0]  dest;
  logic [MATCH_ENTRIES-1:0]       hits_now;
  logic [MATCH_ENTRIES-1:0]       hits_zero;
  logic [MATCH_ENTRIES-1:0]       hits_one;
  logic [4:0]                     first_now;
  logic [4:0]                     first_zero;
  logic [4:0]                     first_one;
  logic [4:0]                     result_now;
  logic [4:0]                     result_zero;
  logic [4:0]                     result_one;
  logic [4:0]                     chosen;
  logic                           shifted;
  logic                           shifted_bit;
  logic                           ahead;
  logic                           next_bit;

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

  // compare rx as it is and one bit further on, for each value of the new bit
  always_comb begin
    for (int i = 0; i < MATCH_ENTRIES; i++) begin
      logic upper;
      hits_now[i] = enable[i] & ~|((rx ^ value[i]) & mask);
      upper = enable[i] & ~|((rx[14:0] ^ value[i][15:1]) & mask[15:1]);
      hits_zero[i] = upper & ~(mask[0] & value[i][0]);
      hits_one[i] = upper & ~(mask[0] & ~value[i][0]);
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

  assign first_now = first_hit(hits_now);
  assign first_zero = first_hit(hits_zero);
  assign first_one = first_hit(hits_one);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_now <= '0;
      result_zero <= '0;
      result_one <= '0;
      shifted <= 1'b0;
      shifted_bit <= 1'b0;
    end else begin
      result_now <= first_now;
      result_zero <= first_zero;
      result_one <= first_one;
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
