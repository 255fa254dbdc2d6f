diff --git a/tb/enc_encoder.sv b/tb/enc_encoder.sv
index 4a5fc48..ea23585 100644
--- a/tb/enc_encoder.sv
+++ b/tb/enc_encoder.sv
@@ -98,6 +98,7 @@ module enc_encoder
     case (mode[CHANNEL])
       MODE_BISS: begin
         position = position_of(frame_number, 26);
+        positions_sent[CHANNEL].push_back(48'(position));
         pre = 1'b1;
         frame_bits = 38;
         frame[0] = 1'b1;
@@ -119,6 +120,7 @@ module enc_encoder
       end
       MODE_ENDAT: begin
         position = position_of(frame_number, 25);
+        positions_sent[CHANNEL].push_back(48'(position));
         pre = 1'b0;
         frame_bits = 43;
         frame[10] = 1'b1;
@@ -137,6 +139,7 @@ module enc_encoder
       end
       MODE_SSI: begin
         position = position_of(frame_number, 25);
+        positions_sent[CHANNEL].push_back(48'(position));
         gray = position ^ (position >> 1);
         pre = 1'b1;
         frame_bits = 25;
@@ -166,6 +169,7 @@ module enc_encoder
     logic [31:0] crc;
     logic [7:0] reversed;
     position = position_of(frame_number, 24);
+    positions_sent[CHANNEL].push_back(48'(position));
     bytes[0] = 8'h02;
     bytes[1] = 8'h00;
     bytes[2] = position[7:0];
diff --git a/tb/enc_tb.sv b/tb/enc_tb.sv
index 111f4d0..c09b2ef 100644
--- a/tb/enc_tb.sv
+++ b/tb/enc_tb.sv
@@ -247,6 +247,9 @@ module enc_tb;
 
   bit verbose = $test$plusargs("verbose");
 
+  // test inputs, read from another folder with +cases=DIR
+  string cases_dir = "tests/cases";
+
   `include "enc_tb_steps.svh"
   `include "enc_tb_expect.svh"
   `include "enc_test_smoke.svh"
@@ -258,6 +261,7 @@ module enc_tb;
   `include "enc_test_snapshot.svh"
   `include "enc_test_workload.svh"
   `include "enc_test_control.svh"
+  `include "enc_test_position.svh"
 
   // run. Each test has an initial block of its own, so that the simulator
   // builds each as a routine of its own rather than one routine holding every
@@ -266,6 +270,7 @@ module enc_tb;
   bit setup_done = 1'b0;
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("cases=%s", cases_dir));
     foreach (mode[c]) begin
       mode[c] = MODE_QUIET;
       cable_cycles[c] = 0;
@@ -287,7 +292,9 @@ module enc_tb;
       "frames",
       "snapshot",
       "workload",
-      "control": setup_done = 1'b1;
+      "control",
+      "position",
+      "protocols": setup_done = 1'b1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -367,4 +374,20 @@ module enc_tb;
     end
   end
 
+  initial begin
+    wait (setup_done);
+    if (test_name == "position") begin
+      test_position();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (setup_done);
+    if (test_name == "protocols") begin
+      test_protocols();
+      finish_run();
+    end
+  end
+
 endmodule
diff --git a/tb/enc_tb_config.sv b/tb/enc_tb_config.sv
index c884754..2d1cba1 100644
--- a/tb/enc_tb_config.sv
+++ b/tb/enc_tb_config.sv
@@ -24,4 +24,7 @@ package enc_tb_config;
   int          frames_started[16];
   int          requests_refused[16];
 
+  // binary position of each frame a protocol model started, in order
+  logic [47:0] positions_sent[16][$];
+
 endpackage
diff --git a/tb/enc_tb_steps.svh b/tb/enc_tb_steps.svh
index fd62834..608c86e 100644
--- a/tb/enc_tb_steps.svh
+++ b/tb/enc_tb_steps.svh
@@ -84,6 +84,14 @@
   task automatic load_image(input int channel, input string path, output int length);
     logic [31:0] image[256];
     logic [31:0] words[$];
+    int file;
+    length = 0;
+    file = $fopen(path, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot read %s", path));
+      return;
+    end
+    $fclose(file);
     foreach (image[i])
       image[i] = 32'd0;
     $readmemh(path, image);
@@ -184,6 +192,7 @@
     mode[channel] = kind;
     cable_cycles[channel] = cable;
     frames_started[channel] = 0;
+    positions_sent[channel].delete();
     requests_refused[channel] = 0;
     generation[channel]++;
   endfunction
diff --git a/tb/enc_test_frames.svh b/tb/enc_test_frames.svh
index f53cdb0..79a2229 100644
--- a/tb/enc_test_frames.svh
+++ b/tb/enc_test_frames.svh
@@ -7,10 +7,10 @@
     longint lost;
 
     fresh_core();
-    load_expected("tests/cases/model/burst.exp");
+    load_expected({cases_dir, "/model/burst.exp"});
     for (int c = 0; c < CHANNELS; c++) begin
       results.forget(c);
-      load_image(c, "tests/cases/ucode/burst.hex", length);
+      load_image(c, {cases_dir, "/ucode/burst.hex"}, length);
       set_reg(c, REG_LINECFG, 32'h4);
       ring.write(top_addr(TOP_START_SEL + 13'(c)), 32'h8);
     end
@@ -34,9 +34,9 @@
     longint start;
 
     fresh_core();
-    load_expected("tests/cases/model/overflow.exp");
+    load_expected({cases_dir, "/model/overflow.exp"});
     results.forget(6);
-    load_image(6, "tests/cases/ucode/overflow.hex", length);
+    load_image(6, {cases_dir, "/ucode/overflow.hex"}, length);
     ring.write(top_addr(TOP_START_SEL + 13'd6), 32'h8);
     results.ready_mode = 2;
     start_channel(6);
@@ -73,9 +73,9 @@
     longint start;
 
     fresh_core();
-    load_expected("tests/cases/model/stop.exp");
+    load_expected({cases_dir, "/model/stop.exp"});
     results.forget(9);
-    load_image(9, "tests/cases/ucode/stop.hex", length);
+    load_image(9, {cases_dir, "/ucode/stop.hex"}, length);
     start_channel(9);
     start = edge_count;
     while (edge_count < start + 200)
diff --git a/tb/enc_test_position.svh b/tb/enc_test_position.svh
new file mode 100644
index 0000000..6c7fc0b
--- /dev/null
+++ b/tb/enc_test_position.svh
@@ -0,0 +1,237 @@
+  // +expect_raw makes both position runs expect the field as received, which
+  // is release 1.0's POS. The runs must then fail, which bench-bad shows.
+  bit expect_raw = $test$plusargs("expect_raw");
+
+  // POS from RX by the table of the position format
+  function automatic logic [47:0] converted_position(input logic [63:0] rx, input logic [7:0] imm);
+    int width;
+    bit reverse;
+    bit gray;
+    logic [47:0] field;
+    logic [47:0] value;
+    width = imm[5:0] == 6'd0 || imm[5:0] > 6'd48 ? 48 : int'(imm[5:0]);
+    reverse = imm[6] && !expect_raw;
+    gray = imm[7] && !expect_raw;
+    field = '0;
+    for (int i = 0; i < width; i++)
+      field[i] = reverse ? rx[width - 1 - i] : rx[i];
+    value = '0;
+    for (int i = 0; i < width; i++) begin
+      value[i] = field[i];
+      if (gray)
+        for (int j = i + 1; j < width; j++)
+          value[i] = value[i] ^ field[j];
+    end
+    return value;
+  endfunction
+
+  // Every IMM[7:0] of CTL POS, twice over two rounds, on 64 received bits that
+  // differ per channel and round. The first case follows the last shift at
+  // once. Each case commits POS in the cycle after POS, then stores both halves
+  // in a frame of their own.
+  localparam int POSITION_CASES = 22;
+  localparam int POSITION_FIRST = 6;
+  localparam int POSITION_STRIDE = 7;
+
+  function automatic logic [63:0] position_pattern(input int channel, input int round);
+    logic [63:0] value;
+    value = 64'h9E37_79B9_7F4A_7C15 * 64'(2 * channel + round + 1);
+    value = value ^ (value >> 29);
+    value = value * 64'hBF58_476D_1CE4_E5B9;
+    return value ^ (value >> 32);
+  endfunction
+
+  function automatic logic [7:0] position_code(input int channel, input int round, input int index);
+    return 8'(POSITION_CASES * channel + index + 128 * round);
+  endfunction
+
+  task automatic test_position();
+    logic [31:0] words[$];
+
+    fresh_channels(CFG_AUTO | CFG_IDLE_HIGH | CFG_SEDGE);
+    words = '{
+      ctl(FN_RXCLR),
+      line(1'b0, 1'b0, 1'b0, 1'b0, G_START, 64),
+      ldi(4'd0, 16'd63),
+      wait_for(EV_TICK, BR_NEVER, 0, 1'b1),
+      djnz(0, 3),
+      wait_for(EV_TICK, BR_NEVER, 0, 1'b1)
+    };
+    for (int k = 0; k < POSITION_CASES; k++) begin
+      words.push_back(ctl(FN_POS));
+      words.push_back(commit(8'(k), 1'b1));
+      words.push_back(store(S_POS_LOW));
+      words.push_back(store(S_POS_HIGH));
+      words.push_back(commit(8'h80 | 8'(k)));
+      words.push_back(ldi(D_TIMER, 16'd12));
+      words.push_back(wait_for(EV_TIMER));
+    end
+    words.push_back(stop());
+    load_broadcast(words);
+    ring.write(broadcast_reg(REG_RATE), 32'h2000);
+    ring.write(broadcast_reg(REG_DELAY), 32'd5);
+
+    for (int round = 0; round < 2; round++) begin
+      logic [47:0] last[SLOTS];
+
+      // codes and received bits of the round
+      for (int c = 0; c < CHANNELS; c++) begin
+        for (int k = 0; k < POSITION_CASES; k++)
+          ring.write(imem_addr(c, POSITION_FIRST + POSITION_STRIDE * k),
+                     ctl(FN_POS, {8'd0, position_code(c, round, k)}));
+        pattern_encoder(c, position_pattern(c, round), 64);
+        results.forget(c);
+      end
+      start_all_and_wait(2500, 2 * POSITION_CASES);
+      cycles(20);
+
+      for (int c = 0; c < CHANNELS; c++) begin
+        logic [63:0] rx;
+        logic [31:0] low;
+        logic [31:0] high;
+        logic [31:0] status;
+        int wrong;
+        string first;
+
+        wait_stopped(c);
+        rx = position_pattern(c, round);
+        get_reg(c, REG_RX_LOW, low);
+        get_reg(c, REG_RX_HIGH, high);
+        check({high, low} == rx, $sformatf("position round %0d: channel %0d RX is %h_%h, the encoder sent %h",
+                                           round, c, high, low, rx));
+        get_reg(c, REG_STATUS, status);
+        check(!status[ST_OVERFLOW], $sformatf("position round %0d: channel %0d overflowed", round, c));
+        if (results.frames[c].size() != 2 * POSITION_CASES) begin
+          fail($sformatf("position round %0d: channel %0d delivered %0d frames, expected %0d",
+                         round, c, results.frames[c].size(), 2 * POSITION_CASES));
+          continue;
+        end
+
+        // each case: the frame of the commit and the frame of the stores
+        wrong = 0;
+        first = "";
+        for (int k = 0; k < POSITION_CASES; k++) begin
+          logic [7:0] code;
+          logic [47:0] want;
+          frame_t sent;
+          frame_t stored;
+          code = position_code(c, round, k);
+          want = converted_position(rx, code);
+          sent = results.frames[c][2 * k];
+          stored = results.frames[c][2 * k + 1];
+          if (sent.status != k || sent.length != 0 || stored.status != (8'h80 | k) || stored.length != 2 ||
+              stored.seq != sent.seq + 1 || stored.words[0] != want[31:0] || stored.words[1] != {16'd0, want[47:32]}) begin
+            if (wrong == 0)
+              first = $sformatf("IMM %h gives stored %h_%h (status %h, %0d words), expected %h",
+                                code, stored.words.size() > 1 ? stored.words[1] : 32'd0,
+                                stored.words.size() > 0 ? stored.words[0] : 32'd0, 8'(stored.status),
+                                stored.length, want);
+            wrong++;
+          end
+        end
+        check(wrong == 0, $sformatf("position round %0d: channel %0d RX %h, %0d of %0d cases wrong, first %s", round,
+                                    c, rx, wrong, POSITION_CASES, first));
+
+        // POS as the ring reads it, after the last case
+        last[c] = converted_position(rx, position_code(c, round, POSITION_CASES - 1));
+        get_reg(c, REG_POS_LOW, low);
+        get_reg(c, REG_POS_HIGH, high);
+        check(low == last[c][31:0] && high == {16'd0, last[c][47:32]},
+              $sformatf("position round %0d: channel %0d POS reads %h_%h, expected %h", round, c, high, low, last[c]));
+      end
+
+      ring.write(top_addr(TOP_SNAP_CTRL), 32'h100);
+      for (int c = 0; c < CHANNELS; c++) begin
+        logic [31:0] low;
+        logic [31:0] high;
+        ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c)), low);
+        ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c + 1)), high);
+        check(low == last[c][31:0] && high == {16'd0, last[c][47:32]},
+              $sformatf("position round %0d: SNAP_POS[%0d] is %h_%h, expected %h", round, c, high, low, last[c]));
+      end
+    end
+  endtask
+
+  // The protocol programs against their encoders, four frames a channel. Every
+  // stored POS and the snapshot of the committed positions must be the binary
+  // position that the encoder sent.
+  localparam int PROTOCOL_FRAMES = 4;
+
+  // the field as it arrives, LSB first for EnDat 2.2 and asynchronous, Gray code for SSI
+  function automatic logic [47:0] received_field(input int protocol, input logic [47:0] position);
+    logic [47:0] field;
+    field = position;
+    case (protocol)
+      1: for (int i = 0; i < 25; i++)
+           field[i] = position[24 - i];
+      2: field = position ^ (position >> 1);
+      3: for (int i = 0; i < 24; i++)
+           field[i] = position[23 - i];
+      default: ;
+    endcase
+    return field;
+  endfunction
+
+  function automatic logic [47:0] protocol_position(input int channel, input int frame);
+    logic [47:0] position;
+    position = positions_sent[channel][frame];
+    return expect_raw ? received_field(channel % 4, position) : position;
+  endfunction
+
+  task automatic test_protocols();
+    logic [31:0] stamp;
+    logic [47:0] last[SLOTS];
+    bit good_seen[SLOTS];
+    longint first;
+
+    results.ready_mode = 0;
+    setup_workload();
+    first = edge_count + 100;
+    for (int f = 0; f < PROTOCOL_FRAMES; f++)
+      raise_trigger(0, first + 1000 * f, 4, stamp);
+    while (edge_count < first + 1000 * PROTOCOL_FRAMES + 500)
+      @(negedge clk);
+
+    for (int c = 0; c < CHANNELS; c++) begin
+      int protocol;
+      protocol = c % 4;
+      good_seen[c] = 1'b0;
+      if (results.frames[c].size() != PROTOCOL_FRAMES || positions_sent[c].size() != PROTOCOL_FRAMES) begin
+        fail($sformatf("protocols: channel %0d delivered %0d frames, its encoder sent %0d", c,
+                       results.frames[c].size(), positions_sent[c].size()));
+        continue;
+      end
+      for (int f = 0; f < PROTOCOL_FRAMES; f++) begin
+        frame_t frame;
+        logic [47:0] want;
+        bit fault;
+        frame = results.frames[c][f];
+        fault = protocol != 2 && (c + f) % 7 == 6;
+        want = protocol_position(c, f);
+        if (frame.length != 4 || frame.status != {4'(protocol + 1), 3'd0, !fault}) begin
+          fail($sformatf("protocols: channel %0d frame %0d has status %h and %0d words", c, f, 8'(frame.status),
+                         frame.length));
+          continue;
+        end
+        check(frame.words[1] == want[31:0],
+              $sformatf("protocols: channel %0d frame %0d stored POS %h, expected %h", c, f, frame.words[1], want));
+        if (!fault) begin
+          last[c] = want;
+          good_seen[c] = 1'b1;
+        end
+      end
+    end
+
+    ring.write(top_addr(TOP_SNAP_CTRL), 32'h100);
+    for (int c = 0; c < CHANNELS; c++) begin
+      logic [31:0] low;
+      logic [31:0] high;
+      if (!good_seen[c])
+        continue;
+      ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c)), low);
+      ring.read(top_addr(TOP_SNAP_POS + 13'(2 * c + 1)), high);
+      check(low == last[c][31:0] && high == {16'd0, last[c][47:32]},
+            $sformatf("protocols: SNAP_POS[%0d] is %h_%h, expected %h from the last good frame", c, high, low,
+                      last[c]));
+    end
+  endtask
diff --git a/tb/enc_test_sequencer.svh b/tb/enc_test_sequencer.svh
index e77c593..f9547e3 100644
--- a/tb/enc_test_sequencer.svh
+++ b/tb/enc_test_sequencer.svh
@@ -6,9 +6,9 @@
     longint lost;
 
     fresh_core();
-    load_expected("tests/cases/model/waits.exp");
+    load_expected({cases_dir, "/model/waits.exp"});
     results.forget(0);
-    load_image(0, "tests/cases/ucode/waits.hex", length);
+    load_image(0, {cases_dir, "/ucode/waits.hex"}, length);
     set_reg(0, REG_LINECFG, 32'h4);
     ring.write(top_addr(TOP_START_SEL), 32'h8);
     pulse_trigger(0, stamp);
@@ -27,9 +27,9 @@
     longint lost;
 
     fresh_core();
-    load_expected("tests/cases/model/dispatch.exp");
+    load_expected({cases_dir, "/model/dispatch.exp"});
     results.forget(0);
-    load_image(0, "tests/cases/ucode/dispatch.hex", length);
+    load_image(0, {cases_dir, "/ucode/dispatch.hex"}, length);
     for (int i = 0; i < 16; i++)
       ring.write(match_addr(0, i), 32'h0);
     ring.write(match_addr(0, 0), match_entry(1'b1, 8'hF0, 16'h0001));
diff --git a/tb/enc_test_snapshot.svh b/tb/enc_test_snapshot.svh
index 063c4ac..97c3b15 100644
--- a/tb/enc_test_snapshot.svh
+++ b/tb/enc_test_snapshot.svh
@@ -31,7 +31,7 @@
     longint first;
     time released;
 
-    load_expected("tests/cases/model/workload.exp");
+    load_expected({cases_dir, "/model/workload.exp"});
     results.ready_mode = 2;
     setup_workload();
     ring.write(top_addr(TOP_IRQ_ENABLE), 32'(ALL_MASK));
diff --git a/tb/enc_test_workload.svh b/tb/enc_test_workload.svh
index 11c625f..a1b276b 100644
--- a/tb/enc_test_workload.svh
+++ b/tb/enc_test_workload.svh
@@ -24,7 +24,7 @@
     names = '{"biss", "endat", "ssi", "async"};
     modes = '{MODE_BISS, MODE_ENDAT, MODE_SSI, MODE_ASYNC};
     for (int c = 0; c < CHANNELS; c++) begin
-      load_image(c, {"tests/cases/ucode/", names[c % 4], ".hex"}, length);
+      load_image(c, {cases_dir, "/ucode/", names[c % 4], ".hex"}, length);
       encoder(c, modes[c % 4], workload_cable(c));
     end
     for (int c = 0; c < CHANNELS; c++)
@@ -47,7 +47,7 @@
     int good_channels;
     int matched;
 
-    expected_path = "tests/cases/model/workload.exp";
+    expected_path = {cases_dir, "/model/workload.exp"};
     void'($value$plusargs("expected=%s", expected_path));
     load_expected(expected_path);
     results.ready_mode = 0;
diff --git a/tb/tb.mk b/tb/tb.mk
index 03589e4..059cc5b 100644
--- a/tb/tb.mk
+++ b/tb/tb.mk
@@ -14,7 +14,7 @@ TB_CELLS := tb/sg13g2_slgcp_1.sv
 # the design's registers and memories from random values.
 TB_RUNS := test=smoke test=ring test=resets test=resets,verilator+rand+reset+2,verilator+seed+5 \
 	test=sequencer test=latency test=frames test=snapshot test=workload \
-	test=control,limit_us=4000
+	test=control,limit_us=4000 test=position test=protocols
 
 .PHONY: bench bench-build bench-four-state bench-bad
 
diff --git a/tests/cases/tb/position_raw.args b/tests/cases/tb/position_raw.args
new file mode 100644
index 0000000..f1ff128
--- /dev/null
+++ b/tests/cases/tb/position_raw.args
@@ -0,0 +1 @@
++test=position +expect_raw
diff --git a/tests/cases/tb/protocols_raw.args b/tests/cases/tb/protocols_raw.args
new file mode 100644
index 0000000..0ef4758
--- /dev/null
+++ b/tests/cases/tb/protocols_raw.args
@@ -0,0 +1 @@
++test=protocols +expect_raw
diff --git a/tests/cases/tb/workload_flipped_bit.exp b/tests/cases/tb/workload_flipped_bit.exp
index 8375f55..c63174f 100644
--- a/tests/cases/tb/workload_flipped_bit.exp
+++ b/tests/cases/tb/workload_flipped_bit.exp
@@ -8,30 +8,30 @@ frame 0 4 11 4 4 132 9 00000003 039c234b 9c234bfc 00000135
 frame 0 5 11 4 5 132 9 00000003 003a5ac4 3a5ac4cf 00000135
 frame 0 6 10 4 6 132 9 00000003 00d8923d d8923ddc 00000135
 frame 0 7 11 4 7 132 9 00000003 0176c9b6 76c9b69c 00000135
-frame 1 0 21 4 0 167 9 00000003 00e6a2c4 1cd4588b 0000016a
-frame 1 1 21 4 1 167 9 00000003 01c4864e 3890c9df 0000016a
-frame 1 2 21 4 2 167 9 00000003 00073e83 00e7d06e 0000016a
-frame 1 3 21 4 3 167 9 00000003 01391908 2723211a 0000016a
-frame 1 4 21 4 4 167 9 00000003 009a2dfa 1345bf4f 0000016a
-frame 1 5 20 4 5 167 9 00000003 01a80b75 35016eb0 0000016a
-frame 1 6 21 4 6 167 9 00000003 004bd7bf 097af7ee 0000016a
-frame 1 7 21 4 7 167 9 00000003 0171e0b2 2e3c165b 0000016a
-frame 2 0 31 4 0 e4 9 00000003 01dd382f 01dd382f 000000e7
-frame 2 1 31 4 1 e4 9 00000003 000c0479 000c0479 000000e7
-frame 2 2 31 4 2 e4 9 00000003 00f520b4 00f520b4 000000e7
-frame 2 3 31 4 3 e4 9 00000003 01e64df0 01e64df0 000000e7
-frame 2 4 31 4 4 e4 9 00000003 0113f915 0113f915 000000e7
-frame 2 5 31 4 5 e4 9 00000003 00c0975b 00c0975b 000000e7
-frame 2 6 31 4 6 e4 9 00000003 0190938e 0190938e 000000e7
-frame 2 7 31 4 7 e4 9 00000003 0163fec6 0163fec6 000000e7
-frame 3 0 41 4 0 25e 9 00000003 0039a8b1 39a8b1bd 00000261
-frame 3 1 41 4 1 25e 9 00000003 00a8b2d4 a8b2d496 00000261
-frame 3 2 41 4 2 25e 9 00000003 00712193 7121938f 00000261
-frame 3 3 40 4 3 25e 9 00000003 00e03de6 e03de6ab 00000261
-frame 3 4 41 4 4 25e 9 00000003 0001cfa0 01cfa0e4 00000261
-frame 3 5 41 4 5 25e 9 00000003 009f5425 9f542585 00000261
-frame 3 6 41 4 6 25e 9 00000003 004e4642 4e46428e 00000261
-frame 3 7 41 4 7 25e 9 00000003 00d79907 d79907b8 00000261
+frame 1 0 21 4 0 167 9 00000003 00468ace 1cd4588b 0000016a
+frame 1 1 21 4 1 167 9 00000003 00e4c247 3890c9df 0000016a
+frame 1 2 21 4 2 167 9 00000003 0182f9c0 00e7d06e 0000016a
+frame 1 3 21 4 3 167 9 00000003 00213139 2723211a 0000016a
+frame 1 4 21 4 4 167 9 00000003 00bf68b2 1345bf4f 0000016a
+frame 1 5 20 4 5 167 9 00000003 015da02b 35016eb0 0000016a
+frame 1 6 21 4 6 167 9 00000003 01fbd7a4 097af7ee 0000016a
+frame 1 7 21 4 7 167 9 00000003 009a0f1d 2e3c165b 0000016a
+frame 2 0 31 4 0 e4 9 00000003 0169d035 01dd382f 000000e7
+frame 2 1 31 4 1 e4 9 00000003 000807ae 000c0479 000000e7
+frame 2 2 31 4 2 e4 9 00000003 00a63f27 00f520b4 000000e7
+frame 2 3 31 4 3 e4 9 00000003 014476a0 01e64df0 000000e7
+frame 2 4 31 4 4 e4 9 00000003 01e2ae19 0113f915 000000e7
+frame 2 5 31 4 5 e4 9 00000003 0080e592 00c0975b 000000e7
+frame 2 6 31 4 6 e4 9 00000003 011f1d0b 0190938e 000000e7
+frame 2 7 31 4 7 e4 9 00000003 01bd5484 0163fec6 000000e7
+frame 3 0 41 4 0 25e 9 00000003 008d159c 39a8b1bd 00000261
+frame 3 1 41 4 1 25e 9 00000003 002b4d15 a8b2d496 00000261
+frame 3 2 41 4 2 25e 9 00000003 00c9848e 7121938f 00000261
+frame 3 3 40 4 3 25e 9 00000003 0067bc07 e03de6ab 00000261
+frame 3 4 41 4 4 25e 9 00000003 0005f380 01cfa0e4 00000261
+frame 3 5 41 4 5 25e 9 00000003 00a42af9 9f542585 00000261
+frame 3 6 41 4 6 25e 9 00000003 00426272 4e46428e 00000261
+frame 3 7 41 4 7 25e 9 00000003 00e099eb d79907b8 00000261
 frame 4 0 11 4 0 15e 9 00000003 01b05b03 b05b03c4 00000161
 frame 4 1 11 4 1 15e 9 00000003 024e927c 4e927ccb 00000161
 frame 4 2 10 4 2 15e 9 00000003 02ecc9f5 ecc9f5d0 00000161
@@ -40,30 +40,30 @@ frame 4 4 11 4 4 15e 9 00000003 002938e7 2938e7d6 00000161
 frame 4 5 11 4 5 15e 9 00000003 00c77060 c77060f4 00000161
 frame 4 6 11 4 6 15e 9 00000003 0165a7d9 65a7d9d0 00000161
 frame 4 7 11 4 7 15e 9 00000003 0203df52 03df5295 00000161
-frame 5 0 21 4 0 193 9 00000003 00ac0b96 158172d3 00000196
-frame 5 1 20 4 1 193 9 00000003 018fd71d 31fae3ae 00000196
-frame 5 2 21 4 2 193 9 00000003 0075e010 0ebc021f 00000196
-frame 5 3 21 4 3 193 9 00000003 0156c4ea 2ad89d5f 00000196
-frame 5 4 21 4 4 193 9 00000003 00e4fc65 1c9f8cac 00000196
-frame 5 5 21 4 5 193 9 00000003 01c75aaf 38eb55fd 00000196
-frame 5 6 21 4 6 193 9 00000003 00056e22 00adc45f 00000196
-frame 5 7 21 4 7 193 9 00000003 013a49c9 27493923 00000196
-frame 6 0 31 4 0 111 9 00000003 010d9739 010d9739 00000114
-frame 6 1 31 4 1 111 9 00000003 00df93ef 00df93ef 00000114
-frame 6 2 31 4 2 111 9 00000003 01aafea2 01aafea2 00000114
-frame 6 3 31 4 3 111 9 00000003 01394a22 01394a22 00000114
-frame 6 4 31 4 4 111 9 00000003 0058226f 0058226f 00000114
-frame 6 5 31 4 5 111 9 00000003 018b06b9 018b06b9 00000114
-frame 6 6 31 4 6 111 9 00000003 017a2bf4 017a2bf4 00000114
-frame 6 7 31 4 7 111 9 00000003 006f5f30 006f5f30 00000114
-frame 7 0 41 4 0 28b 9 00000003 001cd458 1cd458f1 0000028e
-frame 7 1 41 4 1 28b 9 00000003 008d461d 8d461d24 0000028e
-frame 7 2 41 4 2 28b 9 00000003 0054596a 54596ae7 0000028e
-frame 7 3 41 4 3 28b 9 00000003 00c58b2f c58b2f69 0000028e
-frame 7 4 41 4 4 28b 9 00000003 003890c9 3890c9e8 0000028e
-frame 7 5 41 4 5 28b 9 00000003 00a9028c a9028c3d 0000028e
-frame 7 6 40 4 6 28b 9 00000003 00701ef3 701ef3f8 0000028e
-frame 7 7 41 4 7 28b 9 00000003 00e1f5b6 e1f5b633 0000028e
+frame 5 0 21 4 0 193 9 00000003 00d3a06a 158172d3 00000196
+frame 5 1 20 4 1 193 9 00000003 0171d7e3 31fae3ae 00000196
+frame 5 2 21 4 2 193 9 00000003 00100f5c 0ebc021f 00000196
+frame 5 3 21 4 3 193 9 00000003 00ae46d5 2ad89d5f 00000196
+frame 5 4 21 4 4 193 9 00000003 014c7e4e 1c9f8cac 00000196
+frame 5 5 21 4 5 193 9 00000003 01eab5c7 38eb55fd 00000196
+frame 5 6 21 4 6 193 9 00000003 0088ed40 00adc45f 00000196
+frame 5 7 21 4 7 193 9 00000003 012724b9 27493923 00000196
+frame 6 0 31 4 0 111 9 00000003 01f6e5d1 010d9739 00000114
+frame 6 1 31 4 1 111 9 00000003 00951d4a 00df93ef 00000114
+frame 6 2 31 4 2 111 9 00000003 013354c3 01aafea2 00000114
+frame 6 3 31 4 3 111 9 00000003 01d18c3c 01394a22 00000114
+frame 6 4 31 4 4 111 9 00000003 006fc3b5 0058226f 00000114
+frame 6 5 31 4 5 111 9 00000003 010dfb2e 018b06b9 00000114
+frame 6 6 31 4 6 111 9 00000003 01ac32a7 017a2bf4 00000114
+frame 6 7 31 4 7 111 9 00000003 004a6a20 006f5f30 00000114
+frame 7 0 41 4 0 28b 9 00000003 001a2b38 1cd458f1 0000028e
+frame 7 1 41 4 1 28b 9 00000003 00b862b1 8d461d24 0000028e
+frame 7 2 41 4 2 28b 9 00000003 00569a2a 54596ae7 0000028e
+frame 7 3 41 4 3 28b 9 00000003 00f4d1a3 c58b2f69 0000028e
+frame 7 4 41 4 4 28b 9 00000003 0093091c 3890c9e8 0000028e
+frame 7 5 41 4 5 28b 9 00000003 00314095 a9028c3d 0000028e
+frame 7 6 40 4 6 28b 9 00000003 00cf780e 701ef3f8 0000028e
+frame 7 7 41 4 7 28b 9 00000003 006daf87 e1f5b633 0000028e
 frame 8 0 11 4 0 18b 9 00000003 023d709f 3d709fcc 0000018e
 frame 8 1 11 4 1 18b 9 00000003 02dba818 dba818f5 0000018e
 frame 8 2 11 4 2 18b 9 00000003 0379df91 79df91cc 0000018e
@@ -72,27 +72,27 @@ frame 8 4 11 4 4 18b 9 00000003 00b64e83 b64e83e0 0000018e
 frame 8 5 10 4 5 18b 9 00000003 015485fc 5485fccf 0000018e
 frame 8 6 11 4 6 18b 9 00000003 01f2bd75 f2bd75e8 0000018e
 frame 8 7 11 4 7 18b 9 00000003 0290f4ee 90f4eebb 0000018e
-frame 9 0 21 4 0 1c0 9 00000003 00c0da0d 181b41a3 000001c3
-frame 9 1 21 4 1 1c0 9 00000003 01fd6eff 3faddfe4 000001c3
-frame 9 2 21 4 2 1c0 9 00000003 003e4972 07c92e5e 000001c3
-frame 9 3 21 4 3 1c0 9 00000003 011c75b9 238eb72a 000001c3
-frame 9 4 20 4 4 1c0 9 00000003 00af9337 15f266ec 000001c3
-frame 9 5 21 4 5 1c0 9 00000003 018da7dc 31b4fb88 000001c3
-frame 9 6 21 4 6 1c0 9 00000003 007680d1 0ed01a2a 000001c3
-frame 9 7 21 4 7 1c0 9 00000003 0154b85b 2a970b79 000001c3
-frame a 0 31 4 0 13d 9 00000003 00c206db 00c206db 00000140
-frame a 1 31 4 1 13d 9 00000003 01b32b95 01b32b95 00000140
-frame a 2 31 4 2 13d 9 00000003 01205f70 01205f70 00000140
-frame a 3 31 4 3 13d 9 00000003 0071f134 0071f134 00000140
-frame a 4 31 4 4 13d 9 00000003 0082b5f9 0082b5f9 00000140
-frame a 5 31 4 5 13d 9 00000003 015698af 015698af 00000140
-frame a 6 31 4 6 13d 9 00000003 0025ec62 0025ec62 00000140
-frame a 7 31 4 7 13d 9 00000003 00bcc062 00bcc062 00000140
-frame b 0 41 4 0 2b8 9 00000003 002b02e5 2b02e5f8 000002bb
-frame b 1 41 4 1 2b8 9 00000003 00b21ea2 b21ea212 000002bb
-frame b 2 40 4 2 2b8 9 00000003 0063f5c7 63f5c7bf 000002bb
-frame b 3 41 4 3 2b8 9 00000003 00fce781 fce781f8 000002bb
-frame b 4 41 4 4 2b8 9 00000003 001d7804 1d7804ed 000002bb
-frame b 5 41 4 5 2b8 9 00000003 008c6a7d 8c6a7d3a 000002bb
-frame b 6 41 4 6 2b8 9 00000003 0055b13a 55b13ad0 000002bb
-frame b 7 41 4 7 2b8 9 00000003 00c4a35f c4a35f53 000002bb
+frame 9 0 21 4 0 1c0 9 00000003 0160b606 181b41a3 000001c3
+frame 9 1 21 4 1 1c0 9 00000003 01feed7f 3faddfe4 000001c3
+frame 9 2 21 4 2 1c0 9 00000003 009d24f8 07c92e5e 000001c3
+frame 9 3 21 4 3 1c0 9 00000003 013b5c71 238eb72a 000001c3
+frame 9 4 20 4 4 1c0 9 00000003 01d993ea 15f266ec 000001c3
+frame 9 5 21 4 5 1c0 9 00000003 0077cb63 31b4fb88 000001c3
+frame 9 6 21 4 6 1c0 9 00000003 011602dc 0ed01a2a 000001c3
+frame 9 7 21 4 7 1c0 9 00000003 01b43a55 2a970b79 000001c3
+frame a 0 31 4 0 13d 9 00000003 0083fb6d 00c206db 00000140
+frame a 1 31 4 1 13d 9 00000003 012232e6 01b32b95 00000140
+frame a 2 31 4 2 13d 9 00000003 01c06a5f 01205f70 00000140
+frame a 3 31 4 3 13d 9 00000003 005ea1d8 0071f134 00000140
+frame a 4 31 4 4 13d 9 00000003 00fcd951 0082b5f9 00000140
+frame a 5 31 4 5 13d 9 00000003 019b10ca 015698af 00000140
+frame a 6 31 4 6 13d 9 00000003 00394843 0025ec62 00000140
+frame a 7 31 4 7 13d 9 00000003 00d77fbc 00bcc062 00000140
+frame b 0 41 4 0 2b8 9 00000003 00a740d4 2b02e5f8 000002bb
+frame b 1 41 4 1 2b8 9 00000003 0045784d b21ea212 000002bb
+frame b 2 40 4 2 2b8 9 00000003 00e3afc6 63f5c7bf 000002bb
+frame b 3 41 4 3 2b8 9 00000003 0081e73f fce781f8 000002bb
+frame b 4 41 4 4 2b8 9 00000003 00201eb8 1d7804ed 000002bb
+frame b 5 41 4 5 2b8 9 00000003 00be5631 8c6a7d3a 000002bb
+frame b 6 41 4 6 2b8 9 00000003 005c8daa 55b13ad0 000002bb
+frame b 7 41 4 7 2b8 9 00000003 00fac523 c4a35f53 000002bb
