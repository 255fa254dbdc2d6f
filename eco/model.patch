diff --git a/model/asm.py b/model/asm.py
index 09ed241..0c5ad8e 100644
--- a/model/asm.py
+++ b/model/asm.py
@@ -26,6 +26,7 @@ SETTINGS = {"rate": 0, "delay": 1, "linecfg": 2, "polylo": 3, "polyhi": 4,
             "initlo": 5, "inithi": 6, "xorlo": 7, "xorhi": 8, "width": 9, "mask": 10}
 SOURCES = {"rxlo": 0, "rxhi": 1, "ts": 2, "poslo": 3, "poshi": 4, "crc": 5,
            "r10": 6, "r32": 7, "imm": 8}
+POS_OPTIONS = {"rev": 0x40, "gray": 0x80}
 ALLOWANCES = {"rxclr-dispatch"}
 
 
@@ -178,9 +179,14 @@ class Assembler:
         if m in CTL:
             imm = 0
             if m == "pos":
-                imm = self.ranged(ops[0], 0, 48, line, "width") & 0x3F if ops else 0
-                if imm == 48:
-                    imm = 0
+                imm = self.ranged(ops[0], 0, 48, line, "width") % 48 if ops else 0
+                for option in ops[1:]:
+                    bit = POS_OPTIONS.get(option.lower())
+                    if bit is None:
+                        self.fail(line, f"unknown pos option '{option}'")
+                    if imm & bit:
+                        self.fail(line, f"pos option '{option}' given twice")
+                    imm |= bit
             elif m == "commit":
                 if not ops:
                     self.fail(line, "commit needs a status")
diff --git a/model/check.py b/model/check.py
index e537a9e..be5a024 100644
--- a/model/check.py
+++ b/model/check.py
@@ -2,6 +2,7 @@
 import argparse
 import glob
 import os
+import random
 import sys
 
 sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
@@ -136,33 +137,94 @@ def check_workload(path, frames_per_channel=8):
             if frame["status"] != status:
                 failures.append(f"{where}: status {frame['status']:x}, expected {status:x}")
             if protocol == "biss":
-                stored, n_warning = words[1], 0 if f % 4 == 3 else 1
+                n_warning = 0 if f % 4 == 3 else 1
                 crc = division_crc(enc_model.to_bits(position, 26) + [1, n_warning], 0x03, 6, 0, 0x3F)
                 tail = ((position & 0xFFFFFF) << 8) | (1 << 7) | (n_warning << 6) | (crc ^ crc_error)
             elif protocol == "endat":
-                stored = reverse(words[1], 25)
                 data = [0, 0] + [(position >> i) & 1 for i in range(25)]
                 crc = division_crc(data, 0x0B, 5, 0x1F, 0x1F)
                 tail = (reverse(position, 25) << 5) | (crc ^ crc_error)
             elif protocol == "ssi":
-                stored, gray = words[1], words[1]
-                for shift in (1, 2, 4, 8, 16):
-                    stored ^= stored >> shift
-                tail = gray
+                tail = position ^ (position >> 1)
             else:
-                stored = reverse(words[1], 24)
                 wire = []
                 for byte in (0x02, 0x00, position & 0xFF, position >> 8 & 0xFF, position >> 16):
                     wire += [(byte >> i) & 1 for i in range(8)]
                 crc = division_crc(wire, 0x07, 8, 0, 0)
                 tail = (reverse(position, 24) << 8) | (crc ^ crc_error)
-            if stored != position:
-                failures.append(f"{where}: position {stored:x}, expected {position:x}")
+            if words[1] != position:
+                failures.append(f"{where}: position {words[1]:x}, expected {position:x}")
             if words[2] != tail & 0xFFFFFFFF:
                 failures.append(f"{where}: last RX word {words[2]:08x}, expected {tail & 0xFFFFFFFF:08x}")
     return failures
 
 
+def spec_position(rx, imm):
+    width = imm & 0x3F
+    if width == 0 or width > 48:
+        width = 48
+    field = [(rx >> i) & 1 for i in range(width)]
+    if imm >> 6 & 1:
+        field = [field[width - 1 - i] for i in range(width)]
+    if imm >> 7 & 1:
+        bits = [sum(field[i:]) % 2 for i in range(width)]
+    else:
+        bits = field
+    return sum(bit << i for i, bit in enumerate(bits))
+
+
+def check_position_format(path):
+    failures = []
+    channel = enc_model.Channel(0)
+
+    def model_position(rx, imm):
+        channel.memory[0] = (asm.OP_CTL << 28) | (asm.CTL["pos"] << 24) | imm
+        channel.pc = 0
+        channel.rx = rx
+        channel.execute(0, 1, False, False, True, True, lambda n: 0, {}, None)
+        if channel.rx != rx:
+            failures.append(f"pos {imm:04x} changed RX {rx:016x}")
+        return channel.pos
+
+    # vectors of the file
+    for line in open(path):
+        if line.startswith("//") or not line.strip():
+            continue
+        name, rx, imm, expected = line.split()
+        rx, imm, expected = int(rx, 16), int(imm, 16), int(expected, 16)
+        model, formula = model_position(rx, imm), spec_position(rx, imm)
+        if model != expected or formula != expected:
+            failures.append(f"vector {name}: model {model:x}, formula {formula:x}, expected {expected:x}")
+
+    # every width and option on varied RX contents
+    generator = random.Random(25)
+    patterns = [(1 << 64) - 1] + [1 << bit for bit in range(64)] + [generator.getrandbits(64) for _ in range(24)]
+    for imm in range(256):
+        for rx in patterns:
+            model, formula = model_position(rx, imm), spec_position(rx, imm)
+            if model != formula:
+                failures.append(f"pos {imm:02x} of RX {rx:016x}: model {model:012x}, formula {formula:012x}")
+                break
+
+    # assembler encodings
+    for width in [None] + list(range(1, 49)):
+        for rev, gray in ((0, 0), (1, 0), (0, 1), (1, 1)):
+            if width is None and (rev or gray):
+                continue
+            text = "pos" + (f" {width}" if width else "") + (" rev" if rev else "") + (" gray" if gray else "")
+            expected = 0x04000000 | ((width or 0) % 48) | rev << 6 | gray << 7
+            word = asm.Assembler("position").assemble(text + "\nstop\n")[0]
+            if word != expected:
+                failures.append(f"'{text}' assembles to {word:08x}, expected {expected:08x}")
+    for text in ("pos 49", "pos 25 rev rev", "pos 25 gray gray", "pos 25 binary"):
+        try:
+            asm.Assembler("position").assemble(text + "\nstop\n")
+            failures.append(f"'{text}' assembled without error")
+        except asm.AsmError:
+            pass
+    return failures
+
+
 def check_cable_margin(programs):
     # one cycle more or less of cable, with DELAY unchanged, must not change a payload
     failures = []
@@ -235,11 +297,13 @@ def main():
     parser.add_argument("--work", default=os.path.join(ROOT, "build/model"))
     parser.add_argument("--crc-vectors", default=os.path.join(CASES, "model/crc_vectors.txt"))
     parser.add_argument("--workload", default=os.path.join(CASES, "model/workload.exp"))
+    parser.add_argument("--position-vectors", default=os.path.join(CASES, "model/position_vectors.txt"))
     args = parser.parse_args()
 
     checks = []
     checks.append(("crc vectors", lambda: check_crc_vectors(args.crc_vectors)))
     checks.append(("program rules", check_bad_programs))
+    checks.append(("position format", lambda: check_position_format(args.position_vectors)))
     state = {}
 
     def generated():
diff --git a/model/enc_model.py b/model/enc_model.py
index 48152da..2593d55 100644
--- a/model/enc_model.py
+++ b/model/enc_model.py
@@ -3,7 +3,6 @@ from asm import decode, OP_CTL, OP_LINE, OP_WAIT, OP_BR, OP_DJNZ, OP_DISP, OP_LD
 
 M16 = 0xFFFF
 M32 = 0xFFFFFFFF
-M48 = (1 << 48) - 1
 M64 = (1 << 64) - 1
 
 REGION_WORDS = 128
@@ -46,6 +45,22 @@ def to_bits(value, width):
     return [(value >> (width - 1 - i)) & 1 for i in range(width)]
 
 
+# the kept field of RX, reversed (IMM[6]) and then decoded from Gray code (IMM[7])
+def position_value(rx, imm):
+    width = imm & 0x3F
+    if width == 0 or width > 48:
+        width = 48
+    value = rx & mask(width)
+    if imm & 0x40:
+        value = int(format(value, f"0{width}b")[::-1], 2)
+    if imm & 0x80:
+        shift = 1
+        while shift < width:
+            value ^= value >> shift
+            shift *= 2
+    return value
+
+
 def sext16(value):
     return value - 0x10000 if value & 0x8000 else value
 
@@ -285,8 +300,7 @@ class Channel:
                 self.ts = tbase(cycle - 2)
                 self.stamps.append(cycle)
             elif func == 4:
-                width = d["imm"] & 0x3F
-                self.pos = self.rx & (M48 if width == 0 else mask(width))
+                self.pos = position_value(self.rx, d["imm"])
             elif func == 5:
                 self.push_commit(cycle, d["imm"] & 0xFF, (d["imm"] >> 8) & 1)
             elif func == 6:
diff --git a/model/model.mk b/model/model.mk
index b79042b..74459f6 100644
--- a/model/model.mk
+++ b/model/model.mk
@@ -18,4 +18,8 @@ model-check:
 		--crc-vectors tests/cases/model/bad_crc_vectors.txt > $(MODEL_BUILD)/bad_crc.log 2>&1; then \
 		echo "FAIL model-check accepted tests/cases/model/bad_crc_vectors.txt"; exit 1; fi
 	@grep FAIL $(MODEL_BUILD)/bad_crc.log
-	@echo "PASS model-check, and both bad inputs rejected"
+	@if python3 model/check.py --work $(MODEL_BUILD)/check \
+		--position-vectors tests/cases/model/bad_position_vectors.txt > $(MODEL_BUILD)/bad_position.log 2>&1; then \
+		echo "FAIL model-check accepted tests/cases/model/bad_position_vectors.txt"; exit 1; fi
+	@grep "FAIL position format" $(MODEL_BUILD)/bad_position.log
+	@echo "PASS model-check, and every bad input rejected"
diff --git a/tests/cases/model/bad_position_vectors.txt b/tests/cases/model/bad_position_vectors.txt
new file mode 100644
index 0000000..7d229e5
--- /dev/null
+++ b/tests/cases/model/bad_position_vectors.txt
@@ -0,0 +1,22 @@
+// CTL POS vectors with one wrong result (endat_frame, the raw field), which model-check must reject
+// IMM[5:0] is the width, IMM[6] REV and IMM[7] GRAY
+width1_plain      ffffffffffffffff  01  1
+width1_rev        ffffffffffffffff  41  1
+width1_gray       ffffffffffffffff  81  1
+width1_both       ffffffffffffffff  c1  1
+width1_zero       fffffffffffffffe  c1  0
+width4_rev        0000000000000001  44  8
+width4_gray       0000000000000008  84  f
+width4_gray_six   0000000000000005  84  6
+width4_both       0000000000000001  c4  f
+width4_both_six   000000000000000a  c4  6
+width48_plain     ffff000000000001  00  1
+width48_rev       ffff000000000001  40  800000000000
+width48_gray      ffff000000000001  80  1
+width48_both      ffff000000000001  c0  ffffffffffff
+width63_as_48     0001800000000000  3f  800000000000
+width49_as_48     0001800000000000  b1  ffffffffffff
+endat_frame       fffffffffee6a2c4  59  e6a2c4
+ssi_frame         0000000003dd382f  99  169d035
+async_frame       000000000239a8b1  58  8d159c
+biss_frame        00000000fd159c00  00  fd159c00
diff --git a/tests/cases/model/bad_workload.exp b/tests/cases/model/bad_workload.exp
index 0e9b520..eed174d 100644
--- a/tests/cases/model/bad_workload.exp
+++ b/tests/cases/model/bad_workload.exp
@@ -8,123 +8,91 @@ frame 0 4 11 4 4 132 9 00000003 039c234b 9c234bfc 00000135
 frame 0 5 11 4 5 132 9 00000003 003a5ac4 3a5ac4cf 00000135
 frame 0 6 10 4 6 132 9 00000003 00d8923d d8923ddc 00000135
 frame 0 7 11 4 7 132 9 00000003 0176c9b6 76c9b69c 00000135
-frame 1 0 21 4 0 164 9 00000003 00e6a2c4 1cd4588b 00000167
-frame 1 1 21 4 1 164 9 00000003 01c4864e 3890c9df 00000167
-frame 1 2 21 4 2 164 9 00000003 00073e83 00e7d06e 00000167
-frame 1 3 21 4 3 164 9 00000003 01391908 2723211a 00000167
-frame 1 4 21 4 4 164 9 00000003 009a2dfa 1345bf4f 00000167
-frame 1 5 20 4 5 164 9 00000003 01a80b75 35016eb0 00000167
-frame 1 6 21 4 6 164 9 00000003 004bd7bf 097af7ee 00000167
-frame 1 7 21 4 7 164 9 00000003 0171e0b2 2e3c165b 00000167
-frame 2 0 31 4 0 de 9 00000003 01dd382f 01dd382f 000000e1
-frame 2 1 31 4 1 de 9 00000003 000c0479 000c0479 000000e1
-frame 2 2 31 4 2 de 9 00000003 00f520b4 00f520b4 000000e1
-frame 2 3 31 4 3 de 9 00000003 01e64df0 01e64df0 000000e1
-frame 2 4 31 4 4 de 9 00000003 0113f915 0113f915 000000e1
-frame 2 5 31 4 5 de 9 00000003 00c0975b 00c0975b 000000e1
-frame 2 6 31 4 6 de 9 00000003 0190938e 0190938e 000000e1
-frame 2 7 31 4 7 de 9 00000003 0163fec6 0163fec6 000000e1
-frame 3 0 41 4 0 255 9 00000003 0039a8b1 39a8b1bd 00000258
-frame 3 1 41 4 1 255 9 00000003 00a8b2d4 a8b2d496 00000258
-frame 3 2 41 4 2 255 9 00000003 00712193 7121938f 00000258
-frame 3 3 40 4 3 255 9 00000003 00e03de6 e03de6ab 00000258
-frame 3 4 41 4 4 255 9 00000003 0001cfa0 01cfa0e4 00000258
-frame 3 5 41 4 5 255 9 00000003 009f5425 9f542585 00000258
-frame 3 6 41 4 6 255 9 00000003 004e4642 4e46428e 00000258
-frame 3 7 41 4 7 255 9 00000003 00d79907 d79907b8 00000258
-frame 4 0 11 4 0 152 9 00000003 01b05b03 b05b03c4 00000155
-frame 4 1 11 4 1 152 9 00000003 024e927c 4e927ccb 00000155
-frame 4 2 10 4 2 152 9 00000003 02ecc9f5 ecc9f5d0 00000155
-frame 4 3 11 4 3 152 9 00000003 038b016e 8b016ebc 00000155
-frame 4 4 11 4 4 152 9 00000003 002938e7 2938e7d6 00000155
-frame 4 5 11 4 5 152 9 00000003 00c77060 c77060f4 00000155
-frame 4 6 11 4 6 152 9 00000003 0165a7d9 65a7d9d0 00000155
-frame 4 7 11 4 7 152 9 00000003 0203df52 03df5295 00000155
-frame 5 0 21 4 0 185 9 00000003 00ac0b96 158172d3 00000188
-frame 5 1 20 4 1 185 9 00000003 018fd71d 31fae3ae 00000188
-frame 5 2 21 4 2 185 9 00000003 0075e000 0ebc021f 00000188
-frame 5 3 21 4 3 185 9 00000003 0156c4ea 2ad89d5f 00000188
-frame 5 4 21 4 4 185 9 00000003 00e4fc65 1c9f8cac 00000188
-frame 5 5 21 4 5 185 9 00000003 01c75aaf 38eb55fd 00000188
-frame 5 6 21 4 6 185 9 00000003 00056e22 00adc45f 00000188
-frame 5 7 21 4 7 185 9 00000003 013a49c9 27493923 00000188
-frame 6 0 31 4 0 ff 9 00000003 010d9739 010d9739 00000102
-frame 6 1 31 4 1 ff 9 00000003 00df93ef 00df93ef 00000102
-frame 6 2 31 4 2 ff 9 00000003 01aafea2 01aafea2 00000102
-frame 6 3 31 4 3 ff 9 00000003 01394a22 01394a22 00000102
-frame 6 4 31 4 4 ff 9 00000003 0058226f 0058226f 00000102
-frame 6 5 31 4 5 ff 9 00000003 018b06b9 018b06b9 00000102
-frame 6 6 31 4 6 ff 9 00000003 017a2bf4 017a2bf4 00000102
-frame 6 7 31 4 7 ff 9 00000003 006f5f30 006f5f30 00000102
-frame 7 0 41 4 0 276 9 00000003 001cd458 1cd458f1 00000279
-frame 7 1 41 4 1 276 9 00000003 008d461d 8d461d24 00000279
-frame 7 2 41 4 2 276 9 00000003 0054596a 54596ae7 00000279
-frame 7 3 41 4 3 276 9 00000003 00c58b2f c58b2f69 00000279
-frame 7 4 41 4 4 276 9 00000003 003890c9 3890c9e8 00000279
-frame 7 5 41 4 5 276 9 00000003 00a9028c a9028c3d 00000279
-frame 7 6 40 4 6 276 9 00000003 00701ef3 701ef3f8 00000279
-frame 7 7 41 4 7 276 9 00000003 00e1f5b6 e1f5b633 00000279
-frame 8 0 11 4 0 173 9 00000003 023d709f 3d709fcc 00000176
-frame 8 1 11 4 1 173 9 00000003 02dba818 dba818f5 00000176
-frame 8 2 11 4 2 173 9 00000003 0379df91 79df91cc 00000176
-frame 8 3 11 4 3 173 9 00000003 0018170a 18170a96 00000176
-frame 8 4 11 4 4 173 9 00000003 00b64e83 b64e83e0 00000176
-frame 8 5 10 4 5 173 9 00000003 015485fc 5485fccf 00000176
-frame 8 6 11 4 6 173 9 00000003 01f2bd75 f2bd75e8 00000176
-frame 8 7 11 4 7 173 9 00000003 0290f4ee 90f4eebb 00000176
-frame 9 0 21 4 0 1a5 9 00000003 00c0da0d 181b41a3 000001a8
-frame 9 1 21 4 1 1a5 9 00000003 01fd6eff 3faddfe4 000001a8
-frame 9 2 21 4 2 1a5 9 00000003 003e4972 07c92e5e 000001a8
-frame 9 3 21 4 3 1a5 9 00000003 011c75b9 238eb72a 000001a8
-frame 9 4 20 4 4 1a5 9 00000003 00af9337 15f266ec 000001a8
-frame 9 5 21 4 5 1a5 9 00000003 018da7dc 31b4fb88 000001a8
-frame 9 6 21 4 6 1a5 9 00000003 007680d1 0ed01a2a 000001a8
-frame 9 7 21 4 7 1a5 9 00000003 0154b85b 2a970b79 000001a8
-frame a 0 31 4 0 120 9 00000003 00c206db 00c206db 00000123
-frame a 1 31 4 1 120 9 00000003 01b32b95 01b32b95 00000123
-frame a 2 31 4 2 120 9 00000003 01205f70 01205f70 00000123
-frame a 3 31 4 3 120 9 00000003 0071f134 0071f134 00000123
-frame a 4 31 4 4 120 9 00000003 0082b5f9 0082b5f9 00000123
-frame a 5 31 4 5 120 9 00000003 015698af 015698af 00000123
-frame a 6 31 4 6 120 9 00000003 0025ec62 0025ec62 00000123
-frame a 7 31 4 7 120 9 00000003 00bcc062 00bcc062 00000123
-frame b 0 41 4 0 297 9 00000003 002b02e5 2b02e5f8 0000029a
-frame b 1 41 4 1 297 9 00000003 00b21ea2 b21ea212 0000029a
-frame b 2 40 4 2 297 9 00000003 0063f5c7 63f5c7bf 0000029a
-frame b 3 41 4 3 297 9 00000003 00fce781 fce781f8 0000029a
-frame b 4 41 4 4 297 9 00000003 001d7804 1d7804ed 0000029a
-frame b 5 41 4 5 297 9 00000003 008c6a7d 8c6a7d3a 0000029a
-frame b 6 41 4 6 297 9 00000003 0055b13a 55b13ad0 0000029a
-frame b 7 41 4 7 297 9 00000003 00c4a35f c4a35f53 0000029a
-frame c 0 11 4 0 194 9 00000003 02ca863b ca863bea 00000197
-frame c 1 10 4 1 194 9 00000003 0368bdb4 68bdb4de 00000197
-frame c 2 11 4 2 194 9 00000003 0006f52d 06f52dcd 00000197
-frame c 3 11 4 3 194 9 00000003 00a52ca6 a52ca692 00000197
-frame c 4 11 4 4 194 9 00000003 0143641f 43641ff0 00000197
-frame c 5 11 4 5 194 9 00000003 01e19b98 e19b98fc 00000197
-frame c 6 11 4 6 194 9 00000003 027fd311 7fd311d9 00000197
-frame c 7 11 4 7 194 9 00000003 031e0a8a 1e0a8abe 00000197
-frame d 0 20 4 0 1c6 9 00000003 008ba76f 1174edfd 000001c9
-frame d 1 21 4 1 1c6 9 00000003 01b18062 36300c4d 000001c9
-frame d 2 21 4 2 1c6 9 00000003 0052b8a9 0a57152b 000001c9
-frame d 3 21 4 3 1c6 9 00000003 01609c27 2c1384eb 000001c9
-frame d 4 21 4 4 1c6 9 00000003 00c32acc 18655999 000001c9
-frame d 5 21 4 5 1c6 9 00000003 01fe0e41 3fc1c827 000001c9
-frame d 6 21 4 6 1c6 9 00000003 003c318b 0786317a 000001c9
-frame d 7 20 4 7 1c6 9 00000003 011fe504 23fca082 000001c9
-frame e 0 31 4 0 140 9 00000003 0199998d 0199998d 00000143
-frame e 1 31 4 1 140 9 00000003 0178ecc3 0178ecc3 00000143
-frame e 2 31 4 2 140 9 00000003 006bc006 006bc006 00000143
-frame e 3 31 4 3 140 9 00000003 009e6cce 009e6cce 00000143
-frame e 4 31 4 4 140 9 00000003 014d199b 014d199b 00000143
-frame e 5 31 4 5 140 9 00000003 003c3555 003c3555 00000143
-frame e 6 31 4 6 140 9 00000003 00a57330 00a57330 00000143
-frame e 7 31 4 7 140 9 00000003 01d6dff4 01d6dff4 00000143
-frame f 0 41 4 0 2b8 9 00000003 000e6a2c 0e6a2c57 000002bb
-frame f 1 41 4 1 2b8 9 00000003 0097b14b 97b14bdb 000002bb
-frame f 2 41 4 2 2b8 9 00000003 0046a30e 46a30e3e 000002bb
-frame f 3 41 4 3 2b8 9 00000003 00db3f70 db3f7066 000002bb
-frame f 4 41 4 4 2b8 9 00000003 002a2cb5 2a2cb55c 000002bb
-frame f 5 40 4 5 2b8 9 00000003 00b3d6d2 b3d6d26a 000002bb
-frame f 6 41 4 6 2b8 9 00000003 0062c597 62c5979b 000002bb
-frame f 7 41 4 7 2b8 9 00000003 00fd5be1 fd5be107 000002bb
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
+frame 4 0 11 4 0 15e 9 00000003 01b05b03 b05b03c4 00000161
+frame 4 1 11 4 1 15e 9 00000003 024e927c 4e927ccb 00000161
+frame 4 2 10 4 2 15e 9 00000003 02ecc9f5 ecc9f5d0 00000161
+frame 4 3 11 4 3 15e 9 00000003 038b016e 8b016ebc 00000161
+frame 4 4 11 4 4 15e 9 00000003 002938e7 2938e7d6 00000161
+frame 4 5 11 4 5 15e 9 00000003 00c77060 c77060f4 00000161
+frame 4 6 11 4 6 15e 9 00000003 0165a7d9 65a7d9d0 00000161
+frame 4 7 11 4 7 15e 9 00000003 0203df52 03df5295 00000161
+frame 5 0 21 4 0 193 9 00000003 00d3a06a 158172d3 00000196
+frame 5 1 20 4 1 193 9 00000003 0171d7e3 31fae3ae 00000196
+frame 5 2 21 4 2 193 9 00000003 00100f4c 0ebc021f 00000196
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
+frame 8 0 11 4 0 18b 9 00000003 023d709f 3d709fcc 0000018e
+frame 8 1 11 4 1 18b 9 00000003 02dba818 dba818f5 0000018e
+frame 8 2 11 4 2 18b 9 00000003 0379df91 79df91cc 0000018e
+frame 8 3 11 4 3 18b 9 00000003 0018170a 18170a96 0000018e
+frame 8 4 11 4 4 18b 9 00000003 00b64e83 b64e83e0 0000018e
+frame 8 5 10 4 5 18b 9 00000003 015485fc 5485fccf 0000018e
+frame 8 6 11 4 6 18b 9 00000003 01f2bd75 f2bd75e8 0000018e
+frame 8 7 11 4 7 18b 9 00000003 0290f4ee 90f4eebb 0000018e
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
diff --git a/tests/cases/model/position_vectors.txt b/tests/cases/model/position_vectors.txt
new file mode 100644
index 0000000..a7dfa97
--- /dev/null
+++ b/tests/cases/model/position_vectors.txt
@@ -0,0 +1,22 @@
+// CTL POS vectors: name, RX, IMM, POS, in hexadecimal
+// IMM[5:0] is the width, IMM[6] REV and IMM[7] GRAY
+width1_plain      ffffffffffffffff  01  1
+width1_rev        ffffffffffffffff  41  1
+width1_gray       ffffffffffffffff  81  1
+width1_both       ffffffffffffffff  c1  1
+width1_zero       fffffffffffffffe  c1  0
+width4_rev        0000000000000001  44  8
+width4_gray       0000000000000008  84  f
+width4_gray_six   0000000000000005  84  6
+width4_both       0000000000000001  c4  f
+width4_both_six   000000000000000a  c4  6
+width48_plain     ffff000000000001  00  1
+width48_rev       ffff000000000001  40  800000000000
+width48_gray      ffff000000000001  80  1
+width48_both      ffff000000000001  c0  ffffffffffff
+width63_as_48     0001800000000000  3f  800000000000
+width49_as_48     0001800000000000  b1  ffffffffffff
+endat_frame       fffffffffee6a2c4  59  468ace
+ssi_frame         0000000003dd382f  99  169d035
+async_frame       000000000239a8b1  58  8d159c
+biss_frame        00000000fd159c00  00  fd159c00
