--- a/model/calibration.py
+++ b/model/calibration.py
@@ -42,6 +42,7 @@
     lms_enable: int = 0
     tone_enable: int = 0
     monitor_enable: int = 0
+    monitor_any_sign: int = 0
     tone_half_period: int = 64
     ref_delay: list = field(default_factory=lambda: [0, 0, 0, 0])
     lms_step: int = 1
@@ -168,6 +169,7 @@
     def reset(self):
         self.run_length = 0
         self.run_sign = 0
+        self.any_sign = 0
         self.mod_reset_request = 0
         self.lms_frozen = 0
         self.monitor_event = 0
@@ -177,7 +179,8 @@
         self.hit = 0
 
     def next_state(self, config, sample_word, counter_clear):
-        new = dict(run_length=self.run_length, run_sign=self.run_sign, monitor_event=0, hit=0,
+        new = dict(run_length=self.run_length, run_sign=self.run_sign, any_sign=config.monitor_any_sign,
+                   monitor_event=0, hit=0,
                    mod_reset_request=self.mod_reset_request, lms_frozen=self.lms_frozen,
                    reset_left=self.reset_left, holdoff_left=self.holdoff_left)
 
@@ -187,11 +190,15 @@
             new["run_length"] = 0
         else:
             length, sign = self.run_length, self.run_sign
+
+            # start a fresh run when the core's copy of the any-sign bit has just changed
+            if config.monitor_any_sign != self.any_sign:
+                length = 0
             for index in range(8):
                 value = sample_field(sample_word, index)
                 if value in (7, -8):
                     this_sign = 1 if value < 0 else 0
-                    if length > 0 and this_sign == sign:
+                    if length > 0 and (config.monitor_any_sign or this_sign == sign):
                         length = min(length + 1, RUN_LENGTH_MAX)
                     else:
                         length, sign = 1, this_sign
--- a/model/registers.py
+++ b/model/registers.py
@@ -23,7 +23,7 @@
 
 # Stored bits of every read-write register, and its value after reset
 CONFIG_MASKS = {
-    CTRL: 0x00000007,
+    CTRL: 0x0000000F,
     TONE: 0x00000FFF,
     REF_DELAY: 0xFFFFFFFF,
     LMS_STEP: 0x0000000F,
--- a/model/test_calibration.py
+++ b/model/test_calibration.py
@@ -423,3 +423,135 @@
     assert out["buffer_state"] == [FREE, FREE]
     assert out["coef"] == [COEF_MID] * 4
     assert bench.cal.memory[1][511] == word
+
+
+def pack(samples, offset=0):
+    samples = [0] * offset + list(samples)
+    samples += [0] * (-len(samples) % 8)
+    words = []
+    for start in range(0, len(samples), 8):
+        word = 0
+        for index, value in enumerate(samples[start:start + 8]):
+            word |= (value & 0xF) << (4 * index)
+        words.append(word)
+    return words
+
+
+def alternating(length, first=7):
+    return [first if index % 2 == 0 else -1 - first for index in range(length)]
+
+
+def monitor_bench(threshold, any_sign, reset_length=2, holdoff=3):
+    cal = Calibration()
+    config = cal.config
+    config.monitor_enable = 1
+    config.monitor_any_sign = any_sign
+    config.mon_threshold = threshold
+    config.mon_reset_length = reset_length
+    config.mon_holdoff = holdoff
+    bench = Bench(cal)
+    bench.run(2)
+    return bench
+
+
+def play(bench, words, tail=8):
+    # return the event cycles, counted from the first word
+    first = bench.cycle
+    for word in words:
+        bench.step(sample_word=word)
+    bench.run(tail)
+    return [out["cycle"] - first for out in bench.log[first:] if out["monitor_event"]]
+
+
+@pytest.mark.parametrize("any_sign", [0, 1])
+@pytest.mark.parametrize("threshold", [1, 2, 7, 8, 9, 255])
+def test_alternating_runs_fire_only_with_any_sign(threshold, any_sign):
+    print(f"monitor: alternating run of {threshold}, any-sign {any_sign}")
+    bench = monitor_bench(threshold, any_sign)
+    assert play(bench, pack(alternating(threshold - 1), offset=3)) == []
+    words = pack(alternating(threshold), offset=3)
+    fires = any_sign or threshold == 1
+    assert play(bench, words) == ([(3 + threshold - 1) // 8 + 2] if fires else [])
+
+
+@pytest.mark.parametrize("position", range(16))
+def test_any_sign_run_broken_by_one_sample(position):
+    bench = monitor_bench(16, 1)
+    samples = alternating(16)
+    samples[position] = 6 if position % 2 == 0 else -7
+    assert play(bench, pack(samples, offset=position % 8)) == []
+    assert play(bench, pack(alternating(16), offset=position % 8)) == [(position % 8 + 15) // 8 + 2]
+
+
+def test_runs_across_word_boundaries_in_both_modes():
+    print("monitor: runs across words, sign change at the boundary")
+    sign_change = [7] * 6 + [-8] * 5
+    for any_sign in (0, 1):
+        bench = monitor_bench(11, any_sign)
+        assert play(bench, pack([-8] * 11, offset=5)) == [3]
+        assert play(bench, pack(alternating(11, first=-8), offset=5)) == ([3] if any_sign else [])
+        assert play(bench, pack(sign_change, offset=2)) == ([3] if any_sign else [])
+
+
+def test_any_sign_run_saturates_at_255():
+    print("monitor: any-sign runs at threshold 255 and without a threshold")
+    bench = monitor_bench(255, 1)
+    assert play(bench, pack(alternating(254))) == []
+    assert play(bench, pack(alternating(255))) == [33]
+    assert play(bench, pack(alternating(256))) == [33]
+    assert play(bench, pack(alternating(320))) == [33]
+    bench = monitor_bench(0, 1)
+    assert play(bench, pack(alternating(400)), tail=0) == []
+    assert bench.cal.monitor.run_length == 255
+
+
+@pytest.mark.parametrize("before,after", [(0, 1), (1, 0), (1, 1)])
+def test_change_of_rule_restarts_the_run(before, after):
+    print(f"monitor: any-sign {before} to {after} in mid-run")
+    bench = monitor_bench(16, before)
+    bench.step(sample_word=FULL_SCALE_POSITIVE)
+    bench.cal.config.monitor_any_sign = after
+    assert play(bench, [FULL_SCALE_POSITIVE] * 2) == ([2] if before == after else [3])
+
+
+def test_change_during_freeze_and_holdoff():
+    print("monitor: any-sign changes during the reset and during the hold-off")
+    reference = monitor_bench(8, 1, reset_length=4, holdoff=6)
+    changed = monitor_bench(8, 1, reset_length=4, holdoff=6)
+    alternating_word = pack(alternating(8))[0]
+    for bench, change_at in ((reference, None), (changed, 3)):
+        bench.step(sample_word=alternating_word)
+        for cycle in range(14):
+            if cycle == change_at:
+                bench.cal.config.monitor_any_sign = 0
+            if cycle == 8:
+                bench.cal.config.monitor_any_sign = 1
+            bench.step()
+    for key in ("mod_reset_request", "lms_frozen", "monitor_event"):
+        assert [out[key] for out in reference.log] == [out[key] for out in changed.log]
+
+    # the first word examined after the freeze follows the new rule
+    bench = monitor_bench(8, 1, reset_length=4, holdoff=6)
+    bench.step(sample_word=alternating_word)
+    bench.run(2)
+    bench.cal.config.monitor_any_sign = 0
+    bench.run(9)
+    assert bench.step(sample_word=FULL_SCALE_POSITIVE)["lms_frozen"] == 1
+    assert bench.step(sample_word=alternating_word)["lms_frozen"] == 0
+    assert play(bench, [FULL_SCALE_POSITIVE]) == [2]
+
+
+def test_any_sign_idle_with_monitor_disabled():
+    bench = monitor_bench(8, 1)
+    bench.cal.config.monitor_enable = 0
+    assert play(bench, pack(alternating(40))) == []
+    bench.cal.config.monitor_enable = 1
+    assert play(bench, pack(alternating(8))) == [2]
+
+
+def test_reset_clears_the_core_copy():
+    bench = monitor_bench(8, 1)
+    bench.step(sample_word=FULL_SCALE_POSITIVE)
+    bench.step(rst_n=0)
+    assert bench.cal.monitor.any_sign == 0
+    assert bench.cal.monitor.run_length == 0
--- a/model/test_registers.py
+++ b/model/test_registers.py
@@ -92,3 +92,29 @@
     assert model.irq
     model.write(IRQ_STATUS, 0x2)
     assert not model.irq
+
+
+def test_any_sign_bit_reads_back_and_crosses():
+    model = RegisterModel()
+    assert not model.write(CTRL, 0x0000000C).error
+    assert model.read(CTRL).data == 0xC
+    assert model.core.shadow[CTRL] == 0xC
+    model.write(CTRL, 0xFFFFFFF8)
+    assert model.read(CTRL).data == 0x8
+    model.write(CTRL, 0x0, strobe=0b1110)
+    assert model.core.shadow[CTRL] == 0x8
+
+
+def test_any_sign_bit_after_each_reset():
+    model = RegisterModel()
+    model.write(CTRL, 0xC)
+    model.core_reset(True)
+    assert model.core.shadow[CTRL] == 0
+    assert model.read(CTRL).data == 0xC
+    model.core_reset(False)
+    assert model.core.transfers[0] == (CTRL, 0)
+    assert model.core.transfers[-1] == (CTRL, 0xC)
+    assert model.core.shadow[CTRL] == 0xC
+    model.pclk_reset()
+    assert model.read(CTRL).data == 0
+    assert model.core.shadow[CTRL] == 0
