// The resets run models the reset tree's skew here, because sign-off's own
// build of the bench may not reach inside the design. Only the builds of
// tb.mk hold this module. The run names the case in skew_mode before it
// asserts the reset.
module enc_reset_skew;

  // values of skew_mode, as in enc_test_resets.svh
  localparam int SKEW_TOP_RESPONSE = 1;
  localparam int SKEW_PART_RESPONSE = 2;
  localparam int SKEW_REQUEST = 3;

  // the crossing registers as they stood before the reset
  logic        top_error_before;
  logic        part_error_before;
  logic        write_before;
  logic [15:0] addr_before;
  logic [31:0] data_before;
  logic        part_write_before;

  // held values, static because a force follows its right-hand side
  logic        error_value;
  logic        write_value;
  logic [15:0] addr_value;
  logic [31:0] data_value;
  logic        part_write_value;

  always @(enc_tb.dut.u_ring.u_cdc.response_error)
    if (enc_tb.rst_n)
      top_error_before = enc_tb.dut.u_ring.u_cdc.response_error;

  always @(enc_tb.dut.u_part1.u_ring.u_cdc.response_error)
    if (enc_tb.rst_n)
      part_error_before = enc_tb.dut.u_part1.u_ring.u_cdc.response_error;

  always @(enc_tb.dut.u_ring.pending_write)
    if (enc_tb.ring_rst_n)
      write_before = enc_tb.dut.u_ring.pending_write;

  always @(enc_tb.dut.u_ring.pending_addr)
    if (enc_tb.ring_rst_n)
      addr_before = enc_tb.dut.u_ring.pending_addr;

  always @(enc_tb.dut.u_ring.pending_data)
    if (enc_tb.ring_rst_n)
      data_before = enc_tb.dut.u_ring.pending_data;

  always @(enc_tb.dut.u_part0.u_ring.pending_write)
    if (enc_tb.ring_rst_n)
      part_write_before = enc_tb.dut.u_part0.u_ring.pending_write;

  // rst_n with the response error flag of the node still old at the next
  // ring_clk edge, and the response data already cleared
  always @(negedge enc_tb.rst_n) begin
    int mode;
    logic error_after;
    mode = enc_tb.skew_mode;
    if (mode == SKEW_TOP_RESPONSE || mode == SKEW_PART_RESPONSE) begin
      #(0.01);
      error_after = mode == SKEW_TOP_RESPONSE ? enc_tb.dut.u_ring.u_cdc.response_error
                                              : enc_tb.dut.u_part1.u_ring.u_cdc.response_error;
      error_value = mode == SKEW_TOP_RESPONSE ? top_error_before : part_error_before;
      if (error_after !== error_value) begin
        if (mode == SKEW_TOP_RESPONSE)
          force enc_tb.dut.u_ring.u_cdc.response_error = error_value;
        else
          force enc_tb.dut.u_part1.u_ring.u_cdc.response_error = error_value;
        enc_tb.skew_forced++;
        @(posedge enc_tb.ring_clk);
        #(0.05);
        error_value = error_after;
        if (mode == SKEW_TOP_RESPONSE)
          release enc_tb.dut.u_ring.u_cdc.response_error;
        else
          release enc_tb.dut.u_part1.u_ring.u_cdc.response_error;
      end
    end
  end

  // ring_rst_n with the write flags still old at the next clk edge. At the
  // top node, bits 4 to 0 of the address and the data are still old and the
  // higher address bits already cleared. The broadcast flag of u_part0 is
  // already cleared.
  always @(negedge enc_tb.ring_rst_n) begin
    logic        write_after;
    logic [15:0] addr_after;
    logic [31:0] data_after;
    logic        part_write_after;
    bit          forced[4];
    if (enc_tb.skew_mode == SKEW_REQUEST) begin
      #(0.01);
      write_after = enc_tb.dut.u_ring.pending_write;
      addr_after = enc_tb.dut.u_ring.pending_addr;
      data_after = enc_tb.dut.u_ring.pending_data;
      part_write_after = enc_tb.dut.u_part0.u_ring.pending_write;
      forced = '{write_after !== write_before, addr_after !== addr_before, data_after !== data_before,
                 part_write_after !== part_write_before};
      write_value = write_before;
      addr_value = (addr_before & 16'h001F) | (addr_after & ~16'h001F);
      data_value = data_before;
      part_write_value = part_write_before;
      if (forced[0])
        force enc_tb.dut.u_ring.pending_write = write_value;
      if (forced[1])
        force enc_tb.dut.u_ring.pending_addr = addr_value;
      if (forced[2])
        force enc_tb.dut.u_ring.pending_data = data_value;
      if (forced[3])
        force enc_tb.dut.u_part0.u_ring.pending_write = part_write_value;
      if (forced.or()) begin
        enc_tb.skew_forced++;
        @(posedge enc_tb.clk);
        #(0.05);
        write_value = write_after;
        addr_value = addr_after;
        data_value = data_after;
        part_write_value = part_write_after;
        if (forced[0])
          release enc_tb.dut.u_ring.pending_write;
        if (forced[1])
          release enc_tb.dut.u_ring.pending_addr;
        if (forced[2])
          release enc_tb.dut.u_ring.pending_data;
        if (forced[3])
          release enc_tb.dut.u_part0.u_ring.pending_write;
      end
    end
  end

endmodule

bind enc_tb enc_reset_skew u_reset_skew ();
