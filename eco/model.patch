diff --git a/model/framer.py b/model/framer.py
index bdc853e..9dce738 100644
--- a/model/framer.py
+++ b/model/framer.py
@@ -19,6 +19,7 @@ class Framer:
         self.memory = [0] * BUFFER_PAIRS
         self.dout = 0
         self.read_word = None
+        self.chan_b_sweep = [0, 0]
         self.clear()
 
     def clear(self):
@@ -59,11 +60,11 @@ class Framer:
             "read": int(bool(self.occupancy() != 0 and not self.fetch)),
         }
 
-    def step(self, y_a=0, y_b=0, y_ok=0, y_first=0, y_tag=0, chan_b_0=1, chan_b_1=1, srst=0):
+    def step(self, y_a=0, y_b=0, y_ok=0, y_first=0, y_tag=0, m_first=0, m_tag=0, chan_b_0=1, chan_b_1=1, srst=0):
         outputs = self.outputs()
 
         # Decide this cycle's accesses
-        selected = chan_b_1 if y_tag else chan_b_0
+        selected = self.chan_b_sweep[1] if y_tag else self.chan_b_sweep[0]
         starts = y_ok and y_first
         b_on = selected if starts else self.chan_b_on
         full = self.occupancy() == BUFFER_PAIRS
@@ -73,7 +74,9 @@ class Framer:
         hit = read and self.frames and self.frames[0] == self.read_ptr % BUFFER_PAIRS
         push = write and (self.pair_first or self.pending) and len(self.frames) < FRAME_ENTRIES
 
-        # Apply the edge, memory and wrapper register first
+        # Apply the edge, the settings of sample 0, memory and wrapper register first
+        if m_first:
+            self.chan_b_sweep[m_tag] = chan_b_1 if m_tag else chan_b_0
         next_bus = 0
         if self.word0:
             next_bus = self.dout >> 16
@@ -144,6 +147,7 @@ def self_test():
 
     # Pass through an empty buffer
     framer = Framer()
+    framer.step(m_first=1)
     trace = [framer.step(y_a=0x1234, y_b=0x5678, y_ok=1, y_first=1)]
     trace += [framer.step() for _ in range(10)]
     assert trace[PASS_THROUGH]["bus_valid"] and trace[PASS_THROUGH]["bus_data"] == 0x1234
@@ -166,8 +170,9 @@ def self_test():
     # Channel B by the tag of each first pair, the tag 1 sweep between the last two without pairs
     framer = Framer()
     trace = []
-    for tag in (1, 0, 0):
-        for n in range(4):
+    for tag, count in ((1, 4), (0, 4), (1, 0), (0, 4)):
+        trace.append(framer.step(m_first=1, m_tag=tag, chan_b_0=1, chan_b_1=0))
+        for n in range(count):
             trace.append(framer.step(y_a=7, y_b=0xBEEF, y_ok=1, y_first=int(n == 0), y_tag=tag ^ int(n > 0),
                                      chan_b_0=1, chan_b_1=0))
             trace.append(framer.step(y_tag=1, chan_b_0=1, chan_b_1=0))
@@ -175,6 +180,17 @@ def self_test():
     words = [pair[1] for pair in bus_pairs(trace)]
     assert words == [0] * 4 + [0xBEEF] * 8
     checks += 1
+
+    # Setting of sample 0 kept when the entry is rewritten before the first pair
+    framer = Framer()
+    trace = [framer.step(m_first=1, m_tag=0, chan_b_0=1, chan_b_1=0)]
+    trace += [framer.step(chan_b_0=0, chan_b_1=1) for _ in range(5)]
+    for n in range(4):
+        trace.append(framer.step(y_a=7, y_b=0xBEEF, y_ok=1, y_first=int(n == 0), chan_b_0=0, chan_b_1=1))
+        trace.append(framer.step(y_tag=1, chan_b_0=0, chan_b_1=1))
+    trace += [framer.step() for _ in range(20)]
+    assert [pair[1] for pair in bus_pairs(trace)] == [0xBEEF] * 4
+    checks += 1
     print("framer model: %d checks passed" % checks)
     return 0
 
diff --git a/model/ofdr_model.py b/model/ofdr_model.py
index 3b97d76..3556a68 100644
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
@@ -589,22 +596,31 @@ def compose(life, samples):
         if y_ok[index] and edge is not None:
             arrivals[edge] = (index, y_a[index] or 0, y_b[index] or 0, y_first[index], m_tag[index])
 
+    # Sample 0 markers at the generator's input stage, where the framer takes
+    # each sweep's channel B setting
+    firsts = {}
+    for index in range(count):
+        edge = stage_edge(index, GENERATOR_DELAY)
+        if m_first[index] and edge is not None:
+            firsts[edge] = m_tag[index]
+
     # Framer, edge by edge until it drains or the datapath is cleared
     output = LifeOutput()
     output.no_step = life.no_step
     unit = framer.Framer()
     last_arrival = max(arrivals, default=None)
-    edge = min(arrivals, default=life.limit)
+    edge = min(list(arrivals) + (list(firsts) if arrivals else []), default=life.limit)
     written = []
     words = []
     while edge < life.limit:
         entry = plan.entry_at(min(epoch.local(edge), plan.n_edges - 1))
         arrival = arrivals.get(edge)
+        first = {"m_first": 1, "m_tag": firsts[edge]} if edge in firsts else {}
         if arrival is None:
-            state = unit.step(chan_b_0=entry[0][3], chan_b_1=entry[1][3])
+            state = unit.step(chan_b_0=entry[0][3], chan_b_1=entry[1][3], **first)
         else:
             state = unit.step(y_a=arrival[1], y_b=arrival[2], y_ok=1, y_first=arrival[3], y_tag=arrival[4],
-                              chan_b_0=entry[0][3], chan_b_1=entry[1][3])
+                              chan_b_0=entry[0][3], chan_b_1=entry[1][3], **first)
         if state["write"]:
             written.append(arrivals[edge - 1][0])
         if state["overflow"]:
