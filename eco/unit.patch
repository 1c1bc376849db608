diff --git a/tests/unit/interp/run.py b/tests/unit/interp/run.py
index e23e042..5124ee7 100644
--- a/tests/unit/interp/run.py
+++ b/tests/unit/interp/run.py
@@ -28,6 +28,17 @@ INTERP_CASES = ("random mu", "full scale", "soft reset")
 SWEEPS_WITH_PAIRS = (False, True, True, False, True, False, False, True, True)
 CHANNEL_B_BY_SWEEP = {2: {1}, 3: {0}, 5: {0}, 8: {0}, 9: {1}}
 
+# Word 1 of each sweep in the rewrite case, each entry flipped for the sweep after next
+REWRITE_SETTINGS = (1, 0, 0, 1, 1, 0, 0, 1, 1, 0, 0, 1)
+
+# Lines from a sweep's sample 0 marker to its first pair, as the chip gives them
+MARK_LEAD = (101, 140)
+
+# Framer stimulus columns
+ROW_M_FIRST = 7
+ROW_M_TAG = 8
+ROW_CHAN_B = 9
+
 
 class Tally:
     def __init__(self):
@@ -250,28 +261,70 @@ def run_interp(binary, taps, build_dir, tally, rng, only):
 # Framer
 
 class Pairs:
-    """Framer inputs line by line, with the model run alongside.
+    """Framer inputs line by line, with the model run alongside for the buffer fill.
 
     Sweep tags alternate from 1 after a reset, as sweep_ctrl gives them, and
-    a sweep without pairs still takes its tag. Idle lines carry a random tag.
+    a sweep without pairs still takes its tag. Each sweep has a sample 0
+    marker with its tag on an earlier line, from mark() or, if the case gives
+    none, placed up to MARK_LEAD lines before the sweep starts and after the
+    start of the sweep before last. A placed marker also holds the sweep's
+    entry from its line on, as sweep_ctrl writes the entry before sample 0.
+    Idle lines carry a random y_tag, and lines without a marker a random m_tag.
     """
 
     def __init__(self, rng):
         self.rng = rng
         self.rows = []
         self.pairs = []
+        self.marks = []
+        self.starts = {}
         self.model = framer_model.Framer()
         self.sweeps = 0
         self.tag = 0
+        self.mark_tag = 0
         self.chan_b = (1, 1)
         for _ in range(RESET_LINES):
-            self.rows.append((0, 0, 0, 0, 0, 0, 0, 1, 1, 0))
+            self.rows.append([0, 0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 0])
+        self.floor = RESET_LINES + 1
         self.sequence = 0
         self.srst_line = None
 
+        # Leave room for the first sweep's marker
+        self.idle(MARK_LEAD[1])
+
+    def mark(self):
+        """Put the marker of the next sweep not yet marked on the next line."""
+        line = len(self.rows)
+        if self.marks and self.marks[-1][0] == line:
+            raise ValueError("two markers on line %d" % line)
+        self.mark_tag ^= 1
+        self.marks.append((line, self.mark_tag))
+
+    def place_mark(self, line):
+        floor = max(self.floor, self.starts.get(self.tag, -1) + 1)
+        if self.marks:
+            floor = max(floor, self.marks[-1][0] + 1)
+        room = line - floor
+        if room < 1:
+            raise ValueError("no line for the marker of sweep %d before line %d" % (self.sweeps, line))
+        mark = line - self.rng.randint(min(MARK_LEAD[0], room), min(MARK_LEAD[1], room))
+        for row in self.rows[mark:]:
+            row[ROW_CHAN_B + self.tag] = self.chan_b[self.tag]
+        self.rows[mark][ROW_M_FIRST] = 1
+        self.rows[mark][ROW_M_TAG] = self.tag
+        self.marks.append((mark, self.tag))
+        self.mark_tag = self.tag
+
     def next_sweep(self):
         self.sweeps += 1
         self.tag ^= 1
+        line = len(self.rows)
+        if len(self.marks) < self.sweeps:
+            self.place_mark(line)
+        if self.marks[self.sweeps - 1][1] != self.tag:
+            raise ValueError("sweep %d on tag %d, its marker on tag %d"
+                             % (self.sweeps, self.tag, self.marks[self.sweeps - 1][1]))
+        self.starts[self.tag] = line
 
     def idle(self, count=1, chain=1):
         for _ in range(count):
@@ -290,11 +343,19 @@ class Pairs:
             tag = self.tag
             self.pairs.append({"line": line, "a": a, "b": b, "first": first, "sweep": self.sweeps,
                                "tag": tag, "chan_b": self.chan_b})
+        marked = bool(self.marks) and self.marks[-1][0] == line
+        m_tag = self.marks[-1][1] if marked else self.rng.randint(0, 1)
         if srst:
+            if len(self.marks) > self.sweeps:
+                raise ValueError("soft reset on line %d with a sweep marked but not started" % line)
             self.srst_line = line
             self.tag = 0
-        self.rows.append((1, srst, a, b, y_ok, first if y_ok else 0, tag, self.chan_b[0], self.chan_b[1], chain))
-        self.model.step(a, b, y_ok, first if y_ok else 0, tag, self.chan_b[0], self.chan_b[1], srst)
+            self.mark_tag = 0
+            self.starts = {}
+            self.floor = line + 1
+        self.rows.append([1, srst, a, b, y_ok, first if y_ok else 0, tag, int(marked), m_tag,
+                          self.chan_b[0], self.chan_b[1], chain])
+        self.model.step(y_a=a, y_b=b, y_ok=y_ok, y_first=first if y_ok else 0, srst=srst)
 
     def occupancy(self):
         return self.model.occupancy() + self.model.pair_valid
@@ -316,16 +377,33 @@ def check_framer(case, trace, gated=False):
         want = model.outputs()
         if got != want and len(errors) < MAX_ERRORS:
             errors.append("line %d: %s, model %s" % (line, got, want))
-        rst_n, srst, y_a, y_b, y_ok, y_first, y_tag, chan_b_0, chan_b_1, _ = rows[line]
+        rst_n, srst, y_a, y_b, y_ok, y_first, y_tag, m_first, m_tag, chan_b_0, chan_b_1, _ = rows[line]
         if rst_n and (enable or not gated):
-            model.step(y_a, y_b, y_ok, y_first, y_tag, chan_b_0, chan_b_1, srst)
-        elif y_ok:
-            errors.append("line %d: pair offered with the framer clock stopped" % line)
+            model.step(y_a=y_a, y_b=y_b, y_ok=y_ok, y_first=y_first, y_tag=y_tag, m_first=m_first, m_tag=m_tag,
+                       chan_b_0=chan_b_0, chan_b_1=chan_b_1, srst=srst)
+        elif y_ok or m_first:
+            errors.append("line %d: pair or marker offered with the framer clock stopped" % line)
         if frames > framer_model.FRAME_ENTRIES or collisions:
             errors.append("line %d: frame FIFO holds %d, %d same-address accesses" % (line, frames, collisions))
     if model.lost_marks:
         errors.append("%d frame marks found the FIFO full" % model.lost_marks)
 
+    # Markers in line order, one for each sweep, each before its first pair
+    marks = [(line, row[ROW_M_TAG]) for line, row in enumerate(rows) if row[ROW_M_FIRST]]
+    settings = {0: 0}
+    for sweep, (line, tag) in enumerate(marks, 1):
+        settings[sweep] = rows[line][ROW_CHAN_B + tag]
+    if len(marks) != case.sweeps:
+        errors.append("%d markers for %d sweeps" % (len(marks), case.sweeps))
+    for pair in case.pairs:
+        if not pair["first"]:
+            continue
+        if pair["sweep"] > len(marks) or marks[pair["sweep"] - 1][1] != pair["tag"]:
+            errors.append("sweep %d: no marker on tag %d" % (pair["sweep"], pair["tag"]))
+        elif marks[pair["sweep"] - 1][0] >= pair["line"]:
+            errors.append("sweep %d: marker on line %d, first pair on line %d"
+                          % (pair["sweep"], marks[pair["sweep"] - 1][0], pair["line"]))
+
     # Independent of the model: a pair is dropped exactly when the buffer holds 512
     written = [0]
     read_out = [0]
@@ -359,13 +437,9 @@ def check_framer(case, trace, gated=False):
     kept = [pair for pair in case.pairs if pair["line"] not in dropped]
     if len(seen) != len(kept):
         errors.append("%d pairs on the bus, %d kept" % (len(seen), len(kept)))
-    sweep_b = {0: 0}
-    for pair in case.pairs:
-        if pair["first"]:
-            sweep_b[pair["sweep"]] = pair["chan_b"][pair["tag"]]
     marked = set()
     for index, (pair, (word0, word1, frame)) in enumerate(zip(kept, seen)):
-        want = (pair["a"], pair["b"] if sweep_b[pair["sweep"]] else 0, int(pair["sweep"] not in marked))
+        want = (pair["a"], pair["b"] if settings.get(pair["sweep"]) else 0, int(pair["sweep"] not in marked))
         marked.add(pair["sweep"])
         if (word0, word1, frame) != want and len(errors) < MAX_ERRORS:
             errors.append("pair %d: bus %04x %04x frame %d, expected %04x %04x frame %d"
@@ -373,6 +447,16 @@ def check_framer(case, trace, gated=False):
     return errors
 
 
+def word1_by_sweep(case, trace):
+    """Whether word 1 is nonzero on the bus, as a set for each sweep, without the model."""
+    sweep_of = {pair["a"]: pair["sweep"] for pair in case.pairs}
+    words = [{"bus_data": row[0], "bus_valid": row[1], "bus_frame": row[2]} for row in trace]
+    seen = {}
+    for word0, word1, _ in framer_model.bus_pairs(words):
+        seen.setdefault(sweep_of.get(word0), set()).add(int(word1 != 0))
+    return seen
+
+
 def framer_cases(rng):
     cases = []
 
@@ -459,6 +543,40 @@ def framer_cases(rng):
     case.idle(100)
     cases.append(("sweeps without pairs", case, False))
 
+    # Entries rewritten between each sweep's marker and its late first pair
+    # Sweeps are 160 lines apart. The entry is rewritten 100 to 120 lines after
+    # the marker and the first pair follows within 40 lines, or on every third
+    # sweep 165 to 200 lines after the marker, past the next sweep's marker.
+    case = Pairs(rng)
+    start = len(case.rows)
+    markers = set()
+    rewrites = {}
+    firsts = set()
+    for index, setting in enumerate(REWRITE_SETTINGS):
+        marker = start + 160 * index
+        rewrite = marker + rng.randint(100, 120)
+        markers.add(marker)
+        rewrites[rewrite] = ((index + 1) % 2, 1 - setting)
+        firsts.add(marker + rng.randint(165, 200) if index % 3 == 0 else rewrite + rng.randint(1, 40))
+    case.chan_b = (REWRITE_SETTINGS[1], REWRITE_SETTINGS[0])
+    last = max(firsts)
+    pair_line = None
+    for line in range(start, last + 129):
+        if line in markers:
+            case.mark()
+        if line in rewrites:
+            entry, value = rewrites[line]
+            case.chan_b = (value, case.chan_b[1]) if entry == 0 else (case.chan_b[0], value)
+        if line in firsts:
+            pair_line = line
+            case.add(1, 1)
+        elif pair_line is not None and (line - pair_line) % 3 == 0:
+            case.add(1, 0)
+        else:
+            case.idle()
+    case.idle(100)
+    cases.append(("entry rewritten after sample 0", case, False))
+
     # Soft reset with a queued buffer
     case = Pairs(rng)
     for index in range(300):
@@ -529,16 +647,36 @@ def run_framer(binaries, build_dir, tally, rng, only):
             if not lost or not trace[lost[0]["line"] + 2][3]:
                 errors.append("the first pair of sweep 2 was not dropped")
         if name == "sweeps without pairs":
-            sweep_of = {pair["a"]: pair["sweep"] for pair in case.pairs}
-            words = [{"bus_data": row[0], "bus_valid": row[1], "bus_frame": row[2]} for row in trace]
-            seen = {}
             try:
-                for word0, word1, _ in framer_model.bus_pairs(words):
-                    seen.setdefault(sweep_of.get(word0), set()).add(int(word1 != 0))
+                seen = word1_by_sweep(case, trace)
             except ValueError as error:
+                seen = None
                 errors.append(str(error))
             if seen != CHANNEL_B_BY_SWEEP:
                 errors.append("word 1 by sweep %s, expected %s" % (seen, CHANNEL_B_BY_SWEEP))
+        if name == "entry rewritten after sample 0":
+            try:
+                seen = word1_by_sweep(case, trace)
+            except ValueError as error:
+                seen = None
+                errors.append(str(error))
+            want = {sweep: {setting} for sweep, setting in enumerate(REWRITE_SETTINGS, 1)}
+            if seen != want:
+                errors.append("word 1 by sweep %s, expected %s" % (seen, want))
+
+            # Check the stimulus reaches the rewrite and the late first pair
+            marker_lines = [line for line, row in enumerate(case.rows) if row[ROW_M_FIRST]]
+            late = 0
+            for pair in case.pairs:
+                if not pair["first"]:
+                    continue
+                if pair["chan_b"][pair["tag"]] == REWRITE_SETTINGS[pair["sweep"] - 1]:
+                    errors.append("sweep %d: entry not rewritten before its first pair" % pair["sweep"])
+                if pair["sweep"] < len(marker_lines) and pair["line"] > marker_lines[pair["sweep"]]:
+                    late += 1
+            print("     %d sweeps, %d first pairs after the next sweep's marker" % (len(want), late), flush=True)
+            if late < 2:
+                errors.append("only %d first pairs after the next sweep's marker" % late)
         if name == "gated drain":
             tail = trace[-20:]
             if any(row[1] or row[0] or row[4] or row[7] for row in tail):
diff --git a/tests/unit/interp/tb_framer.sv b/tests/unit/interp/tb_framer.sv
index 988775f..14c5e81 100644
--- a/tests/unit/interp/tb_framer.sv
+++ b/tests/unit/interp/tb_framer.sv
@@ -16,6 +16,8 @@ module tb_framer;
   logic        y_ok;
   logic        y_first;
   logic        y_tag;
+  logic        m_first;
+  logic        m_tag;
   logic        chan_b_0;
   logic        chan_b_1;
   logic        chain;
@@ -64,6 +66,8 @@ module tb_framer;
     .y_ok        (y_ok),
     .y_first     (y_first),
     .y_tag       (y_tag),
+    .m_first     (m_first),
+    .m_tag       (m_tag),
     .chan_b_0    (chan_b_0),
     .chan_b_1    (chan_b_1),
     .obuf_a_men  (obuf_a_men),
@@ -105,7 +109,7 @@ module tb_framer;
     int    trace;
     int    count;
     int    lines;
-    int    values [10];
+    int    values [12];
 
     if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("trace=%s", trace_path)) begin
       $display("FAIL arguments: +stimulus= and +trace= are needed");
@@ -124,14 +128,17 @@ module tb_framer;
     y_ok = 1'b0;
     y_first = 1'b0;
     y_tag = 1'b0;
+    m_first = 1'b0;
+    m_tag = 1'b0;
     chan_b_0 = 1'b1;
     chan_b_1 = 1'b1;
     chain = 1'b0;
     lines = 0;
     forever begin
-      count = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h\n", values[0], values[1], values[2], values[3],
-                      values[4], values[5], values[6], values[7], values[8], values[9]);
-      if (count != 10) begin
+      count = $fscanf(stimulus, "%h %h %h %h %h %h %h %h %h %h %h %h\n", values[0], values[1], values[2],
+                      values[3], values[4], values[5], values[6], values[7], values[8], values[9], values[10],
+                      values[11]);
+      if (count != 12) begin
         break;
       end
       @(negedge clk);
@@ -144,9 +151,11 @@ module tb_framer;
       y_ok = values[4][0];
       y_first = values[5][0];
       y_tag = values[6][0];
-      chan_b_0 = values[7][0];
-      chan_b_1 = values[8][0];
-      chain = values[9][0];
+      m_first = values[7][0];
+      m_tag = values[8][0];
+      chan_b_0 = values[9][0];
+      chan_b_1 = values[10][0];
+      chain = values[11][0];
       lines++;
     end
     @(negedge clk);
