diff -ruN a/model/decimator.py b/model/decimator.py
--- a/model/decimator.py	2026-12-27 00:30:02.201570507 +0000
+++ b/model/decimator.py	2026-12-27 00:35:25.374929092 +0000
@@ -25,9 +25,9 @@
 FRAME = 16
 FIR_FRAME_OFFSET = 5
 TAG_LENGTH = 18
-LATENCY = 283
+LATENCY = 284
 INTERVAL = 16
-FIR_COEF_SPLIT = 9
+FIR_COEF_PART = 6
 FILL_LIMIT = 31
 WORD_MASK = 0xFF
 
@@ -180,34 +180,46 @@
 
 
 class Mac:
-    """One fir_mac: pre-add, split multiply, accumulate."""
+    """One fir_mac: pre-add, three-way split multiply, partial-product sum, accumulate."""
 
     def __init__(self):
+        self.start = 0
         self.clear()
 
     def clear(self):
         self.pair = 0
         self.product_high = 0
+        self.product_middle = 0
         self.product_low = 0
+        self.partial_sum = 0
         self.accumulator = 0
 
-    def next_state(self, sample_a, sample_b, coefficient, start):
+    def next_state(self, sample_a, sample_b, coefficient, start_next):
         pair = checked(sample_a + sample_b, WIDTHS["fir_pair"], "fir pair")
-        coefficient_high = coefficient >> FIR_COEF_SPLIT
-        coefficient_low = coefficient & ((1 << FIR_COEF_SPLIT) - 1)
+        part_mask = (1 << FIR_COEF_PART) - 1
+        coefficient_high = coefficient >> (2 * FIR_COEF_PART)
+        coefficient_middle = (coefficient >> FIR_COEF_PART) & part_mask
+        coefficient_low = coefficient & part_mask
         product_high = self.pair * coefficient_high
+        product_middle = self.pair * coefficient_middle
         product_low = self.pair * coefficient_low
-        base = 0 if start else self.accumulator
-        accumulator = base + (self.product_high << FIR_COEF_SPLIT) + self.product_low
+        partial_sum = ((self.product_high << (2 * FIR_COEF_PART)) + (self.product_middle << FIR_COEF_PART)
+                       + self.product_low)
+        base = 0 if self.start else self.accumulator
+        accumulator = base + self.partial_sum
         checked(accumulator, WIDTHS["fir_accumulator"], "fir accumulator")
 
         def commit(clear):
+            # The start register has no reset and follows the frame decode through a restart
+            self.start = int(start_next)
             if clear:
                 self.clear()
                 return
             self.pair = pair
             self.product_high = product_high
+            self.product_middle = product_middle
             self.product_low = product_low
+            self.partial_sum = partial_sum
             self.accumulator = accumulator
 
         return commit
@@ -244,6 +256,7 @@
         self.restart = 0
         self.rephase_event = 0
         self.tag = 0
+        self.chirp_tag = 0
         # half-bands
         self.hb1 = HalfBand(HB1_COEFFICIENTS, HB1_SHIFT, WIDTHS["hb1_out"], False, "hb1")
         self.hb2 = HalfBand(HB2_COEFFICIENTS, HB2_SHIFT, 16, True, "hb2")
@@ -252,6 +265,8 @@
         self.sum_low = 0
         self.sum_high = 0
         self.fir_data = 0
+        self.sum_enable = 0
+        self.out_enable = 0
         self.fir_valid = 0
         self.coefficients = coefficient_row((0 - FIR_FRAME_OFFSET - 2) % FRAME)
         # bb_if
@@ -351,7 +366,7 @@
             next_tag = ((self.tag << 1) | chirp) & ((1 << TAG_LENGTH) - 1)
         else:
             next_tag = self.tag
-        chirp_tag = (self.tag >> (TAG_LENGTH - 1)) & 1
+        next_chirp_tag = (self.tag >> (TAG_LENGTH - 1)) & 1
 
         # Half-bands
         hb1_commit = self.hb1.next_state(self.cic_data, 1, frame_cycle & 1)
@@ -390,31 +405,33 @@
         b0_low, b0_high = unpack16(operand_b0)
         a1_low, a1_high = unpack16(operand_a1)
         b1_low, b1_high = unpack16(operand_b1)
-        start = frame == 4
+        start_next = frame == 4
         mac_commits = [
-            self.macs[0].next_state(a0_low, b0_high, self.coefficients[0], start),
-            self.macs[1].next_state(a0_high, b0_low, self.coefficients[1], start),
-            self.macs[2].next_state(a1_low, b1_high, self.coefficients[2], start),
-            self.macs[3].next_state(a1_high, b1_low, self.coefficients[3], start),
+            self.macs[0].next_state(a0_low, b0_high, self.coefficients[0], start_next),
+            self.macs[1].next_state(a0_high, b0_low, self.coefficients[1], start_next),
+            self.macs[2].next_state(a1_low, b1_high, self.coefficients[2], start_next),
+            self.macs[3].next_state(a1_high, b1_low, self.coefficients[3], start_next),
         ]
         coefficients = coefficient_row((frame - 2) % FRAME)
 
-        # FIR output
+        # FIR output, from the frame decodes of the previous cycle
         sum_low = self.sum_low
         sum_high = self.sum_high
-        if frame == 3:
+        if self.sum_enable:
             sum_low = self.macs[0].accumulator + self.macs[1].accumulator
             sum_high = self.macs[2].accumulator + self.macs[3].accumulator
         fir_data = self.fir_data
-        if frame == 4:
+        if self.out_enable:
             total = checked(self.sum_low + self.sum_high + (1 << (FIR_SHIFT - 1)), WIDTHS["fir_total"], "fir total")
             fir_data = checked(total >> FIR_SHIFT, WIDTHS["fir_out"], "fir out")
-        fir_valid = int(frame == 4)
+        fir_valid = self.out_enable
+        sum_enable = int(frame == 3)
+        out_enable = int(frame == 4)
 
         # East port
         bb_data = saturate(self.fir_data, 16) if self.fir_valid else self.bb_data
         bb_valid = self.fir_valid
-        bb_chirp = int(self.fir_valid and chirp_tag)
+        bb_chirp = int(self.fir_valid and self.chirp_tag)
 
         # Macros see this cycle's controls
         accessed = self.access
@@ -440,6 +457,7 @@
         self.restart = do_restart
         self.rephase_event = next_rephase
         self.tag = next_tag
+        self.chirp_tag = next_chirp_tag
 
         hb1_commit(restart)
         hb2_commit(restart)
@@ -467,6 +485,8 @@
         self.sum_low = sum_low
         self.sum_high = sum_high
         self.fir_data = fir_data
+        self.sum_enable = sum_enable
+        self.out_enable = out_enable
         self.fir_valid = fir_valid
 
         self.bb_data = bb_data
diff -ruN a/model/registers.py b/model/registers.py
--- a/model/registers.py	2026-12-27 00:30:02.201244437 +0000
+++ b/model/registers.py	2026-12-27 00:35:25.375691839 +0000
@@ -2,7 +2,7 @@
 
 from dataclasses import dataclass
 
-ID_VALUE = 0x44424502
+ID_VALUE = 0x44424503
 
 CTRL = 0x004
 TONE = 0x008
diff -ruN a/model/test_decimator.py b/model/test_decimator.py
--- a/model/test_decimator.py	2026-12-27 00:30:02.201827819 +0000
+++ b/model/test_decimator.py	2026-12-27 00:35:53.133851837 +0000
@@ -92,7 +92,7 @@
         if a + 28 <= max(start, 0) or (a - origin) % 16 != 15:
             continue
         total = sum(FIR_TAPS[t] * hb2_out(a - 4 * t) for t in range(120)) + (1 << (FIR_SHIFT - 1))
-        outputs[a + 28] = saturate(total >> FIR_SHIFT, 16)
+        outputs[a + 29] = saturate(total >> FIR_SHIFT, 16)
     return outputs
 
 
@@ -140,7 +140,7 @@
     trace = run(random_words(600, 1))
     cycles = valid_cycles(trace)
     print(f"first valid {cycles[0]}, intervals {sorted(set(np.diff(cycles)))}")
-    assert cycles[0] == 10
+    assert cycles[0] == 11
     assert set(np.diff(cycles)) == {INTERVAL}
     assert trace["bb_chirp"].sum() == 0
 
@@ -159,7 +159,7 @@
     assert LATENCY <= 320
     assert list(np.nonzero(trace["rephase_event"])[0]) == []
     after = valid_cycles(trace)
-    after = after[after > first_chirp + 2]
+    after = after[after > first_chirp + 3]
     assert set(np.diff(after)) == {INTERVAL}
 
 
@@ -178,9 +178,9 @@
     cycles = valid_cycles(trace)
     around = [c for c in cycles if 690 <= c <= 740]
     print(f"valid around the re-phase: {around}")
-    assert all(c <= 709 or c >= 718 for c in around)
-    assert 718 in around
-    assert trace["bb_data"][718] == 0
+    assert all(c <= 710 or c >= 719 for c in around)
+    assert 719 in around
+    assert trace["bb_data"][719] == 0
 
 
 @pytest.mark.parametrize("chirp", [None, 150, 157])
@@ -193,7 +193,7 @@
         start = chirp + 2
     trace = run(random_words(count, 11 if chirp is None else chirp, -8, 7), chirps)
     expected = ideal_outputs(trace, start, -1 if chirp is None else chirp)
-    cycles = [c for c in valid_cycles(trace) if c > (chirp or 0) + 2]
+    cycles = [c for c in valid_cycles(trace) if c > (chirp or 0) + 3]
     assert cycles == sorted(expected)
     mismatches = [c for c in cycles if trace["bb_data"][c] != expected[c]]
     print(f"{len(cycles)} samples compared, {len(mismatches)} mismatches")
diff -ruN a/model/test_registers.py b/model/test_registers.py
--- a/model/test_registers.py	2026-12-27 00:30:02.201769560 +0000
+++ b/model/test_registers.py	2026-12-27 00:35:25.376093782 +0000
@@ -121,4 +121,4 @@
 
 
 def test_id_counts_the_metal_change():
-    assert RegisterModel().read(0x000).data == 0x44424502
+    assert RegisterModel().read(0x000).data == 0x44424503
--- a/tests/cases/generate.py	2026-12-27 00:30:02.202239349 +0000
+++ b/tests/cases/generate.py	2026-12-27 00:36:20.938603224 +0000
@@ -31,7 +31,7 @@
     restarts = np.flatnonzero(trace["restart"])
     if len(restarts) == 0:
         raise SystemExit(f"{name}: no chirp restarts the frame")
-    first_edge = restarts[-1] + 2
+    first_edge = restarts[-1] + 3
     valid = np.flatnonzero(trace["bb_valid"])
     samples = [n for n in valid if n >= first_edge]
     if not any(trace["bb_chirp"][n] for n in samples):
