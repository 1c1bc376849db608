diff --git a/model/ofdr_model.py b/model/ofdr_model.py
index 3b97d76..61f651b 100644
--- a/model/ofdr_model.py
+++ b/model/ofdr_model.py
@@ -12,7 +12,7 @@ TAPS = 3
 LATENCY = CAPTURE + 18 + 10 + 74 + 3 + 4 + farrow.params(TAPS)["latency"]
 PASS_THROUGH = 5
 RESET_IGNORE = 16
-ID_VALUE = 0x0FD20001
+ID_VALUE = 0x0FD20002
 RESET_BANK_INFO = 3
 BIST_RESULT_DONE = 1 << 8
 BIST_CYCLES = 10258
@@ -35,9 +35,10 @@ BIST_DONE = 2
 BIST_FAIL = 3
 BIST_REFUSED = 4
 NO_STEP = 5
+DRAINED = 6
 ACTIVE = 8
 BIST_BUSY = 9
-STICKY_MASK = 0x3F
+STICKY_MASK = 0x7F
 
 CONFIG_REGISTERS = {
     pins.WINDOW: "window",
@@ -378,6 +379,12 @@ class Chip:
             sets.append((edge + 1, 1 << OVERFLOW))
         for edge in no_step:
             sets.append((edge + 1, 1 << NO_STEP))
+        # drained in the cycle after active falls, outside soft reset and BIST
+        for local in range(1, plan.n_edges - 1):
+            if epoch.active[local - 1] and not epoch.active[local]:
+                edge = release + local + 1
+                if not epoch.srst[local + 1] and not epoch.in_bist(edge):
+                    sets.append((edge, 1 << DRAINED))
         changes = {}
         for edge, bits in sets:
             changes.setdefault(edge, [0, 0])[0] |= bits
