  // pin to branch: each channel's encoder answers the leading edge with a new
  // bit, landing at its own phase in the clock cycle (0.25 to 7.75 ns in
  // 0.5 ns steps). DELAY puts the tick in the cycle that begins when the bit
  // reaches the second synchronizer stage, which is the nominal case. The
  // figure is the worst count of clock edges from the enc_data_i change to
  // the enc_data_o change made by the first instruction of the branch.
  task automatic test_latency();
    int cables[2];
    int worst;
    int cases;
    int tick_offset;

    cables = '{0, 123};
    tick_offset = 0;
    void'($value$plusargs("tick_offset=%d", tick_offset));
    worst = 0;
    cases = 0;
    ring.write(broadcast_reg(REG_RATE), 32'h2000);
    ring.write(broadcast_reg(REG_LINECFG), {16'd0, CFG_IDLE_HIGH});

    foreach (cables[k]) begin
      for (int c = 0; c < CHANNELS; c++) begin
        encoder(c, MODE_TOGGLE, cables[k]);
        phase_ns[c] = 0.25 + 0.5 * c;
      end
      ring.write(broadcast_reg(REG_DELAY), 32'(cables[k] + 4 + tick_offset));
      cycles(4);

      for (int round = 0; round < 4; round++) begin
        logic new_bit;
        logic [31:0] words[$];
        new_bit = !enc_data_in[0];
        words = '{
          line(1'b1, 1'b1, 1'b1, !new_bit),
          line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 1),
          wait_for(EV_TICK, new_bit ? BR_ONE : BR_ZERO, 5),
          data_out(!new_bit),
          stop(),
          data_out(new_bit),
          stop()
        };
        load_broadcast(words);
        for (int c = 0; c < CHANNELS; c++)
          clear_events(c);
        for (int c = 0; c < CHANNELS; c++)
          start_channel(c);
        wait_all_stopped(0, CHANNELS - 1);
        cycles(cables[k] + 20);

        for (int c = 0; c < CHANNELS; c++) begin
          int latency;
          cases++;
          if (enc_data_out[c] !== new_bit || data_out_edges[c].size() == 0 || data_in_edges[c].size() != 1) begin
            fail($sformatf("pin to branch, channel %0d, cable %0d, phase %0.2f ns: branch on %b not taken (%0d input changes)",
                           c, cables[k], phase_ns[c], new_bit, data_in_edges[c].size()));
            continue;
          end
          latency = int'(data_out_edges[c][data_out_edges[c].size() - 1] - data_in_edges[c][0]);
          if (latency > worst)
            worst = latency;
          check(latency <= 6, $sformatf("pin to branch, channel %0d, cable %0d, phase %0.2f ns: %0d edges",
                                        c, cables[k], phase_ns[c], latency));
        end
      end
    end
    $display("pin to branch: %0d cases", cases);
    $display("FIGURE pin_to_branch_cycles %0d", worst);
  endtask
