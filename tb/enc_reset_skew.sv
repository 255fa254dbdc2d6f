// The resets run models the reset tree's skew here, because sign-off's own
// build of the bench may not reach inside the design. Only the builds of
// tb.mk hold this module.
module enc_reset_skew;

  // held values, static because a force follows its right-hand side
  logic        error_value;
  logic        write_value;
  logic [15:0] addr_value;
  logic [31:0] data_value;
  logic        part_write_value;

  // rst_n with the response error flag of the node still old at the next
  // ring_clk edge, and the response data already cleared
  task automatic core_reset(input bit top_node);
    logic error_before;
    logic error_after;
    error_before = top_node ? enc_tb.dut.u_ring.u_cdc.response_error : enc_tb.dut.u_part1.u_ring.u_cdc.response_error;
    enc_tb.rst_n = 1'b0;
    #(0.01);
    error_after = top_node ? enc_tb.dut.u_ring.u_cdc.response_error : enc_tb.dut.u_part1.u_ring.u_cdc.response_error;
    if (error_after !== error_before) begin
      error_value = error_before;
      if (top_node)
        force enc_tb.dut.u_ring.u_cdc.response_error = error_value;
      else
        force enc_tb.dut.u_part1.u_ring.u_cdc.response_error = error_value;
      enc_tb.skew_forced++;
      @(posedge enc_tb.ring_clk);
      #(0.05);
      error_value = error_after;
      if (top_node)
        release enc_tb.dut.u_ring.u_cdc.response_error;
      else
        release enc_tb.dut.u_part1.u_ring.u_cdc.response_error;
    end
  endtask

  // ring_rst_n with the write flags still old at the next clk edge. At the
  // top node, bits 4 to 0 of the address and the data are still old and the
  // higher address bits already cleared. The broadcast flag of u_part0 is
  // already cleared.
  task automatic ring_reset();
    logic        write_before;
    logic [15:0] addr_before;
    logic [31:0] data_before;
    logic        part_write_before;
    logic        write_after;
    logic [15:0] addr_after;
    logic [31:0] data_after;
    logic        part_write_after;
    bit          forced[4];
    write_before = enc_tb.dut.u_ring.pending_write;
    addr_before = enc_tb.dut.u_ring.pending_addr;
    data_before = enc_tb.dut.u_ring.pending_data;
    part_write_before = enc_tb.dut.u_part0.u_ring.pending_write;
    enc_tb.ring_rst_n = 1'b0;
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
  endtask

endmodule

bind enc_tb enc_reset_skew u_reset_skew ();
