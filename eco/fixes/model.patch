--- a/model/calibration.py
+++ b/model/calibration.py
@@ -60,10 +60,22 @@
     return 1 if half_period != 0 and phase >= half_period else 0
 
 
+# A reference carries its tone while it has cycles left, and without limit (None) while the tone runs
+def carries(left):
+    return left is None or left > 0
+
+
+def count_down(left):
+    return None if left is None else max(left - 1, 0)
+
+
 class ToneGen:
     def __init__(self):
         self.saved_phase = [[0] * 4, [0] * 4]
         self.saved_half_period = [0, 0]
+        self.saved_left = [[0] * 4, [0] * 4]
+        self.saved_delay = [[0] * 4, [0] * 4]
+        self.saved_stop = [None, None]
         self.reset()
 
     def reset(self):
@@ -72,63 +84,114 @@
         self.delay = [0] * 4
         self.phase = 0
         self.ref_phase = [0] * 4
+        self.ref_left = [0] * 4
         self.replay_phase = [0] * 4
         self.replay_half_period = 0
+        self.replay_left = [0] * 4
+        self.replay_delay = [0] * 4
+        self.replay_stop = None
+        self.replay_index = 0
+        self.capture_slot = 0
+        self.capture_next = None
         self.tone_bit = 0
         self.ref = [0] * 4
 
-    def live_half_period(self):
-        return self.half_period if self.active else 0
+    def ref_half_period(self):
+        return self.half_period if any(carries(left) for left in self.ref_left) else 0
 
     def next_state(self, config, phase_save, phase_save_slot, replay_load, replay_next, replay_slot, hold=0):
         new = {}
 
         # save live phase at capture start
         if phase_save:
-            new["saved_phase"] = (phase_save_slot, list(self.ref_phase), self.live_half_period())
+            new["saved_phase"] = (phase_save_slot, list(self.ref_phase), self.ref_half_period(), list(self.ref_left),
+                                  list(self.delay))
 
         # step the live phase counters, held at phase 0 while the modulator is in reset
         run = config.tone_enable and config.tone_half_period != 0
         changed = config.tone_half_period != self.half_period or list(config.ref_delay) != self.delay
+        stop = not run and self.active and not changed and not hold
+
+        # keep the sample index of the first stop in a capture, which the save at its first sample cannot hold
+        if phase_save:
+            slot, index = phase_save_slot, 0
+            new["stop"] = (slot, 0 if stop else None)
+        else:
+            slot, index = self.capture_slot, self.capture_next
+            if index is not None and stop and self.saved_stop[slot] is None:
+                new["stop"] = (slot, index)
+        capture_next = index + 1 if index is not None and index < SAMPLES_PER_BUFFER - 1 else None
         if not run:
             active, half_period, delay = 0, self.half_period, list(self.delay)
-            phase, ref_phase = 0, [0] * 4
+            phase = 0
+
+            # keep each reference on the stopped tone for its own delay, unless the tone restarts
+            if changed or hold:
+                ref_left = [0] * 4
+            elif self.active:
+                ref_left = list(delay)
+            else:
+                ref_left = [count_down(left) for left in self.ref_left]
+            ref_phase = [phase_step(q, half_period) if carries(left) else 0
+                         for q, left in zip(self.ref_phase, ref_left)]
         elif not self.active or changed or hold:
             active, half_period, delay = 1, config.tone_half_period, list(config.ref_delay)
-            phase, ref_phase = 0, [-d for d in delay]
+            phase, ref_phase, ref_left = 0, [-d for d in delay], [None] * 4
         else:
             active, half_period, delay = 1, self.half_period, list(self.delay)
             phase = phase_step(self.phase, half_period)
             ref_phase = [phase_step(q, half_period) for q in self.ref_phase]
+            ref_left = [None] * 4
 
         # step the replay phase counters
+        replay_delay, replay_stop, replay_index = self.replay_delay, self.replay_stop, self.replay_index
         if replay_load:
             replay_phase = list(self.saved_phase[replay_slot])
             replay_half_period = self.saved_half_period[replay_slot]
+            replay_left = list(self.saved_left[replay_slot])
+            replay_delay = list(self.saved_delay[replay_slot])
+            replay_stop = self.saved_stop[replay_slot]
+            replay_index = 0
         elif self.replay_half_period != 0:
             replay_phase = [phase_step(q, self.replay_half_period) for q in self.replay_phase]
             replay_half_period = self.replay_half_period
+            if self.replay_index == self.replay_stop:
+                replay_left = list(self.replay_delay)
+            else:
+                replay_left = [count_down(left) for left in self.replay_left]
+            replay_index = self.replay_index + 1
         else:
             replay_phase = list(self.replay_phase)
             replay_half_period = self.replay_half_period
+            replay_left = list(self.replay_left)
 
         live_half = half_period if active else 0
         tone_bit = phase_tone(phase, live_half)
         if replay_next:
-            ref = [phase_tone(q, replay_half_period) for q in replay_phase]
+            ref = [phase_tone(q, replay_half_period) if carries(left) else 0
+                   for q, left in zip(replay_phase, replay_left)]
         else:
-            ref = [phase_tone(q, live_half) for q in ref_phase]
+            ref = [phase_tone(q, half_period) if carries(left) else 0 for q, left in zip(ref_phase, ref_left)]
 
         new.update(active=active, half_period=half_period, delay=delay, phase=phase, ref_phase=ref_phase,
-                   replay_phase=replay_phase, replay_half_period=replay_half_period, tone_bit=tone_bit, ref=ref)
+                   ref_left=ref_left, replay_phase=replay_phase, replay_half_period=replay_half_period,
+                   replay_left=replay_left, replay_delay=replay_delay, replay_stop=replay_stop,
+                   replay_index=replay_index, capture_slot=slot, capture_next=capture_next, tone_bit=tone_bit,
+                   ref=ref)
         return new
 
     def commit(self, new):
         save = new.pop("saved_phase", None)
         if save is not None:
-            slot, phases, half_period = save
+            slot, phases, half_period, left, delay = save
             self.saved_phase[slot] = phases
             self.saved_half_period[slot] = half_period
+            self.saved_left[slot] = left
+            self.saved_delay[slot] = delay
+        stop = new.pop("stop", None)
+        if stop is not None:
+            slot, index = stop
+            self.saved_stop[slot] = index
         for name, value in new.items():
             setattr(self, name, value)
 
--- a/model/test_calibration.py
+++ b/model/test_calibration.py
@@ -715,3 +715,160 @@
     out = bench.step(scan_mode=1)
     assert out["mod_reset"] == 1 and out["mod_tone"] == 0
     assert bench.step()["mod_reset"] == 0
+
+
+# r_k(n) is the pin in cycle n + 1 - D_k, with the pin up to the first cycle of the latest restart counted as 0
+def pin_reference(log, delay, n, restart=1):
+    source = n + 1 - delay
+    if source <= restart:
+        return -1
+    return 1 if log[source]["mod_tone"] else -1
+
+
+def stop_tone(bench, count):
+    bench.cal.config.tone_enable = 0
+    stop = bench.cycle + 1
+    bench.run(count)
+    return stop
+
+
+@pytest.mark.parametrize("half_period,delays", [(1, [0, 1, 2, 5]), (3, [0, 4, 7, 13]), (8, [2, 9, 17, 30])])
+@pytest.mark.parametrize("offset", range(4))
+def test_references_carry_the_tone_after_a_stop(half_period, delays, offset):
+    print(f"tone: H {half_period}, delays {delays}, tone disabled {offset} cycles into the period")
+    bench = tone_bench(half_period, delays, 4, 0)
+    bench.run(40 + offset)
+    stop = stop_tone(bench, max(delays) + 10)
+    log = bench.log
+    assert not any(out["tone_bit"] for out in log[stop:])
+
+    # each reference keeps the old tone for its own delay, then reads -1
+    for k, delay in enumerate(delays):
+        tail = [out["ref"][k] for out in log[stop:stop + delay]]
+        if delay >= 2 * half_period:
+            assert 1 in tail, k
+        assert [out["ref"][k] for out in log[stop + delay:]] == [-1] * (len(log) - stop - delay), k
+        for n in range(2, len(log) - 1):
+            assert log[n]["ref"][k] == pin_reference(log, delay, n), (k, n)
+
+
+def test_change_of_tone_to_zero_leaves_no_tail():
+    print("tone: TONE written to 0 with the tone enabled")
+    bench = tone_bench(2, [0, 3, 6, 11], 4, 0)
+    bench.run(30)
+    bench.cal.config.tone_half_period = 0
+    stop = bench.cycle + 1
+    bench.run(20)
+    assert all(out["ref"] == [-1] * 4 for out in bench.log[stop:])
+
+
+@pytest.mark.parametrize("event", ["enable", "tone", "tone_zero", "delay", "mod_reset"])
+def test_restart_ends_the_tail(event):
+    print(f"tone: restart by {event} during the tail after a stop")
+    delays = [1, 4, 9, 15]
+    bench = tone_bench(3, delays, 4, 2)
+    config = bench.cal.config
+    bench.run(30)
+    stop = stop_tone(bench, 4)
+
+    # take the restart into the generator at the next edge
+    if event == "enable":
+        config.tone_enable = 1
+    elif event == "tone":
+        config.tone_half_period = 4
+    elif event == "tone_zero":
+        config.tone_half_period = 0
+    elif event == "delay":
+        config.ref_delay = [1, 4, 9, 14]
+    restart = bench.cycle + 1
+    if event == "mod_reset":
+        trigger_overload(bench)
+    bench.run(60)
+    log = bench.log
+    if event == "mod_reset":
+        rises, _ = mod_reset_edges(log)
+        restart = rises[0] + 1
+    assert restart < stop + delays[2]
+
+    # the tail runs up to the restart, and the earlier tone counts as 0 from there on
+    for k, delay in enumerate(config.ref_delay):
+        for n in range(stop, len(log) - 1):
+            if n < restart:
+                expected = pin_reference(log, delays[k], n)
+            else:
+                expected = pin_reference(log, delay, n, restart)
+            assert log[n]["ref"][k] == expected, (k, n)
+    tail = [out["ref"][3] for out in log[stop:restart]]
+    assert 1 in tail
+    if event != "enable":
+        assert all(out["ref"] == [-1] * 4 for out in log[restart:])
+
+
+@pytest.mark.parametrize("start", [0, 3, 8, 14, 20])
+def test_capture_in_the_tail_replays_the_tail(start):
+    print(f"capture: first sample {start} cycles after the tone stops, replayed")
+    delays = [0, 4, 9, 15]
+    bench = tone_bench(3, delays, 4, 0)
+    bench.run(30)
+    stop = stop_tone(bench, start)
+    issued, error = bench.command(CAPTURE_NOW)
+    assert error == 0
+    first = issued + 1
+    assert first == stop + start
+    bench.until("capture_done_event")
+
+    replay_issued, error = bench.command(REPLAY_BUFFER, 0)
+    assert error == 0
+    bench.run(REPLAY_FIRST_SAMPLE + SAMPLES_PER_BUFFER)
+    log = bench.log
+    replay_start = replay_issued + REPLAY_FIRST_SAMPLE
+    for j in range(SAMPLES_PER_BUFFER):
+        live = log[first + j]
+        replayed = log[replay_start + j]
+        assert replayed["replay_data"] == live["cic_data"]
+        assert replayed["ref"] == live["ref"], j
+
+    # the replay meets the tail of the stopped tone, then -1
+    for k, delay in enumerate(delays):
+        assert [out["ref"][k] for out in log[replay_start:replay_start + 30]] == [
+            pin_reference(log, delay, first + j) for j in range(30)], k
+
+
+@pytest.mark.parametrize("buffer", [0, 1])
+@pytest.mark.parametrize("stop_index", [0, 1, 2, 6, 17, 1000, 2046, 2047])
+def test_stop_during_a_capture_replays_the_stop(stop_index, buffer):
+    print(f"capture: tone disabled in the cycle of sample {stop_index} of buffer {buffer}, replayed")
+    delays = [0, 4, 16, 122]
+    bench = tone_bench(10, delays, 4, 0)
+    bench.run(40)
+    if buffer == 1:
+        capture_full(bench)
+    issued = bench.cycle
+    bench.step(command=(CAPTURE_NOW, 0))
+    first = issued + 1
+    bench.run(stop_index)
+    assert bench.cycle == first + stop_index
+    stop_tone(bench, 1)
+    assert bench.log[first]["command_done"] == 1 and bench.log[first]["command_error"] == 0
+    bench.until("capture_done_event")
+    bench.run(300)
+
+    replay_issued, error = bench.command(REPLAY_BUFFER, buffer)
+    assert error == 0
+    bench.run(REPLAY_FIRST_SAMPLE + SAMPLES_PER_BUFFER)
+    log = bench.log
+    replay_start = replay_issued + REPLAY_FIRST_SAMPLE
+    for j in range(SAMPLES_PER_BUFFER):
+        live = log[first + j]
+        replayed = log[replay_start + j]
+        assert replayed["replay_data"] == live["cic_data"]
+        assert replayed["ref"] == live["ref"], j
+
+    # the replay carries the old tone for D_k samples after the stop, then -1
+    for k, delay in enumerate(delays):
+        replayed = [out["ref"][k] for out in log[replay_start:replay_start + SAMPLES_PER_BUFFER]]
+        assert replayed == [pin_reference(log, delay, first + j) for j in range(SAMPLES_PER_BUFFER)], k
+        tail_end = stop_index + 1 + delay
+        assert all(r == -1 for r in replayed[tail_end:]), k
+        if delay >= 20 and tail_end < SAMPLES_PER_BUFFER:
+            assert 1 in replayed[stop_index + 1:tail_end], k
