diff -ruN a/model/penola_model.py b/model/penola_model.py
--- a/model/penola_model.py
+++ b/model/penola_model.py
@@ -21,6 +21,15 @@
 DELAY_LIMIT = FRAME_SAMPLES * ONE
 WORD_MASK = (1 << 32) - 1
 
+# Wide model, rate SQ10.54 and model delay SQ12.54, in units of 2^-54 sample
+WIDE_FRACTION_BITS = 54
+WIDE_SHIFT = WIDE_FRACTION_BITS - FRACTION_BITS
+WIDE_ONE = 1 << WIDE_FRACTION_BITS
+RATE_MAX = 512 * WIDE_ONE - 1
+RATE_MIN = -512 * WIDE_ONE
+MODEL_MAX = 2048 * WIDE_ONE - 1
+MODEL_MIN = -2048 * WIDE_ONE
+
 # Table and rotation
 TABLE_WORDS = 256
 UNIT = 32768
@@ -33,6 +42,8 @@
 STEP_DEFERRED = 1 << 2
 SPECTRUM_DROPPED = 1 << 3
 QUEUE_OVERFLOW = 1 << 4
+RATE_SATURATED = 1 << 6
+MODEL_SATURATED = 1 << 7
 
 
 class ModelError(Exception):
@@ -77,8 +88,8 @@
     return (2 * residual) & WORD_MASK
 
 
-def channel_phase(channel, slope):
-    return (channel * slope) & WORD_MASK
+def channel_phase(channel, slope, offset=0):
+    return (offset + channel * slope) & WORD_MASK
 
 
 def table_index(phase):
@@ -106,10 +117,10 @@
     return saturate16(out_real), saturate16(out_imaginary)
 
 
-def rotate_spectrum(channels, slope, table):
+def rotate_spectrum(channels, slope, table, offset=0):
     result = []
     for channel, (real, imaginary) in enumerate(channels):
-        index = table_index(channel_phase(channel, slope))
+        index = table_index(channel_phase(channel, slope, offset))
         result.append(rotate(real, imaginary, index, table))
     return result
 
@@ -135,6 +146,7 @@
     residual: int
     slope: int
     need: int = None
+    tag: int = 0
 
     @property
     def first_sample(self):
@@ -188,37 +200,59 @@
 
     def __init__(self):
         self.delay = 0
+        self.wide_delay = 0
         self.rate = 0
+        self.accel = 0
+        self.offsets = [0, 0]
+        self.tag = 0
         self.pending = None
         self.computed = -1
         self.status = 0
 
-    def load_pending(self, delay, rate, index):
+    def load_pending(self, delay, rate, accel, offset, index):
         if index <= self.computed:
             raise ModelError(f"switch index {index} named after index {self.computed} was computed")
-        self.pending = (delay & WORD_MASK, signed32(rate), index)
+        self.pending = (delay & WORD_MASK, signed32(rate), signed32(accel), offset & WORD_MASK, index)
 
     def advance(self):
         index = self.computed + 1
-        if self.pending is not None and self.pending[2] == index:
-            delay, self.rate, _ = self.pending
+        if self.pending is not None and self.pending[4] == index:
+            delay, rate, self.accel, offset, _ = self.pending
             self.pending = None
 
-            # A pending delay above 512.0 is clamped and flagged like any other saturation.
-            if delay > DELAY_LIMIT:
-                delay = DELAY_LIMIT
-                self.status |= SATURATED_HIGH
+            # A pending delay above 512.0 stays in the model, and only the read below is clamped.
+            self.wide_delay = delay << WIDE_SHIFT
+            self.rate = rate << WIDE_SHIFT
+
+            # The new offset goes to the holder that frames before the switch do not use.
+            self.tag ^= 1
+            self.offsets[self.tag] = offset
+        else:
+            wide_delay = self.wide_delay + self.rate
+            rate = self.rate + self.accel
+            self.wide_delay = self._saturate(wide_delay, MODEL_MIN, MODEL_MAX, MODEL_SATURATED)
+            self.rate = self._saturate(rate, RATE_MIN, RATE_MAX, RATE_SATURATED)
+
+        # The delay path reads the model clamped to 0.0 to 512.0.
+        if self.wide_delay < 0:
+            self.delay = 0
+            self.status |= SATURATED_LOW
+        elif self.wide_delay > DELAY_LIMIT << WIDE_SHIFT:
+            self.delay = DELAY_LIMIT
+            self.status |= SATURATED_HIGH
         else:
-            delay = self.delay + self.rate
-            if delay < 0:
-                delay = 0
-                self.status |= SATURATED_LOW
-            elif delay > DELAY_LIMIT:
-                delay = DELAY_LIMIT
-                self.status |= SATURATED_HIGH
-        self.delay = delay
+            self.delay = self.wide_delay >> WIDE_SHIFT
         self.computed = index
-        return delay
+        return self.delay
+
+    def _saturate(self, value, low, high, flag):
+        if value < low:
+            self.status |= flag
+            return low
+        if value > high:
+            self.status |= flag
+            return high
+        return value
 
 
 # Lane
@@ -229,6 +263,8 @@
         self.model = DelayModel()
         self.shadow_delay = 0
         self.shadow_rate = 0
+        self.shadow_accel = 0
+        self.shadow_offset = 0
         self.rotate_enable = False
         self.table = list(table) if table is not None else expected_table()
         self.used_delay = None
@@ -246,7 +282,8 @@
         return self.model.computed + 1
 
     def epoch(self, index):
-        self.model.load_pending(self.shadow_delay, self.shadow_rate, index)
+        self.model.load_pending(self.shadow_delay, self.shadow_rate, self.shadow_accel,
+                                self.shadow_offset, index)
 
     def frames(self, received=None):
         """Frames for the next index in issue order.
@@ -289,13 +326,14 @@
 
     def _frame(self, index, delay, replay, model_delay):
         residual = model_delay - (delay << FRACTION_BITS)
-        return Frame(index, delay, replay, model_delay, residual, slope_from_residual(residual))
+        return Frame(index, delay, replay, model_delay, residual, slope_from_residual(residual),
+                     tag=self.model.tag)
 
     def send(self, frame):
         if len(self.slopes) == SLOPE_DEPTH:
             self.events |= QUEUE_OVERFLOW
             return
-        self.slopes.append(frame.slope)
+        self.slopes.append((frame.slope, frame.tag))
 
     def spectrum(self, channels, replay):
         """Output channels for one returning spectrum, or None if it leaves none."""
@@ -303,12 +341,15 @@
             self.events |= SPECTRUM_DROPPED
             self.drop_count = min(self.drop_count + 1, COUNT_LIMIT)
             return None
-        slope = self.slopes.popleft()
+        slope, tag = self.slopes.popleft()
         if replay:
             return None
         if not self.rotate_enable:
             return list(channels)
-        return rotate_spectrum(channels, slope, self.table)
+
+        # The holder is read when the spectrum arrives, not when its frame was sent.
+        offset = self.model.offsets[tag]
+        return rotate_spectrum(channels, slope, self.table, offset)
 
     def clear_status(self, mask):
         self.model.status &= ~mask
diff -ruN a/model/test_penola_model.py b/model/test_penola_model.py
--- a/model/test_penola_model.py
+++ b/model/test_penola_model.py
@@ -3,6 +3,7 @@
 
 import sys
 import unittest
+from collections import deque
 
 import penola_model as model
 from penola_model import ONE, Lane, to_fixed
@@ -18,11 +19,13 @@
     return issued
 
 
-def lane_at(delay, rate=0.0):
+def lane_at(delay, rate=0.0, accel=0, offset=0):
     """A lane past its reset replays, loaded at index 3."""
     lane = Lane()
     lane.shadow_delay = to_fixed(delay)
     lane.shadow_rate = to_fixed(rate) & model.WORD_MASK
+    lane.shadow_accel = accel
+    lane.shadow_offset = offset
     lane.epoch(model.switch_index(0))
     settle(lane, 4, received=0)
     return lane
@@ -253,6 +256,298 @@
         self.assertEqual(samples[:4], [None, None, None, 0])
 
 
+# Revision B
+
+QUARTER_TURN = 0x4000_0000
+HALF_TURN = 0x8000_0000
+
+
+def model_from(delay, rate, accel):
+    """A delay model that switches at index 0."""
+    delay_model = model.DelayModel()
+    delay_model.load_pending(delay, rate, accel, 0, 0)
+    return delay_model
+
+
+def closed_form(delay, rate, accel, n):
+    """D + nR + A n(n-1)/2 in units of 2^-54 sample."""
+    wide_rate = model.signed32(rate) << model.WIDE_SHIFT
+    return (delay << model.WIDE_SHIFT) + n * wide_rate + model.signed32(accel) * n * (n - 1) // 2
+
+
+def rotated_channel_zero(offset):
+    """Channel 0 of a spectrum of (1000, 0) rotated by offset alone."""
+    return model.rotate(1000, 0, model.table_index(offset), model.expected_table())
+
+
+class Acceleration(unittest.TestCase):
+
+    def test_first_frames(self):
+        delay_model = model_from(to_fixed(100.0), 0x0000_1000, 0x4000_0000)
+        rates = []
+        reads = []
+        for _ in range(5):
+            reads.append(delay_model.advance())
+            rates.append(delay_model.rate)
+        self.assertEqual(rates, [0x1000_0000_0000, 0x1000_4000_0000, 0x1000_8000_0000,
+                                 0x1000_C000_0000, 0x1001_0000_0000])
+        self.assertEqual(reads, [0x1900_0000, 0x1900_1000, 0x1900_2000, 0x1900_3000, 0x1900_4001])
+
+    def test_closed_form(self):
+        cases = [(to_fixed(100.0), 0x0000_1000, 0x4000_0000),
+                 (to_fixed(300.5), to_fixed(-0.0625) & model.WORD_MASK, 0x8000_0000),
+                 (to_fixed(20.25), to_fixed(0.01), 0x7FFF_FFFF)]
+        for delay, rate, accel in cases:
+            delay_model = model_from(delay, rate, accel)
+            for n in range(1000):
+                read = delay_model.advance()
+                wide = closed_form(delay, rate, accel, n)
+                self.assertEqual(delay_model.wide_delay, wide)
+                self.assertEqual(read, wide >> model.WIDE_SHIFT)
+            self.assertEqual(delay_model.status, 0)
+
+    def test_closed_form_at_4096(self):
+        delay_model = model_from(to_fixed(100.0), 0x0000_1000, 0x4000_0000)
+        for _ in range(4097):
+            read = delay_model.advance()
+        self.assertEqual(read, to_fixed(104.4998779296875))
+        self.assertEqual(delay_model.rate, to_fixed(0.001220703125) << model.WIDE_SHIFT)
+
+    def test_frames_over_800_indices(self):
+        delay, rate, accel = to_fixed(10.0), to_fixed(0.03125), 0x7FFF_FFFF
+        lane = lane_at(10.0, 0.03125, accel)
+        steps = 0
+        for n in range(1, 800):
+            frames = lane.frames(received=512 * (lane.next_index - 1))
+            steps += len(frames) == 4
+            frame = frames[-1]
+            expected = closed_form(delay, rate, accel, n) >> model.WIDE_SHIFT
+            self.assertEqual(frame.model_delay, expected)
+            self.assertEqual(frame.delay, expected >> model.FRACTION_BITS)
+            self.assertEqual(frame.residual, expected - (frame.delay << model.FRACTION_BITS))
+        self.assertEqual(lane.used_delay, 35)
+        self.assertEqual(steps, 25)
+        self.assertEqual(lane.defer_count, 0)
+
+
+class WideModel(unittest.TestCase):
+    """D 0.0, rate -2^-11, ACCEL 2^-24: M(n) = n(n - 16,385) 2^-25 stays far inside its range."""
+
+    def test_recursion_is_not_clamped(self):
+        lane = Lane()
+        lane.shadow_rate = 0xFFFF_F800
+        lane.shadow_accel = 0x4000_0000
+        lane.epoch(3)
+        settle(lane, 4)
+        lowest = 0
+        for n in range(1, 16387):
+            frame = lane.frames()[0]
+            wide = lane.model.wide_delay
+            self.assertEqual(wide, n * (n - 16385) << 29)
+            lowest = min(lowest, wide)
+            if n <= 16384:
+                self.assertLess(wide, 0)
+            if n <= 16385:
+                self.assertEqual((frame.model_delay, frame.delay), (0, 0))
+        self.assertEqual(frame.model_delay, 2048)
+        self.assertEqual(lowest, -8192 * 8193 << 29)
+        self.assertTrue(lane.status & model.SATURATED_LOW)
+        self.assertFalse(lane.status & (model.MODEL_SATURATED | model.RATE_SATURATED))
+
+    def test_pending_delay_above_limit_stays_in_model(self):
+        delay_model = model_from(to_fixed(600.0), to_fixed(-1.0) & model.WORD_MASK, 0)
+        reads = [delay_model.advance() for _ in range(91)]
+        self.assertEqual(reads[:89], [model.DELAY_LIMIT] * 89)
+        self.assertEqual(reads[89:], [to_fixed(511.0), to_fixed(510.0)])
+        self.assertTrue(delay_model.status & model.SATURATED_HIGH)
+
+
+class RateSaturation(unittest.TestCase):
+
+    @staticmethod
+    def steps(delay, rate, accel, count):
+        """Status bits first set at each step, with the rate and model after it."""
+        delay_model = model_from(delay, rate, accel)
+        history = []
+        for _ in range(count):
+            before = delay_model.status
+            delay_model.advance()
+            history.append((delay_model.status & ~before, delay_model.rate, delay_model.wide_delay))
+        return history
+
+    def test_high(self):
+        history = self.steps(0, 0x7FFF_FFFF, 0x7FFF_FFFF, 7)
+        self.assertEqual([bits for bits, _, _ in history],
+                         [0, 0, model.SATURATED_HIGH, model.RATE_SATURATED, 0, model.MODEL_SATURATED, 0])
+        self.assertEqual(history[2][1], model.RATE_MAX - 1)
+        self.assertEqual(history[3][1], model.RATE_MAX)
+        self.assertEqual(history[4][2], 2048 * model.WIDE_ONE - 3 * 2**31 - 4)
+        self.assertEqual(history[5][2], model.MODEL_MAX)
+        self.assertEqual(history[6][2], model.MODEL_MAX)
+
+    def test_low(self):
+        history = self.steps(to_fixed(512.0), 0x8000_0000, 0xFFFF_FFFF, 7)
+        self.assertEqual([bits for bits, _, _ in history],
+                         [0, model.RATE_SATURATED, model.SATURATED_LOW, 0, 0, 0, model.MODEL_SATURATED])
+        self.assertEqual([rate for _, rate, _ in history], [model.RATE_MIN] * 7)
+        self.assertEqual(history[5][2], model.MODEL_MIN)
+        self.assertEqual(history[6][2], model.MODEL_MIN)
+
+    def test_status_clear(self):
+        lane = Lane()
+        lane.shadow_rate = 0x7FFF_FFFF
+        lane.shadow_accel = 0x7FFF_FFFF
+        lane.epoch(3)
+        for _ in range(6):
+            lane.frames(received=512 * (lane.next_index - 1))
+        self.assertFalse(lane.status & model.RATE_SATURATED)
+        lane.frames(received=512 * (lane.next_index - 1))
+        self.assertTrue(lane.status & model.RATE_SATURATED)
+        lane.clear_status(model.RATE_SATURATED)
+        self.assertFalse(lane.status & model.RATE_SATURATED)
+        lane.frames(received=512 * (lane.next_index - 1))
+        self.assertTrue(lane.status & model.RATE_SATURATED)
+
+
+class SecondOrderEpoch(unittest.TestCase):
+
+    def test_rate_accel_and_offset_together(self):
+        lane = lane_at(100.25, 2**-8, 0x4000_0000, QUARTER_TURN)
+        settle(lane, 10)
+        self.assertEqual(lane.model.wide_delay,
+                         closed_form(to_fixed(100.25), to_fixed(2**-8), 0x4000_0000, 10))
+
+        # New set, then a shadow write after the epoch that must wait for the next one
+        lane.shadow_delay = to_fixed(100.5)
+        lane.shadow_rate = to_fixed(-2**-8) & model.WORD_MASK
+        lane.shadow_accel = 0xC000_0000
+        lane.shadow_offset = HALF_TURN
+        switch = lane.next_index + 2
+        lane.epoch(switch)
+        lane.shadow_accel = 0x0000_1234
+        settle(lane, 2)
+        self.assertEqual(lane.model.accel, 0x4000_0000)
+        self.assertEqual(lane.model.tag, 1)
+
+        frame = lane.frames()[0]
+        self.assertEqual((frame.index, frame.model_delay, frame.tag), (switch, to_fixed(100.5), 0))
+        self.assertEqual(lane.model.rate, -2**-8 * model.WIDE_ONE)
+        self.assertEqual(lane.model.accel, -0x4000_0000)
+        self.assertEqual(lane.model.offsets, [HALF_TURN, QUARTER_TURN])
+        for n in range(1, 50):
+            lane.frames()
+            self.assertEqual(lane.model.wide_delay,
+                             closed_form(to_fixed(100.5), to_fixed(-2**-8), 0xC000_0000, n))
+
+        # The next epoch copies every shadow, ACCEL included
+        lane.epoch(lane.next_index)
+        lane.frames()
+        self.assertEqual(lane.model.accel, 0x1234)
+        self.assertEqual(lane.model.offsets, [HALF_TURN, HALF_TURN])
+
+
+class PhaseOffset(unittest.TestCase):
+
+    def test_channel_phases(self):
+        lane = lane_at(100.25, offset=QUARTER_TURN)
+        lane.rotate_enable = True
+        lane.slopes.clear()
+        frame = settle(lane, 1)[0]
+        self.assertEqual(frame.slope, 0x0020_0000)
+        spectrum = [(1000, 0)] * model.CHANNELS
+        output = lane.spectrum(spectrum, False)
+        self.assertEqual(output[0], (0, -1000))
+        self.assertEqual(model.channel_phase(2, frame.slope, QUARTER_TURN) >> 22, 257)
+        self.assertEqual(output, model.rotate_spectrum(spectrum, frame.slope, lane.table, QUARTER_TURN))
+
+    def test_spectra_in_flight_across_switch(self):
+        lane = lane_at(100.25, offset=QUARTER_TURN)
+        lane.rotate_enable = True
+        lane.slopes.clear()
+        settle(lane, 4)
+        lane.shadow_delay = to_fixed(101.25)
+        lane.shadow_offset = HALF_TURN
+        lane.epoch(8)
+        frames = settle(lane, 1, received=512 * 7)
+        self.assertEqual([(f.index, f.replay, f.tag) for f in frames],
+                         [(5, True, 0), (6, True, 0), (7, True, 0), (8, False, 0)])
+        self.assertEqual(len(lane.slopes), model.SLOPE_DEPTH)
+
+        spectrum = [(1000, 0)] * model.CHANNELS
+        outputs = [lane.spectrum(spectrum, replay) for replay in [False] * 4 + [True] * 3 + [False]]
+        self.assertEqual([o[0] if o else None for o in outputs],
+                         [(0, -1000)] * 4 + [None] * 3 + [(-1000, 0)])
+        self.assertEqual(outputs[7], model.rotate_spectrum(spectrum, frames[3].slope, lane.table, HALF_TURN))
+        self.assertEqual(lane.status & (model.QUEUE_OVERFLOW | model.SPECTRUM_DROPPED), 0)
+
+    def test_switches_eight_apart(self):
+        for spacing, all_own in ((8, True), (7, False)):
+            lane = Lane()
+            lane.rotate_enable = True
+            offsets = {}
+            sent = deque()
+            own = []
+            for index in range(200):
+                if index % spacing == 1:
+                    lane.shadow_offset = (index * 0x0100_0000) & model.WORD_MASK
+                    lane.epoch(index + 2)
+                frame = lane.frames()[0]
+                offsets[frame.index] = lane.model.offsets[frame.tag]
+
+                # A full queue: the oldest spectrum arrives after the switch, then this frame is sent
+                if len(sent) == model.SLOPE_DEPTH:
+                    oldest = sent.popleft()
+                    output = lane.spectrum([(1000, 0)] * model.CHANNELS, oldest.replay)
+                    if output is not None:
+                        own.append(output[0] == rotated_channel_zero(offsets[oldest.index]))
+                lane.send(frame)
+                sent.append(frame)
+            self.assertEqual(len(own), 200 - model.SLOPE_DEPTH - 3)
+            self.assertEqual(all(own), all_own)
+            self.assertFalse(lane.status & model.QUEUE_OVERFLOW)
+
+    def test_close_switches_take_newer_offset(self):
+        lane = lane_at(100.0, offset=0x1000_0000)
+        lane.rotate_enable = True
+        lane.slopes.clear()
+        settle(lane, 2)
+        lane.shadow_offset = 0x2000_0000
+        lane.epoch(6)
+        settle(lane, 2)
+        lane.shadow_offset = 0x3000_0000
+        lane.epoch(8)
+        settle(lane, 1)
+        outputs = [lane.spectrum([(1000, 0)] * model.CHANNELS, False)[0] for _ in range(5)]
+        expected = [0x3000_0000, 0x3000_0000, 0x2000_0000, 0x2000_0000, 0x3000_0000]
+        self.assertEqual(outputs, [rotated_channel_zero(offset) for offset in expected])
+
+    def test_deferred_frame(self):
+        lane = lane_at(10.0, offset=0x1000_0000)
+        lane.rotate_enable = True
+        lane.slopes.clear()
+        lane.shadow_delay = to_fixed(12.25)
+        lane.shadow_offset = 0x2000_0000
+        lane.epoch(lane.next_index)
+        index = lane.next_index
+        frames = settle(lane, 1, received=3585 + 512 * (index - 3) - 12)
+        self.assertEqual(len(frames), 1)
+        frame = frames[0]
+        self.assertEqual((frame.delay, frame.replay, frame.residual, frame.slope),
+                         (10, False, to_fixed(2.25), to_fixed(4.5)))
+        self.assertEqual(model.table_index(model.channel_phase(0, frame.slope, 0x2000_0000)), 128)
+        self.assertEqual(model.table_index(model.channel_phase(200, frame.slope, 0x2000_0000)), 4)
+        spectrum = [(1000, 0)] * model.CHANNELS
+        self.assertEqual(lane.spectrum(spectrum, False),
+                         model.rotate_spectrum(spectrum, to_fixed(4.5), lane.table, 0x2000_0000))
+
+        # Retry: replays and the frame after them keep the same offset
+        frames = settle(lane, 1, received=512 * (index - 2))
+        self.assertEqual([(f.delay, f.replay, f.tag) for f in frames],
+                         [(12, True, 0), (12, True, 0), (12, True, 0), (12, False, 0)])
+        outputs = [lane.spectrum(spectrum, f.replay) for f in frames]
+        self.assertEqual(outputs[3], model.rotate_spectrum(spectrum, to_fixed(0.5), lane.table, 0x2000_0000))
+
+
 if __name__ == "__main__":
     result = unittest.main(exit=False, verbosity=1).result
     failed = len(result.failures) + len(result.errors)
