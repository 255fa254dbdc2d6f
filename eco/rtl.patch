diff --git a/rtl/enc_seq.sv b/rtl/enc_seq.sv
index 6228ea3..7fd2e04 100644
--- a/rtl/enc_seq.sv
+++ b/rtl/enc_seq.sv
@@ -108,6 +108,15 @@ module enc_seq
   logic [15:0] timer_next;
   logic [31:0] tx;
   logic [47:0] pos_keep;
+  logic [47:0] pos_prefix;
+  logic [5:0]  pos_drop;
+  logic [47:0] pos_source;
+  logic [47:0] pos_mirror;
+  logic [47:0] pos_reversed;
+  logic [47:0] pos_kept;
+  logic        pos_parity;
+  logic [47:0] pos_decoded;
+  logic [47:0] pos_value;
   logic        store_push;
   logic [31:0] store_value;
 
@@ -311,6 +320,48 @@ module enc_seq
     end
   end
 
+  // Position format (release 1.1). The prefix parity of RX is formed from
+  // the register alone, beside the width decoding, so that the decoding
+  // adds only the shift and the selects to the path into POS.
+  always_comb begin
+    pos_prefix = rx[47:0];
+    for (int step = 0; step < 6; step++) begin
+      for (int i = 0; i < 48; i++) begin
+        if (((i >> step) & 1) == 1) begin
+          pos_prefix[i] = pos_prefix[i] ^ pos_prefix[((i >> step) << step) - 1];
+        end
+      end
+    end
+  end
+
+  // reversal: mirror all 48 bits and shift right by 48 - W, which also
+  // clears the bits from W up
+  assign pos_drop = ((imm[5:0] == 6'd0) || (imm[5:0] > 6'd48)) ? 6'd0 : 6'd48 - imm[5:0];
+  assign pos_source = imm[7] ? pos_prefix : rx[47:0];
+
+  always_comb begin
+    for (int i = 0; i < 48; i++) begin
+      pos_mirror[i] = pos_source[47 - i];
+    end
+  end
+
+  assign pos_reversed = pos_mirror >> pos_drop;
+
+  // Gray decoding in place: bit i is the parity of the field from i up. The
+  // parity of the whole field is the prefix parity at W - 1, which the
+  // shifter already brings to bit 0 when GRAY is set.
+  assign pos_kept = rx[47:0] & pos_keep;
+  assign pos_parity = pos_reversed[0];
+
+  always_comb begin
+    pos_decoded[0] = pos_parity;
+    for (int i = 1; i < 48; i++) begin
+      pos_decoded[i] = pos_keep[i] & (pos_prefix[i - 1] ^ pos_parity);
+    end
+  end
+
+  assign pos_value = imm[6] ? pos_reversed : (imm[7] ? pos_decoded : pos_kept);
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       ts <= '0;
@@ -320,7 +371,7 @@ module enc_seq
         ts <= tbase;
       end
       if (do_pos) begin
-        pos <= rx[47:0] & pos_keep;
+        pos <= pos_value;
       end
     end
   end
