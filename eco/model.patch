diff --git a/model/histogram.py b/model/histogram.py
index e9685ab..57c61a8 100644
--- a/model/histogram.py
+++ b/model/histogram.py
@@ -19,6 +19,31 @@ FRAME_TURNAROUND = 40   # full buffer to the taken toggle, link model only
 
 UPDATE, DRAIN, CLEAR = 0, 1, 2
 
+IDENTIFIER = 0x534B4C02  # low byte: revision of the metal layers
+
+
+# TOP REGISTERS
+
+class Control:
+    """CONTROL: ENABLE in bit 0 and LANE_MASK in bits 7:4, both written by
+    one write. A lane whose mask bit is set is held unarmed."""
+
+    def __init__(self):
+        self.enable = True
+        self.lane_mask = 0
+
+    def write(self, data):
+        self.enable = bool(data & 1)
+        self.lane_mask = data >> 4 & 0xF
+
+    def read(self):
+        return self.lane_mask << 4 | int(self.enable)
+
+    def armed_lanes(self, cleared=True):
+        """Each lane's armed input, once the clear after the core reset has
+        ended or not."""
+        return [cleared and self.enable and not self.lane_mask >> lane & 1 for lane in range(LANES)]
+
 
 # BANKS
 
@@ -149,7 +174,9 @@ class HistogramModel:
 
     def step(self, offers=(None,) * LANES, armed=True):
         """One core cycle. offers[lane] is (bin, charge) for an in-window sample, or None.
+        armed is a flag for all lanes or a list with a flag for each lane.
         Returns the grant of each lane."""
+        armed_lanes = [armed] * LANES if isinstance(armed, bool) else list(armed)
         self._place()
 
         # issue, one operation a queue
@@ -175,7 +202,7 @@ class HistogramModel:
             offer = offers[lane]
             if offer is None:
                 continue
-            if not armed:
+            if not armed_lanes[lane]:
                 self.unarmed[lane] += 1
                 continue
             bin_number, charge = offer
@@ -234,18 +261,26 @@ class RunResult:
     words: list     # tagged words, one list of four a stimulus cycle
 
 
-def run(lanes, stimulus, armed_from=0, commands=None, drain_first=0, **options):
+def run(lanes, stimulus, armed_from=0, commands=None, drain_first=0, lane_masks=None, **options):
     """Drive the lane path and the histogram from per-cycle stimulus.
 
     stimulus[i] is ((adc_hg, adc_lg) x 4, phase_rf, phase_bucket) and is in
     the west input registers in cycle i, so its updates are offered in cycle
-    i + 9. armed_from and the keys of commands ('drain' or 'clear') are
-    allocator cycles.
+    i + 9. armed_from, the keys of commands ('drain' or 'clear') and the keys
+    of lane_masks (LANE_MASK from that cycle on) are allocator cycles.
     """
     model = HistogramModel(**options)
     commands = dict(commands or {})
     if any(cycle < 0 for cycle in commands):
         raise ValueError("command cycles must not be negative")
+    masks = dict(lane_masks or {})
+    control = Control()
+
+    def armed():
+        if model.cycle in masks:
+            control.write(masks[model.cycle] << 4 | 1)
+        return control.armed_lanes(model.cycle >= armed_from)
+
     pending = deque()
     words = []
     for _ in range(LANE_LATENCY):
@@ -256,10 +291,10 @@ def run(lanes, stimulus, armed_from=0, commands=None, drain_first=0, **options):
         words.append([s.word for s in samples])
         pending.append(tuple((s.bin, s.charge) if s.in_window else None for s in samples))
         _command(model, commands, drain_first)
-        model.step(pending.popleft(), model.cycle >= armed_from)
+        model.step(pending.popleft(), armed())
     while pending:
         _command(model, commands, drain_first)
-        model.step(pending.popleft(), model.cycle >= armed_from)
+        model.step(pending.popleft(), armed())
     while commands:
         _command(model, commands, drain_first)
         model.step()
diff --git a/model/test_model.py b/model/test_model.py
index 87c6b30..144f57c 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -160,6 +160,33 @@ class RegisterTest(unittest.TestCase):
             self.assertEqual(config.ring, ring)
 
 
+# TOP REGISTERS
+
+class ControlTest(unittest.TestCase):
+    def test_identifier_holds_the_metal_revision(self):
+        self.assertEqual(histogram.IDENTIFIER, 0x534B4C02)
+        self.assertEqual(histogram.IDENTIFIER & 0xFF, 2)
+
+    def test_one_write_sets_both_fields(self):
+        control = histogram.Control()
+        self.assertEqual(control.read(), 0x01)
+        control.write(0xFFFFFFFF)
+        self.assertEqual((control.enable, control.lane_mask, control.read()), (True, 0xF, 0xF1))
+        control.write(0x0000005E)
+        self.assertEqual((control.enable, control.lane_mask, control.read()), (False, 0x5, 0x50))
+        control.write(0xFFFFFF01)
+        self.assertEqual(control.read(), 0x01)
+
+    def test_armed_lanes(self):
+        control = histogram.Control()
+        self.assertEqual(control.armed_lanes(), [True] * 4)
+        control.write(0x51)
+        self.assertEqual(control.armed_lanes(), [False, True, False, True])
+        self.assertEqual(control.armed_lanes(cleared=False), [False] * 4)
+        control.write(0xA0)
+        self.assertEqual(control.armed_lanes(), [False] * 4)
+
+
 # PHASE BINNER
 
 class BinnerTest(unittest.TestCase):
@@ -240,6 +267,39 @@ class HistogramTest(unittest.TestCase):
         self.assertEqual(model.unarmed, [5] * 4)
         self.assertEqual(model.accepted, [15] * 4)
 
+    def test_each_lane_masked_alone(self):
+        stimulus = [([(100, 0)] * 4, 0, 0)] * 20
+        for masked in range(4):
+            model = histogram.run(lane.reset_lanes(), stimulus, lane_masks={0: 1 << masked}).model
+            self.assertEqual(model.unarmed, [20 if n == masked else 0 for n in range(4)])
+            self.assertEqual(model.accepted, [0 if n == masked else 20 for n in range(4)])
+            self.assertEqual(model.dropped, [0] * 4)
+
+    def test_mask_set_and_cleared_in_mid_traffic(self):
+        # Samples are offered in cycles 9 to 48, lanes 1 and 3 masked in 20 to 29
+        stimulus = [([(100, 0)] * 4, 0, 0)] * 40
+        model = histogram.run(lane.reset_lanes(), stimulus, lane_masks={20: 0b1010, 30: 0}).model
+        self.assertEqual(model.unarmed, [0, 10, 0, 10])
+        self.assertEqual(model.accepted, [40, 30, 40, 30])
+
+    def test_bins_fill_from_the_unmasked_lanes(self):
+        rng = random.Random(11)
+        stimulus = [([(rng.randrange(4096), rng.randrange(4096)) for _ in range(4)],
+                     rng.randrange(4096), rng.randrange(64)) for _ in range(2000)]
+        for mask in (0b0001, 0b0100, 0b0110, 0b1111):
+            result = histogram.run(lane.reset_lanes(), stimulus, lane_masks={0: mask})
+            model = result.model
+            in_window = [sum(words[n] >> 30 & 1 for words in result.words) for n in range(4)]
+            charges = sum(words[n] & 0xFFFFF for words in result.words for n in range(4)
+                          if words[n] >> 30 & 1 and not mask >> n & 1)
+            for n in range(4):
+                masked = mask >> n & 1
+                self.assertEqual(model.unarmed[n], in_window[n] if masked else 0)
+                self.assertEqual(model.accepted[n], 0 if masked else in_window[n])
+            self.assertEqual(model.dropped, [0] * 4)
+            sums, counts = model.histogram()
+            self.assertEqual((sum(counts), sum(sums)), (sum(model.accepted), charges))
+
     def test_drain_issues_at_once_into_an_empty_queue(self):
         model = HistogramModel()
         model.start_drain(4088)
