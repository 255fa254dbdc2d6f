module enc_crc (
  input  logic        clk,
  input  logic        rst_n,

  // from the sequencer
  input  logic        init_load,
  input  logic        update,
  input  logic        bit_in,
  input  logic        check_load,
  input  logic [31:0] rx_low,

  // settings
  input  logic [31:0] poly,
  input  logic [31:0] init_value,
  input  logic [31:0] xor_value,
  input  logic [5:0]  width,

  output logic [31:0] crc,
  output logic [31:0] check_value,
  output logic        crc_ok
);

  logic [31:0] mask;
  logic [4:0]  top;
  logic        feedback;
  logic [31:0] crc_shifted;

  // width 0 means 32
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      mask[i] = (width == 6'd0) | (width > 6'(i));
    end
  end

  assign top = ((width == 6'd0) | width[5]) ? 5'd31 : (width[4:0] - 5'd1);
  assign feedback = crc[top] ^ bit_in;
  assign crc_shifted = ({crc[30:0], 1'b0} ^ (poly & {32{feedback}})) & mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= '0;
    end else if (init_load) begin
      crc <= init_value & mask;
    end else if (update) begin
      crc <= crc_shifted;
    end
  end

  // check value and comparison
  assign check_value = (crc ^ xor_value) & mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_ok <= 1'b0;
    end else if (check_load) begin
      crc_ok <= (check_value == (rx_low & mask));
    end
  end

endmodule
