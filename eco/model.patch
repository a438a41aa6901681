diff --git a/model/histogram.py b/model/histogram.py
index 3b86bf8..ed57f9b 100644
--- a/model/histogram.py
+++ b/model/histogram.py
@@ -14,12 +14,13 @@ SUM_MAX = 0xFFFFFFFF
 COUNT_MAX = 0xFFFF
 
 LANE_LATENCY = 9        # west input register to east output register
+MASK_LEAD = 3           # lane_mask to the offer: lane_hist_armed, hist_armed_east, upd_valid
 DRAIN_RETURN = 7        # issue to drained value back at the engine
 FRAME_TURNAROUND = 40   # full buffer to the taken toggle, link model only
 
 UPDATE, DRAIN, CLEAR = 0, 1, 2
 
-IDENTIFIER = 0x534B4C20  # low byte: base revision in bits 7:4, metal revision in bits 3:0
+IDENTIFIER = 0x534B4C21  # low byte: base revision in bits 7:4, metal revision in bits 3:0
 
 
 # TOP REGISTERS
@@ -268,6 +269,12 @@ def run(lanes, stimulus, armed_from=0, commands=None, drain_first=0, lane_masks=
     the west input registers in cycle i, so its updates are offered in cycle
     i + 9. armed_from, the keys of commands ('drain' or 'clear') and the keys
     of lane_masks (LANE_MASK from that cycle on) are allocator cycles.
+
+    The word of stimulus i is loaded into the output register at the end of
+    cycle i + 9 and takes bit 31 of a masked lane from lane_mask in that
+    cycle. The same register value is first seen by the allocator
+    MASK_LEAD cycles later, so the word carries the mask of cycle i + 12,
+    and words of samples taken before a mask write can be marked.
     """
     model = HistogramModel(**options)
     commands = dict(commands or {})
@@ -299,9 +306,18 @@ def run(lanes, stimulus, armed_from=0, commands=None, drain_first=0, lane_masks=
         _command(model, commands, drain_first)
         model.step()
     model.flush()
+    for index, lane_words in enumerate(words):
+        mask = mask_in_force(masks, index + LANE_LATENCY + MASK_LEAD)
+        words[index] = [word | (mask >> lane & 1) << 31 for lane, word in enumerate(lane_words)]
     return RunResult(model, words)
 
 
+def mask_in_force(lane_masks, cycle):
+    """LANE_MASK in force at an allocator cycle, from the keys of lane_masks."""
+    keys = [key for key in lane_masks if key <= cycle]
+    return lane_masks[max(keys)] if keys else 0
+
+
 def _command(model, commands, drain_first):
     command = commands.pop(model.cycle, None)
     if command == "drain":
diff --git a/model/test_model.py b/model/test_model.py
index 498a2dc..5a7afdb 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -164,9 +164,9 @@ class RegisterTest(unittest.TestCase):
 
 class ControlTest(unittest.TestCase):
     def test_identifier_holds_the_base_and_metal_revisions(self):
-        self.assertEqual(histogram.IDENTIFIER, 0x534B4C20)
+        self.assertEqual(histogram.IDENTIFIER, 0x534B4C21)
         self.assertEqual((histogram.IDENTIFIER >> 4) & 0xF, 2)   # base revision of release 2.0
-        self.assertEqual(histogram.IDENTIFIER & 0xF, 0)          # no metal change on that base yet
+        self.assertEqual(histogram.IDENTIFIER & 0xF, 1)          # first metal change on that base
 
     def test_one_write_sets_both_fields(self):
         control = histogram.Control()
@@ -372,6 +372,83 @@ class HistogramTest(unittest.TestCase):
         self.assertEqual(figures.queue_chain_drop_rate(lanes=1), 0)
 
 
+# MASK MARK
+
+def release_20_words(lanes, stimulus):
+    return [[lane.lane_sample(lanes[n], codes[n][0], codes[n][1], phase_rf, phase_bucket).word
+             for n in range(4)] for codes, phase_rf, phase_bucket in stimulus]
+
+
+def random_stimulus(seed, length):
+    rng = random.Random(seed)
+    return [([(rng.randrange(4096), rng.randrange(4096)) for _ in range(4)],
+             rng.randrange(4096), rng.randrange(64)) for _ in range(length)]
+
+
+class MaskMarkTest(unittest.TestCase):
+    def test_each_lane_marked_alone(self):
+        stimulus = [([(100, 0)] * 4, 0, 0)] * 20
+        for masked in range(4):
+            words = histogram.run(lane.reset_lanes(), stimulus, lane_masks={0: 1 << masked}).words
+            for index, lane_words in enumerate(words):
+                marks = [word >> 31 for word in lane_words]
+                self.assertEqual(marks, [int(n == masked) for n in range(4)], (masked, index))
+
+    def test_mask_set_and_cleared_in_mid_stream(self):
+        # Lanes 1 and 3 unarmed in allocator cycles 20 to 29, so samples 11
+        # to 20. Their words take lane_mask of cycles 17 to 26, so the words
+        # of samples 8 to 17 are marked.
+        stimulus = [([(100, 0)] * 4, 0, 0)] * 40
+        result = histogram.run(lane.reset_lanes(), stimulus, lane_masks={20: 0b1010, 30: 0})
+        reference = release_20_words(lane.reset_lanes(), stimulus)
+        self.assertEqual(result.model.unarmed, [0, 10, 0, 10])
+        for n in (1, 3):
+            marked = [index for index, words in enumerate(result.words) if words[n] >> 31]
+            self.assertEqual((marked[0], marked[-1], len(marked)), (8, 17, 10))
+        for index, words in enumerate(result.words):
+            mark = 1 << 31 if 8 <= index <= 17 else 0
+            self.assertEqual(words, [reference[index][0], reference[index][1] | mark,
+                                     reference[index][2], reference[index][3] | mark], index)
+
+    def test_words_before_the_write_are_marked(self):
+        # The mask write reaches the allocator in cycle 30, when sample 21
+        # is offered. Samples 18 to 20 were offered armed and accepted, yet
+        # their words are marked.
+        stimulus = [([(100, 0)] * 4, 0, 0)] * 30
+        result = histogram.run(lane.reset_lanes(), stimulus, lane_masks={30: 0b0100})
+        self.assertEqual(result.model.accepted, [30, 30, 21, 30])
+        self.assertEqual(result.model.unarmed, [0, 0, 9, 0])
+        marked = [index for index, words in enumerate(result.words) if words[2] >> 31]
+        self.assertEqual(marked, list(range(18, 30)))
+
+    def test_mark_keeps_saturation(self):
+        stimulus = [([(100, 4095), (100, 0), (100, 4095), (100, 0)], 0, 0)] * 30
+        words = histogram.run(lane.reset_lanes(), stimulus, lane_masks={15: 0b0011, 25: 0}).words
+        for index, lane_words in enumerate(words):
+            masked = 3 <= index <= 12
+            self.assertEqual([word >> 31 for word in lane_words], [1, int(masked), 1, 0], index)
+
+    def test_unmasked_lanes_send_release_20_words(self):
+        stimulus = random_stimulus(13, 600)
+        reference = release_20_words(lane.reset_lanes(), stimulus)
+        lane_masks = {0: 0b0001, 100: 0b0110, 230: 0, 231: 0b1000, 400: 0b1111, 500: 0b0101}
+        words = histogram.run(lane.reset_lanes(), stimulus, lane_masks=lane_masks).words
+        for index, lane_words in enumerate(words):
+            mask = histogram.mask_in_force(lane_masks, index + 12)
+            for n in range(4):
+                if mask >> n & 1:
+                    self.assertEqual(lane_words[n], reference[index][n] | 1 << 31, (index, n))
+                else:
+                    self.assertEqual(lane_words[n], reference[index][n], (index, n))
+        self.assertEqual(histogram.run(lane.reset_lanes(), stimulus).words, reference)
+
+    def test_mask_in_force(self):
+        lane_masks = {10: 0b0001, 20: 0}
+        self.assertEqual([histogram.mask_in_force(lane_masks, c) for c in (0, 9, 10, 19, 20, 99)],
+                         [0, 0, 1, 1, 0, 0])
+        self.assertEqual(histogram.mask_in_force({}, 50), 0)
+
+
 # PACKETS AND FRAMES
 
 class FramingTest(unittest.TestCase):
