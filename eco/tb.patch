diff --git a/tb/gen_cases.py b/tb/gen_cases.py
index b52343b..fb2beaf 100644
--- a/tb/gen_cases.py
+++ b/tb/gen_cases.py
@@ -1,6 +1,7 @@
 #!/usr/bin/env python3
 """Bench vectors"""
 
+import math
 import os
 import sys
 import time
@@ -8,6 +9,7 @@ import time
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 sys.path.insert(0, ROOT)
 
+from model import farrow  # noqa: E402
 from model import ofdr_model  # noqa: E402
 from model import sweep_ctrl  # noqa: E402
 from model import stimulus as pins  # noqa: E402
@@ -45,6 +47,11 @@ FRAME_ADC_CLOCK = 1 << 1
 SEGMENT_MARGIN = 16
 SEGMENT_JOIN = 400
 
+# Layout revision 2 values, from the interface document and not from the model
+ID_REVISION_2 = 0x0FD20002
+DRAINED = 6
+IRQ_BITS = 0x7F
+
 
 class Run:
     """One bench run: its pin schedule, stimulus and the checks it adds."""
@@ -63,6 +70,17 @@ class Run:
         self.sweep_starts = []
         self.sweep_number = 0
         self.reflectors = pins.DEFAULT_REFLECTORS
+        self.specified_reads = []
+        self.specified_irq = []
+        self.source = None
+        self.channel_b_checked = False
+        self.late_sweeps = []
+        self.unreached = []
+
+    def pin_samples(self, cycles):
+        if self.source is not None:
+            return self.source(cycles)
+        return pins.Stimulus(self.seed, self.laser, self.reflectors).generate(cycles, self.sweep_starts)
 
     # Resets
     def boot(self, length=20):
@@ -98,6 +116,37 @@ class Run:
         self.spi_free = frame.end_cycle()
         return frame
 
+    def write_served(self, edge, address, data):
+        """Write that the register file takes at exactly this edge."""
+        for cycle in range(edge - 200, edge - 140):
+            frame = pins.SpiFrame(cycle, "write", address, data, 2.5)
+            if ofdr_model.served_edge(frame) == edge:
+                if cycle < self.spi_free:
+                    raise ValueError("write for edge %d comes too late" % edge)
+                return self.write(cycle, address, data)
+        raise ValueError("no frame start serves edge %d" % edge)
+
+    # Values that the interface document demands
+    def expect(self, frame, value, text, mask=1 << DRAINED):
+        self.specified_reads.append((frame, mask, value, text))
+        return frame
+
+    def expect_irq(self, cycle, level, text):
+        self.specified_irq.append((cycle, level, text))
+
+    def active_fall(self, after):
+        """First edge after which STATUS.active is low, from a model run of the schedule so far."""
+        saved = self.schedule.end
+        self.schedule.end = max(after + 3000, self.spi_free + 400)
+        samples = self.pin_samples(self.schedule.end + 200)
+        result = ofdr_model.Chip(self.schedule, samples, ofdr_model.compose).run()
+        self.schedule.end = saved
+        epoch = result.epochs[-1]
+        for edge in range(after + 1, epoch.stop - 1):
+            if epoch.active[epoch.local(edge) - 1] and not epoch.active[epoch.local(edge)]:
+                return edge
+        raise ofdr_model.ModelError("active does not fall after edge %d" % after)
+
     def read_served(self, edge, address):
         """Read whose request the register file serves at exactly this edge."""
         for cycle in range(edge - 40, edge - 20):
@@ -173,6 +222,17 @@ def mean_grid(laser, rate, length=2048):
     return pins.frequency_to_grid(mean / rate)
 
 
+def tone_pins(cycles, holds):
+    """Fixed tones on the three buses, with aux held at 700 over each span in holds."""
+    aux, chan_a, chan_b = [], [], []
+    for cycle in range(cycles):
+        held = any(low <= cycle <= high for low, high in holds)
+        aux.append(700 if held else int(round(512 + 300 * math.cos(2 * math.pi * 0.19 * cycle))))
+        chan_a.append(int(round(2048 + 900 * math.cos(2 * math.pi * 0.061 * cycle + 0.4))))
+        chan_b.append(int(round(2048 + 1100 * math.cos(2 * math.pi * 0.137 * cycle + 2.1))))
+    return aux, chan_a, chan_b
+
+
 # Runs
 def run_workload():
     laser = fast_laser(11)
@@ -186,7 +246,7 @@ def run_workload():
     last = run.sweeps(t + 20, 6, 2048)
     run.measure = (2, 6)
     t = last + 96 + 2048 + 400
-    run.read(t, STATUS)
+    run.expect(run.read(t, STATUS), 1 << DRAINED, "end of a burst")
     run.read(t, SWEEP_COUNT)
     run.irq_checks.append(run.spi_free + 4)
     run.finish(run.spi_free + 20)
@@ -199,7 +259,11 @@ def run_idle():
     t = run.boot()
     t = run.configure(t, irq_mask=0x3F, window=48, gain=200, grid=0x345678, sweep_len=1500)
     for address in (ID, STATUS, SWEEP_COUNT, WINDOW, GRID):
-        run.read(t, address)
+        frame = run.read(t, address)
+        if address == ID:
+            run.expect(frame, ID_REVISION_2, "ID", mask=0xFFFFFFFF)
+        elif address == STATUS:
+            run.expect(frame, 0, "no sweep since reset")
     run.irq_checks.append(run.spi_free + 2)
 
     # Writes clocked by adc_clk in test_mode, read back on spi_sck after it
@@ -227,10 +291,24 @@ def run_partial():
     run.label(t, "sweeps")
     last = run.sweeps(t + 20, 4, 4096)
     t = last + 96 + 2048 + 400
-    run.read(t, STATUS)
+    run.expect(run.read(t, STATUS), 1 << DRAINED, "gap after sweep 4")
     run.read(t, SWEEP_COUNT)
     run.irq_checks.append(run.spi_free + 4)
 
+    # Check drained is set in every gap of three more sweeps, then clear it
+    # The power window ends at sweep 4, since the fifth start breaks the
+    # spacing, so these frames stay outside it.
+    run.write(run.spi_free, STATUS, 1 << DRAINED)
+    first = run.spi_free + 200
+    last = run.sweeps(first, 3, 4096)
+    for sweep in range(2):
+        drained = first + sweep * 4096 + 96 + 2048 + 300
+        run.expect(run.read(drained, STATUS), 1 << DRAINED, "gap after sweep %d" % (sweep + 5))
+        run.write(run.spi_free, STATUS, 1 << DRAINED)
+        run.expect(run.read(run.spi_free, STATUS), 0, "gap after sweep %d, cleared" % (sweep + 5))
+    t = last + 96 + 2048 + 400
+    run.expect(run.read(t, STATUS), 1 << DRAINED, "gap after sweep 7")
+
     # Channel B switched on and off across sweeps of 300 samples, with gaps inside and beyond the drain
     run.label(run.spi_free, "chan_b")
     run.write(run.spi_free, SWEEP_LEN, 300)
@@ -304,7 +382,11 @@ def run_registers():
     run.label(t, "reset")
     for address in [ID, CTRL, STATUS, IRQ_MASK, WINDOW, GAIN, GRID, SWEEP_LEN, BANK_ADDR, BANK_INFO,
                     BIST_RESULT, SWEEP_COUNT, 0x0D, 0x3F, 0x7F]:
-        run.read(t, address)
+        frame = run.read(t, address)
+        if address == ID:
+            run.expect(frame, ID_REVISION_2, "ID at reset", mask=0xFFFFFFFF)
+        elif address in (STATUS, IRQ_MASK):
+            run.expect(frame, 0, "reset value of 0x%02x" % address, mask=0xFFFFFFFF)
 
     # Writes, clamps and read-only registers
     run.label(run.spi_free, "writes")
@@ -314,13 +396,15 @@ def run_registers():
         (SWEEP_LEN, 0xFFFF), (BANK_ADDR, 0xFFFF), (ID, 0), (BANK_INFO, 0xFFFFFFFF),
         (BIST_RESULT, 0xFFFFFFFF), (SWEEP_COUNT, 0xFFFFFFFF), (0x0D, 0xFFFFFFFF), (0x7F, 0x1234),
     ]
-    for address, value in patterns:
-        run.write(t, address, value)
-        run.read(t, address)
-    for address, value in ((WINDOW, 37), (GAIN, 256), (SWEEP_LEN, 8192), (SWEEP_LEN, 100), (IRQ_MASK, 0x15)):
+    for address, value in patterns + [(WINDOW, 37), (GAIN, 256), (SWEEP_LEN, 8192), (SWEEP_LEN, 100),
+                                      (IRQ_MASK, 0x15)]:
         run.write(t, address, value)
-        run.read(t, address)
-    run.read(t, ID)
+        frame = run.read(t, address)
+        if address == ID:
+            run.expect(frame, ID_REVISION_2, "ID after a write", mask=0xFFFFFFFF)
+        elif address == IRQ_MASK:
+            run.expect(frame, value & IRQ_BITS, "IRQ_MASK after writing 0x%x" % value, mask=0xFFFFFFFF)
+    run.expect(run.read(t, ID), ID_REVISION_2, "ID", mask=0xFFFFFFFF)
 
     # Configuration for the sweeps
     grid = grid_for(laser, 0.49)
@@ -379,6 +463,55 @@ def run_registers():
         k += 512
     run.read(k + 400, BANK_INFO)
     run.irq_checks.append(run.spi_free + 4)
+
+    # Clear every bit after the rotation sweeps
+    t = run.spi_free
+    run.label(t, "drained")
+    run.expect(run.read(t, STATUS), 1 << DRAINED, "end of the rotation sweeps")
+    run.write(run.spi_free, IRQ_MASK, 0)
+    run.write(run.spi_free, STATUS, 0xFFFFFFFF)
+    run.write(run.spi_free, SWEEP_LEN, 256)
+    run.expect(run.read(run.spi_free, STATUS), 0, "STATUS cleared")
+
+    # Write 1 to drained one cycle before, in and one cycle after its set
+    for offset, value in ((-1, 1), (0, 1), (1, 0)):
+        k = run.sync(run.spi_free + 10)
+        setting = run.active_fall(k) + 1
+        run.write_served(setting + offset, STATUS, 1 << DRAINED)
+        run.expect(run.read(run.spi_free, STATUS), value << DRAINED, "STATUS write at the set %+d" % offset)
+
+    # Reset the datapath one cycle before, in and one cycle after the set
+    run.label(run.spi_free, "soft")
+    for offset, value in ((-1, 0), (1, 0), (0, 1)):
+        k = run.sync(run.spi_free + 10)
+        setting = run.active_fall(k) + 1
+        run.write_served(setting + offset, CTRL, CHAN_B_EN | SOFT_RESET)
+        run.write(run.spi_free, CTRL, CHAN_B_EN)
+        run.expect(run.read(run.spi_free, STATUS), value << DRAINED, "soft reset at the set %+d" % offset)
+
+    # Switch IRQ_MASK with drained set and check irq at the serving edge and three edges later
+    run.label(run.spi_free, "irq")
+    run.write(run.spi_free, STATUS, 0x3F)
+    for address, data, before, after in ((IRQ_MASK, 0x3F, 0, 0), (IRQ_MASK, 1 << DRAINED, 0, 1),
+                                         (IRQ_MASK, 0, 1, 0), (IRQ_MASK, IRQ_BITS, 0, 1),
+                                         (STATUS, 1 << DRAINED, 1, 0)):
+        frame = run.write(run.spi_free, address, data)
+        served = ofdr_model.served_edge(frame)
+        text = "irq after writing 0x%02x to 0x%02x" % (data, address)
+        run.expect_irq(served, before, text)
+        run.expect_irq(served + 3, after, text)
+        if address == IRQ_MASK:
+            run.expect(run.read(run.spi_free, IRQ_MASK), data, "IRQ_MASK 0x%02x" % data, mask=0xFFFFFFFF)
+
+    # Raise irq with drained at the end of a sweep
+    run.write(run.spi_free, IRQ_MASK, 1 << DRAINED)
+    k = run.sync(run.spi_free + 10)
+    setting = run.active_fall(k) + 1
+    run.expect_irq(k + 200, 0, "irq in a sweep")
+    run.expect_irq(setting, 0, "irq at the set of drained")
+    run.expect_irq(setting + 3, 1, "irq after the set of drained")
+    run.write(setting + 10, STATUS, 1 << DRAINED)
+    run.expect_irq(run.spi_free + 4, 0, "irq after clearing drained")
     run.finish(run.spi_free + 20)
     return run
 
@@ -392,22 +525,27 @@ def run_bist():
     # Two sweeps to fill the banks, BIST refused during the second
     k = run.sweeps(t + 10, 2, 1024)
     run.write(k + 300, CTRL, CHAN_B_EN | BIST_START)
-    run.read(run.spi_free, STATUS)
+    run.expect(run.read(run.spi_free, STATUS), 0, "second of two sweeps")
     run.write(run.spi_free, STATUS, 0x3F)
 
-    # BIST with the chain stopped; a sweep_sync and a bank read while it runs
+    # Clear drained after the sweeps, so that BIST starts with it low
     t = max(run.spi_free, k + 96 + 1024 + 300)
+    run.expect(run.read(t, STATUS), 1 << DRAINED, "end of two sweeps")
+    run.write(run.spi_free, STATUS, 1 << DRAINED)
+
+    # BIST with the chain stopped; a sweep_sync and a bank read while it runs
+    t = run.spi_free
     run.label(t, "bist")
     frame = run.write(t, CTRL, CHAN_B_EN | BIST_START)
     started = ofdr_model.served_edge(frame)
     run.sync(started + 40, starts_sweep=False)
-    run.read(started + 60, STATUS)
+    run.expect(run.read(started + 60, STATUS), 0, "sweep_sync dropped in BIST")
     run.read(run.spi_free, BANK_DATA)
     run.read(run.spi_free, BANK_ADDR)
     run.read(run.spi_free, BIST_RESULT)
 
     # Still busy 300 cycles before the run's 10,258 cycles are up
-    run.read(started + ofdr_model.BIST_CYCLES - 330, STATUS)
+    run.expect(run.read(started + ofdr_model.BIST_CYCLES - 330, STATUS), 0, "BIST running")
     wait = run.spi_free + 4
     assert wait < started + ofdr_model.BIST_CYCLES, "irq wait starts after the end of BIST"
     run.schedule.wait_irq(wait, 80000)
@@ -416,29 +554,41 @@ def run_bist():
     # Results, then two sweeps from cleared banks
     t = wait + 4
     run.spi_free = t
-    run.read(t, STATUS)
+    run.expect(run.read(t, STATUS), 0, "end of BIST")
     run.read(t, BIST_RESULT)
     run.write(t, STATUS, 0x3F)
     run.irq_checks.append(run.spi_free + 4)
     run.read(run.spi_free, BANK_ADDR)
     run.write(run.spi_free, BANK_ADDR, 0)
     k = run.sweeps(run.spi_free + 10, 3, 1024)
-    run.read(k + 96 + 1024 + 300, STATUS)
+    run.expect(run.read(k + 96 + 1024 + 300, STATUS), 1 << DRAINED, "end of three sweeps")
     run.read(run.spi_free, BIST_RESULT)
 
     # BIST written together with soft reset waits for its release, then runs
     t = run.spi_free
     run.label(t, "soft")
     run.write(t, CTRL, CHAN_B_EN | SOFT_RESET | BIST_START)
-    run.read(run.spi_free, STATUS)
+    run.expect(run.read(run.spi_free, STATUS), 0, "soft reset")
     run.write(run.spi_free, CTRL, CHAN_B_EN)
     wait = run.spi_free + 4
     run.schedule.wait_irq(wait, 80000)
     run.irq_checks.append(wait + 8)
     t = wait + 4
     run.spi_free = t
-    run.read(t, STATUS)
+    run.expect(run.read(t, STATUS), 0, "end of BIST after soft reset")
     run.read(t, BIST_RESULT)
+
+    # Cut the first sweep from cleared banks at 128 samples and follow it with W = 128, so that
+    # sample 128 of the second sweep has neither a prior nor an estimate
+    run.label(run.spi_free, "no_step")
+    run.write(run.spi_free, SWEEP_LEN, 256)
+    k = run.sync(run.spi_free + 110)
+    frame = run.write(k - 100, WINDOW, 128)
+    assert k + 10 < ofdr_model.served_edge(frame) < k + 120, "WINDOW write misses the first sweep's lead"
+    k = run.sync(k + 128)
+    frame = run.read(k + 96 + 256 + 300, STATUS)
+    run.expect(frame, 1 << ofdr_model.NO_STEP, "W change with no prior", mask=1 << ofdr_model.NO_STEP)
+    run.expect(frame, 1 << DRAINED, "end of the sweeps after BIST")
     run.finish(run.spi_free + 20)
     return run
 
@@ -446,7 +596,7 @@ def run_bist():
 def run_meeting():
     laser = steady_laser(51)
     run = Run("meeting", "writes in mid-sweep, W changes, sweep_sync early, late, repeated and missing, "
-              "sweep ends inside a segment", laser, 51)
+              "sweep ends inside a segment, chan_b_en across sweeps with a late first instant", laser, 51)
     grid_one = grid_for(laser, 0.49)
     grid_two = grid_for(laser, 0.42)
     grid_three = grid_for(laser, 0.45)
@@ -482,6 +632,7 @@ def run_meeting():
     # Missing sync: E ends after 700 samples; an edge at the last moment keeps the chain, a later one restarts it
     run.label(e + 96 + 700, "late")
     f = run.sync(e + 96 + 699 + 123)
+    run.expect(run.read(f + 96 + 300, STATUS), 0, "sweep_sync seen before active falls")
     g = run.sync(f + 96 + 699 + 124)
     run.read(g + 96 + 699 + 300, STATUS)
     run.read(run.spi_free, SWEEP_COUNT)
@@ -523,6 +674,37 @@ def run_meeting():
     run.read(last + 96 + 129 + 300, STATUS)
     run.read(run.spi_free, SWEEP_COUNT)
     run.irq_checks.append(run.spi_free + 4)
+
+    # Channel B switched between sweeps whose first instant comes late, on tones after a reset
+    reset = run.spi_free + 100
+    t = run.reset(reset)
+    run.label(t, "chan_b")
+    t = run.configure(t, window=16, gain=256, grid=0xEC28F5, sweep_len=8192, ctrl=CHAN_B_EN)
+    k = t + 200
+    run.sweeps(k, 5, sweep_ctrl.SPACING)
+
+    # Hold aux still from 40 samples before sample 0 of sweeps 0 and 2 to their sample 79. The
+    # estimate and the step stay at 0, so the first instant comes near sample 57 and its pair reaches
+    # the framer about 10 edges after the decision of the sweep after next, which rewrites the
+    # sweep's configuration entry.
+    holds = [(k + index * sweep_ctrl.SPACING + pins.LEAD - 40, k + index * sweep_ctrl.SPACING + pins.LEAD + 79)
+             for index in (0, 2)]
+    run.late_sweeps = [k, k + 2 * sweep_ctrl.SPACING]
+    run.channel_b_checked = True
+
+    def source(cycles):
+        laser_pins = pins.Stimulus(run.seed, run.laser, run.reflectors).generate(cycles, run.sweep_starts)
+        return tuple(old[:reset] + new[reset:] for old, new in zip(laser_pins, tone_pins(cycles, holds)))
+    run.source = source
+
+    # Channel B off from sweep 1 while sweep 0 runs, on again from sweep 3 while sweep 2 is pending,
+    # and the last sweep ends after 128 samples
+    run.write_served(k + 100, CTRL, 0)
+    run.write_served(k + 323, CTRL, CHAN_B_EN)
+    run.write_served(k + 500, SWEEP_LEN, sweep_ctrl.SPACING)
+    last = k + 4 * sweep_ctrl.SPACING + pins.LEAD + sweep_ctrl.SPACING - 1
+    run.read(last + 300, STATUS)
+    run.read(run.spi_free, SWEEP_COUNT)
     run.finish(run.spi_free + 20)
     return run
 
@@ -583,7 +765,7 @@ def run_resets():
 
     # Read the BIST and status bits straight after the random start
     run.read(run.spi_free, BIST_RESULT)
-    run.read(run.spi_free, STATUS)
+    run.expect(run.read(run.spi_free, STATUS), 0, "random start")
 
     # The first sweep runs on reset values until the next one interrupts it
     run.configure(run.spi_free, irq_mask=0x3F, gain=128, sweep_len=1024)
@@ -593,7 +775,7 @@ def run_resets():
     # rst_n alone in mid-sweep
     t = run.reset(k + 600, 16)
     run.label(t, "after")
-    run.read(t, STATUS)
+    run.expect(run.read(t, STATUS), 0, "rst_n in mid-sweep")
     run.read(run.spi_free, BIST_RESULT)
     run.read(run.spi_free, CTRL)
     run.read(run.spi_free, GRID)
@@ -608,13 +790,15 @@ def run_resets():
     run.read(run.spi_free, WINDOW)
     run.read(run.spi_free, GAIN)
 
-    # Soft reset for one write in mid-sweep; a sync in the first cycle after it ends
+    # Soft reset for one write in mid-sweep, a dropped sync while it holds, and a sync in the first
+    # cycle after it ends
     run.label(k + 500, "soft")
-    run.write(k + 500, CTRL, CHAN_B_EN | SOFT_RESET)
+    frame = run.write(k + 500, CTRL, CHAN_B_EN | SOFT_RESET)
+    run.sync(ofdr_model.served_edge(frame) + 60, starts_sweep=False)
     frame = run.write(run.spi_free, CTRL, CHAN_B_EN)
     k = run.sync(ofdr_model.served_edge(frame) + 1)
     run.read(k + 20, GAIN)
-    run.read(run.spi_free, STATUS)
+    run.expect(run.read(run.spi_free, STATUS), 0, "soft reset in mid-sweep")
     k = run.sync(k + 1024)
     k = run.sync(k + 1024)
 
@@ -625,7 +809,7 @@ def run_resets():
     frame = run.abort(run.spi_free, GRID, 0x123, 30)
     t = run.reset(frame.end_cycle() - 3, 16)
     run.read(t, BIST_RESULT)
-    run.read(run.spi_free, STATUS)
+    run.expect(run.read(run.spi_free, STATUS), 0, "rst_n after soft reset")
     run.read(run.spi_free, CTRL)
     run.read(run.spi_free, SWEEP_COUNT)
     run.irq_checks.append(run.spi_free + 4)
@@ -789,6 +973,8 @@ def events_of(run, result):
         events.append(event_word(cycle, EV_WAIT_IRQ, low=limit))
     for cycle in run.irq_checks:
         events.append(event_word(cycle, EV_IRQ, run.irq_at(cycle)))
+    for cycle, level, _ in run.specified_irq:
+        events.append(event_word(cycle, EV_IRQ, level))
     for kind, edge in result.cuts:
         events.append(event_word(edge - 40, EV_CUT, 1))
         events.append(event_word(edge + 40, EV_CUT, 0))
@@ -863,14 +1049,211 @@ def throughput_window(run, result):
     return starts[0], ends[-1] - 100
 
 
+def model_irq(result, cycle):
+    """irq that the model implies at a bench check, or None if STATUS or IRQ_MASK changes too near it."""
+    for epoch in result.epochs:
+        if epoch.release + 4 <= cycle < epoch.stop:
+            levels = set()
+            for when in (cycle - 3, cycle - 2, cycle - 1):
+                status = epoch.status.after(when)
+                mask = epoch.registers[IRQ_MASK].after(when)
+                levels.add(int(bool(status & mask & IRQ_BITS)))
+            return levels.pop() if len(levels) == 1 else None
+    return None
+
+
+def check_specification(run, result):
+    """Compare the model with the specified values and put the specified ones into the vectors."""
+    misses = []
+    for frame, mask, value, text in run.specified_reads:
+        seen = [frame.expect] + ([] if frame.alternative is None else [frame.alternative])
+        if any((model & mask) != (value & mask) for model in seen):
+            misses.append("%s: read 0x%02x served at %d, model 0x%s, specified 0x%08x under mask 0x%08x"
+                          % (text, frame.address, frame.served_at, " or 0x".join("%08x" % model for model in seen),
+                             value & mask, mask))
+        frame.expect = (frame.expect & ~mask) | (value & mask)
+        if frame.alternative is not None:
+            frame.alternative = (frame.alternative & ~mask) | (value & mask)
+    for cycle, level, text in run.specified_irq:
+        model = model_irq(result, cycle)
+        if model != level:
+            misses.append("%s: irq at edge %d, model %s, specified %d"
+                          % (text, cycle, "undecided" if model is None else model, level))
+    return misses
+
+
+class InstantLog:
+    """Instants that compose() hands the interpolators, by life."""
+
+    def __init__(self):
+        self.lives = []
+
+    def compose(self, life, samples):
+        # Catch the generator's outputs at the interpolator model's call, since a pair keeps only
+        # the sample of its instant and not its fraction
+        calls = []
+        interpolate = farrow.farrow
+
+        def logged(x, inst, inst_first, inst_frac, taps):
+            calls.append((inst, inst_frac))
+            return interpolate(x, inst, inst_first, inst_frac, taps=taps)
+
+        farrow.farrow = logged
+        try:
+            output = ofdr_model.compose(life, samples)
+        finally:
+            farrow.farrow = interpolate
+        inst, inst_frac = calls[0] if calls else ([], [])
+        positions = {edge: position for position, edge in enumerate(life.edges)}
+        self.lives.append((list(life.edges), positions, inst, inst_frac))
+        return output
+
+    def instant(self, edge):
+        """Life edges, position and fraction of the instant on the sample of this edge, or None."""
+        for edges, positions, inst, inst_frac in self.lives:
+            position = positions.get(edge)
+            if position is not None and inst[position]:
+                return edges, position, inst_frac[position]
+        return None
+
+
+def served_window(frame):
+    """Edges between which a write is served: 2 to 5 cycles after the spi_sck edge that samples its last command bit."""
+    bit = frame.request_bit()
+    edge = frame.cycle + frame.edge_ns(bit) / pins.ADC_PERIOD_NS
+    return int(math.floor(edge)) + 2, int(math.ceil(edge)) + 5
+
+
+def register_at(run, address, edge, release):
+    """Register value that an edge samples, from the writes since the release of rst_n."""
+    value = ofdr_model.RESET_VALUES[address]
+    for frame in sorted(run.schedule.frames, key=lambda item: item.cycle):
+        if frame.kind != "write" or frame.address != address or not release <= frame.cycle < edge:
+            continue
+        first, last = served_window(frame)
+        if last < release + ofdr_model.RESET_IGNORE:
+            continue
+        if first < release + ofdr_model.RESET_IGNORE:
+            raise ValueError("write of 0x%02x at cycle %d may be served at the end of the reset"
+                             % (address, frame.cycle))
+        if last < edge:
+            value = ofdr_model.stored(address, frame.data)
+        elif first <= edge:
+            raise ValueError("write of 0x%02x at cycle %d may be served at edge %d" % (address, frame.cycle, edge))
+    return value
+
+
+def specified_sweeps(run):
+    """Sweeps of a run without soft reset, BIST or rst_n in a sweep: sync edge, decision, samples, channel B."""
+    resets = sorted(run.schedule.resets)
+    sweeps = []
+    for index, (cycle, length) in enumerate(resets):
+        release = cycle + length
+        stop = resets[index + 1][0] if index + 1 < len(resets) else run.schedule.end + 1
+        accepted = []
+        for k in sorted(k for k, _ in run.schedule.syncs if release <= k < stop):
+            if not accepted or k - accepted[-1] >= sweep_ctrl.SPACING:
+                accepted.append(k)
+        for number, k in enumerate(accepted):
+            decision = k + sweep_ctrl.DECISION
+            first = k + pins.LEAD
+            end = first + register_at(run, SWEEP_LEN, decision, release) - 1
+            if number + 1 < len(accepted):
+                end = min(end, accepted[number + 1] + pins.LEAD - 1)
+            chan_b = int(bool(register_at(run, CTRL, decision, release) & CHAN_B_EN))
+            sweeps.append((k, decision, first, end, chan_b))
+    return sweeps
+
+
+def check_channel_b(run, result, samples, log):
+    """Word 1 of every pair by the channel B setting of its sweep's acceptance.
+
+    A sweep accepted with chan_b_en at 1 sends the interpolator model's channel B value at the
+    pair's instant and one accepted with 0 sends 0. The specified words replace the model's.
+    """
+    misses = []
+    _, chan_a, chan_b = samples
+    setting = farrow.params(ofdr_model.TAPS)
+    sweeps = specified_sweeps(run)
+    modelled = [(sync, first, end, config["chan_b_en"]) for _, sync, first, end, config in result.sweeps]
+    specified = [(sync, first, end, chan_b) for sync, _, first, end, chan_b in sweeps]
+    if modelled != specified:
+        misses.append("sweeps (sync edge, sample 0, last sample, chan_b_en): model %s, specified %s"
+                      % (modelled, specified))
+
+    # Word 1 of every pair
+    firsts = {}
+    differ = 0
+    for number, pair in enumerate(result.pairs):
+        owner = [index for index, sweep in enumerate(sweeps) if sweep[2] <= pair.sample <= sweep[3]]
+        if not owner:
+            misses.append("pair %d on sample %d lies in no sweep" % (number, pair.sample))
+            continue
+        sweep = owner[0]
+        firsts.setdefault(sweep, pair)
+        found = log.instant(pair.sample)
+        if found is None:
+            misses.append("pair %d on sample %d has no instant at the interpolators" % (number, pair.sample))
+            continue
+        edges, position, fraction = found
+        if position + setting["offsets"][0] < 0 or position + setting["offsets"][-1] >= len(edges):
+            misses.append("pair %d on sample %d has taps outside its datapath life" % (number, pair.sample))
+            continue
+        values = []
+        for channel in (chan_a, chan_b):
+            window = [farrow.to_signed(channel[edges[position + offset]]) for offset in setting["offsets"]]
+            values.append(farrow.interpolate(window, fraction, setting)[0] & 0xFFFF)
+
+        # Channel A of the same instant shows that the pair and the instant belong together
+        if values[0] != pair.value_a & 0xFFFF:
+            misses.append("pair %d on sample %d: channel A of its instant 0x%04x, model 0x%04x"
+                          % (number, pair.sample, values[0], pair.value_a & 0xFFFF))
+        expected = values[1] if sweeps[sweep][4] else 0
+        if sweeps[sweep][4] and expected == 0:
+            misses.append("pair %d of the sweep at edge %d has channel B at 0, as a stopped channel sends"
+                          % (number, sweeps[sweep][0]))
+        if expected != pair.value_b & 0xFFFF:
+            differ += 1
+            misses.append("pair %d on sample %d of the sweep at edge %d (chan_b_en %d): word 1 specified 0x%04x, "
+                          "model 0x%04x" % (number, pair.sample, sweeps[sweep][0], sweeps[sweep][4], expected,
+                                            pair.value_b & 0xFFFF))
+        pair.value_b = expected
+    print("%-10s %d pairs in %d sweeps with word 1 specified by chan_b_en at acceptance, %d differ from the model"
+          % (run.name, len(result.pairs), len(sweeps), differ))
+
+    # The first pair of each late sweep reaches the framer after the decision of the sweep after next
+    for k in run.late_sweeps:
+        index = [sweep[0] for sweep in sweeps].index(k)
+        pair = firsts.get(index)
+        if pair is None or index + 2 >= len(sweeps):
+            run.unreached.append("the sweep at edge %d has no pair or no sweep after next" % k)
+            continue
+        arrival = pair.sample + ofdr_model.LATENCY
+        decision = sweeps[index + 2][1]
+        print("%-10s sweep at edge %d (chan_b_en %d): first instant on sample %d, at the framer at edge %d, "
+              "%d edges after the decision at edge %d (chan_b_en %d)"
+              % (run.name, k, sweeps[index][4], pair.sample - sweeps[index][2], arrival, arrival - decision,
+                 decision, sweeps[index + 2][4]))
+        if arrival <= decision:
+            run.unreached.append("the first pair of the sweep at edge %d reaches the framer at edge %d, not after "
+                                 "the decision at edge %d" % (k, arrival, decision))
+        if sweeps[index][4] == sweeps[index + 2][4]:
+            run.unreached.append("the sweep at edge %d and the one after next have the same chan_b_en" % k)
+    return misses
+
+
 def generate(run):
     started = time.time()
-    samples = pins.Stimulus(run.seed, run.laser, run.reflectors).generate(run.schedule.end + 200, run.sweep_starts)
-    chip = ofdr_model.Chip(run.schedule, samples, ofdr_model.compose)
+    samples = run.pin_samples(run.schedule.end + 200)
+    log = InstantLog()
+    chip = ofdr_model.Chip(run.schedule, samples, log.compose)
     result = chip.run()
     run.segments = segments_of(result, run.schedule.end)
     run.window = throughput_window(run, result)
     run.irq_at = lambda cycle: chip.irq_level(result, cycle)
+    run.misses = check_specification(run, result)
+    if run.channel_b_checked:
+        run.misses += check_channel_b(run, result, samples, log)
     write_files(run, result, samples)
     if run.window is not None:
         low, high = run.window
@@ -881,6 +1264,10 @@ def generate(run):
     print("%-10s %6d cycles, %3d sweeps, %5d pairs (%d frames, %d optional), %3d frames on SPI, %.1f s"
           % (run.name, run.schedule.end, len(result.sweeps), len(result.pairs), frames,
              sum(1 for pair in result.pairs if pair.optional), len(run.schedule.frames), time.time() - started))
+    print("%-10s %d specified reads and %d specified irq levels, %d differ from the model"
+          % (run.name, len(run.specified_reads), len(run.specified_irq), len(run.misses)))
+    for text in run.misses:
+        print("%-10s SPEC MISS %s" % (run.name, text))
     return result
 
 
@@ -888,15 +1275,30 @@ def main():
     os.makedirs(CASES, exist_ok=True)
     only = sys.argv[1:]
     names = []
+    misses = 0
+    unreached = 0
     for make in RUNS:
         run = make()
         names.append((run.name, run.plusargs))
         if only and run.name not in only:
             continue
         generate(run)
+        misses += len(run.misses)
+        for text in run.unreached:
+            print("%-10s NOT REACHED %s" % (run.name, text))
+        unreached += len(run.unreached)
     print("plusargs:")
     for name, extra in names:
         print('  "+test=%s%s"' % (name, (" " + extra) if extra else ""))
+
+    # Stop the build when the model disagrees, with the specified values already in the vectors
+    if misses:
+        print("ERROR: the model differs from the specification in %d checks; the vectors hold the specified values"
+              % misses)
+        return 1
+    if unreached:
+        print("ERROR: %d bench checks no longer reach their case" % unreached)
+        return 1
     return 0
 
 
diff --git a/tb/ofdr_tb.sv b/tb/ofdr_tb.sv
index 3964dac..e75a5ed 100644
--- a/tb/ofdr_tb.sv
+++ b/tb/ofdr_tb.sv
@@ -159,7 +159,7 @@ module ofdr_tb;
   // Load one run
   task automatic load_vectors();
     string base;
-    base = {"tests/cases/", test_name};
+    base = {"build/rev2/tests/cases/", test_name};
     for (int i = 0; i < MAX_EVENTS; i++) events[i] = '0;
     for (int i = 0; i < MAX_PAIRS; i++) pairs[i] = '0;
     for (int i = 0; i < MAX_SAMPLES; i++) samples[i] = '0;
