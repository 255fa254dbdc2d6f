  // one program on one channel of each partition, and the identity registers
  task automatic test_smoke();
    logic [31:0] program_words[$];
    logic [31:0] value;
    bit ok;

    ring.read_expect(top_addr(TOP_ID), ID_VALUE, "ID");
    for (int p = 0; p < 4; p++)
      ring.read_expect(part_info_addr(p), {24'd0, 4'(PART_CHANNELS), 2'd0, 2'(p)}, "PART_INFO");

    program_words = '{
      data_out(1'b1),
      store(S_IMM, 16'hBEEF),
      ldi(4'd0, 16'h1234),
      ldi(4'd1, 16'h5678),
      store(S_R10),
      commit(8'h42),
      data_out(1'b0),
      stop()
    };
    for (int p = 0; p < 4; p++) begin
      load_program(PART_CHANNELS * p + p % PART_CHANNELS, program_words);
      start_channel(PART_CHANNELS * p + p % PART_CHANNELS);
    end
    for (int p = 0; p < 4; p++) begin
      results.wait_frames(PART_CHANNELS * p + p % PART_CHANNELS, 1, 2000, ok);
      check(ok, $sformatf("no frame from channel %0d", PART_CHANNELS * p + p % PART_CHANNELS));
    end
    for (int p = 0; p < 4; p++) begin
      int c;
      c = PART_CHANNELS * p + p % PART_CHANNELS;
      wait_stopped(c);
      if (results.frames[c].size() == 1) begin
        frame_t frame;
        frame = results.frames[c][0];
        check(frame.seq == 0 && frame.status == 8'h42 && frame.length == 2,
              $sformatf("channel %0d header seq %0d status %h length %0d", c, frame.seq, frame.status,
                        frame.length));
        if (frame.words.size() == 2)
          check(frame.words[0] == 32'h0000BEEF && frame.words[1] == 32'h56781234,
                $sformatf("channel %0d payload %h %h", c, frame.words[0], frame.words[1]));
      end
      check(data_out_edges[c].size() == 2, $sformatf("channel %0d: enc_data_o changed %0d times, expected 2",
                                                     c, data_out_edges[c].size()));
      check(distance(data_out_edges[c], 0, 1) == 6,
            $sformatf("channel %0d: six instructions took %0d cycles", c, distance(data_out_edges[c], 0, 1)));
      get_reg(c, REG_SEQ, value);
      check(value == 32'd1, $sformatf("channel %0d SEQ %0d after one commit", c, value));
    end
  endtask
