diff --git a/ucode/async.asm b/ucode/async.asm
index 31c2388..772db21 100644
--- a/ucode/async.asm
+++ b/ucode/async.asm
@@ -37,7 +37,7 @@ next:   line fall 9 virt
         jmp byte
 
 last:   line fall 9 virt
-        pos 24
+        pos 24 rev
         wait tick               ; start bit
         ldi r0 8
 check:  wait tick rx
diff --git a/ucode/endat.asm b/ucode/endat.asm
index bbea7b2..7f0b47e 100644
--- a/ucode/endat.asm
+++ b/ucode/endat.asm
@@ -31,7 +31,7 @@ found:  crcinit
         ldi r0 27
 data:   wait tick rx crc        ; F1, F2, position
         djnz r0 data
-        pos 25
+        pos 25 rev
         ldi r0 5
 check:  wait tick rx
         djnz r0 check
diff --git a/ucode/ssi.asm b/ucode/ssi.asm
index 6aa5132..f2014ec 100644
--- a/ucode/ssi.asm
+++ b/ucode/ssi.asm
@@ -1,4 +1,4 @@
-; SSI, 25-bit Gray or binary position, no check value, 16 Mbit/s
+; SSI, 25-bit position in Gray code, no check value, 16 Mbit/s
 
         set rate 0x4189
         set linecfg 3           ; clock idles high, sample on the rising edge
@@ -13,7 +13,7 @@ frame:  wait trig
         wait tick rx
 data:   wait tick rx
         djnz r0 data
-        pos 25
+        pos 25 gray
 
         store poslo
         store rxlo
