--- a/model/calibration.py
+++ b/model/calibration.py
@@ -80,20 +80,20 @@
     def live_half_period(self):
         return self.half_period if self.active else 0
 
-    def next_state(self, config, phase_save, phase_save_slot, replay_load, replay_next, replay_slot):
+    def next_state(self, config, phase_save, phase_save_slot, replay_load, replay_next, replay_slot, hold=0):
         new = {}
 
         # save live phase at capture start
         if phase_save:
             new["saved_phase"] = (phase_save_slot, list(self.ref_phase), self.live_half_period())
 
-        # step the live phase counters
+        # step the live phase counters, held at phase 0 while the modulator is in reset
         run = config.tone_enable and config.tone_half_period != 0
         changed = config.tone_half_period != self.half_period or list(config.ref_delay) != self.delay
         if not run:
             active, half_period, delay = 0, self.half_period, list(self.delay)
             phase, ref_phase = 0, [0] * 4
-        elif not self.active or changed:
+        elif not self.active or changed or hold:
             active, half_period, delay = 1, config.tone_half_period, list(config.ref_delay)
             phase, ref_phase = 0, [-d for d in delay]
         else:
@@ -133,6 +133,24 @@
             setattr(self, name, value)
 
 
+class ModulatorPort:
+    def __init__(self):
+        self.reset()
+
+    def reset(self):
+        self.mod_reset_q = 1
+        self.mod_tone_q = 0
+
+    # gate the tone on the way into its register, in the cycle before mod_reset rises and in the one after it falls
+    def next_state(self, mod_reset_request, tone_bit):
+        tone = bool(tone_bit) and not mod_reset_request and not self.mod_reset_q
+        return dict(mod_reset_q=mod_reset_request, mod_tone_q=int(tone))
+
+    def commit(self, new):
+        for name, value in new.items():
+            setattr(self, name, value)
+
+
 class LmsEngine:
     def __init__(self):
         self.reset()
@@ -394,13 +412,16 @@
         self.lms = LmsEngine()
         self.monitor = StabilityMonitor()
         self.capture = CaptureBuffer()
+        self.port = ModulatorPort()
         self.memory = self.capture.memory
         self.cycle_count = 0
 
-    def outputs(self):
+    def outputs(self, scan_mode=0):
         capture = self.capture
         monitor = self.monitor
         return dict(
+            mod_reset=int(self.port.mod_reset_q or bool(scan_mode)),
+            mod_tone=int(self.port.mod_tone_q and not scan_mode),
             tone_bit=self.tone.tone_bit,
             ref=[1 if r else -1 for r in self.tone.ref],
             coef=list(self.lms.coef),
@@ -424,9 +445,9 @@
         )
 
     def cycle(self, sample_word=0, cic_data=0, cic_chirp=0, command=None, read=None, coef_load=0, counter_clear=0,
-              rst_n=1):
+              rst_n=1, scan_mode=0):
         config = self.config
-        out = self.outputs()
+        out = self.outputs(scan_mode)
         cic_data = signed16(cic_data)
 
         # calibrate from the live or replayed sample
@@ -450,7 +471,8 @@
         replay_load = replay_on and capture.replay_cycle == REPLAY_FIRST_SAMPLE - 2
         replay_next = replay_on and REPLAY_FIRST_SAMPLE - 2 <= capture.replay_cycle < REPLAY_LAST_CYCLE - 1
         tone_new = self.tone.next_state(config, phase_save, capture.fill_buffer, replay_load, replay_next,
-                                        capture.replay_buffer)
+                                        capture.replay_buffer, hold=self.port.mod_reset_q)
+        port_new = self.port.next_state(self.monitor.mod_reset_request, self.tone.tone_bit)
 
         # apply the edge
         self.capture.commit(capture_new)
@@ -458,11 +480,13 @@
             self.lms.coef = coef
             self.monitor.commit(monitor_new)
             self.tone.commit(tone_new)
+            self.port.commit(port_new)
         else:
             self.lms.reset()
             self.monitor.reset()
             self.capture.reset()
             tone_new.pop("saved_phase", None)
             self.tone.reset()
+            self.port.reset()
         self.cycle_count += 1
         return out
--- a/model/registers.py
+++ b/model/registers.py
@@ -2,7 +2,7 @@
 
 from dataclasses import dataclass
 
-ID_VALUE = 0x44424501
+ID_VALUE = 0x44424502
 
 CTRL = 0x004
 TONE = 0x008
--- a/model/test_calibration.py
+++ b/model/test_calibration.py
@@ -555,3 +555,163 @@
     bench.step(rst_n=0)
     assert bench.cal.monitor.any_sign == 0
     assert bench.cal.monitor.run_length == 0
+
+
+def tone_bench(half_period, delays, reset_length, holdoff):
+    cal = Calibration()
+    config = cal.config
+    config.tone_enable = 1
+    config.tone_half_period = half_period
+    config.ref_delay = list(delays)
+    config.monitor_enable = 1
+    config.mon_reset_length = reset_length
+    config.mon_holdoff = holdoff
+    return Bench(cal)
+
+
+# edges of monitor resets, after the fall at cycle 1 that ends the reset state
+def mod_reset_edges(log):
+    pairs = list(zip(log[1:], log[2:]))
+    rises = [out["cycle"] for before, out in pairs if out["mod_reset"] and not before["mod_reset"]]
+    falls = [out["cycle"] for before, out in pairs if before["mod_reset"] and not out["mod_reset"]]
+    return rises, falls
+
+
+def restarted_tone(half_period, count):
+    return [1 if (j % (2 * half_period)) >= half_period else 0 for j in range(count)]
+
+
+def restarted_reference(half_period, delay, cycles_after):
+    if cycles_after < delay:
+        return -1
+    return 1 if restarted_tone(half_period, cycles_after - delay + 1)[-1] else -1
+
+
+@pytest.mark.parametrize("reset_length", [1, 2, 3, 9])
+@pytest.mark.parametrize("offset", range(6))
+def test_tone_is_zero_while_mod_reset_is_high(reset_length, offset):
+    print(f"tone: modulator reset of {reset_length} cycles, hit {offset} cycles into the tone period")
+    bench = tone_bench(3, [0, 1, 2, 5], reset_length, 4)
+    bench.run(20 + offset)
+    trigger_overload(bench)
+    bench.run(reset_length + 30)
+    log = bench.log
+    rises, falls = mod_reset_edges(log)
+    assert len(rises) == 1 and len(falls) == 1
+    rise, fall = rises[0], falls[0]
+    assert fall - rise == reset_length
+    for out in log[2:]:
+        before = log[out["cycle"] - 1]
+        if out["mod_reset"] or before["mod_reset"]:
+            assert out["mod_tone"] == 0, out["cycle"]
+        else:
+            assert out["mod_tone"] == before["tone_bit"], out["cycle"]
+
+    # the pin follows the tone up to the edge on which mod_reset rises, and is 0 from that edge to the cycle after
+    # it falls
+    assert log[rise - 1]["mod_tone"] == log[rise - 2]["tone_bit"]
+    assert [out["mod_tone"] for out in log[rise:fall + 1]] == [0] * (reset_length + 1)
+
+
+@pytest.mark.parametrize("half_period,delays", [(1, [0, 1, 2, 3]), (3, [0, 4, 7, 12]), (8, [2, 9, 17, 30])])
+@pytest.mark.parametrize("reset_length,holdoff", [(1, 0), (2, 0), (5, 0), (5, 7), (40, 3)])
+def test_tone_restarts_at_phase_0_when_mod_reset_falls(half_period, delays, reset_length, holdoff):
+    print(f"tone: H {half_period}, delays {delays}, reset {reset_length}, hold-off {holdoff}")
+    bench = tone_bench(half_period, delays, reset_length, holdoff)
+    bench.run(37)
+    trigger_overload(bench)
+    bench.run(reset_length + 4 * half_period + max(delays) + 10)
+    log = bench.log
+    _, falls = mod_reset_edges(log)
+    fall = falls[0]
+    count = len(log) - fall - 1
+
+    # phase 0 is in place in the cycle in which mod_reset falls
+    assert [out["tone_bit"] for out in log[fall:fall + count]] == restarted_tone(half_period, count)
+    assert [out["mod_tone"] for out in log[fall:fall + 1 + count]] == [0] + restarted_tone(half_period, count)
+
+    # the references follow the restarted tone, each after its own delay
+    for k, delay in enumerate(delays):
+        for j in range(count):
+            assert log[fall + j]["ref"][k] == restarted_reference(half_period, delay, j), (k, j)
+
+
+@pytest.mark.parametrize("reset_length", [2, 9])
+def test_monitor_reset_restarts_like_a_tone_change(reset_length):
+    print("tone: a monitor reset against a change of TONE with phase 0 in the same cycle")
+    delays = [1, 3, 6, 11]
+    monitored = tone_bench(4, delays, reset_length, 0)
+    monitored.run(30)
+    trigger_overload(monitored)
+    monitored.run(reset_length + 60)
+    _, falls = mod_reset_edges(monitored.log)
+    fall = falls[0]
+
+    changed = tone_bench(5, delays, reset_length, 0)
+    changed.run(fall - 1)
+    changed.cal.config.tone_half_period = 4
+    changed.run(len(monitored.log) - fall + 1)
+    for key in ("tone_bit", "ref"):
+        assert [out[key] for out in monitored.log[fall:]] == [out[key] for out in changed.log[fall:]], key
+
+
+@pytest.mark.parametrize("holdoff", [0, 1, 6])
+def test_capture_armed_in_the_freeze_saves_phase_0(holdoff):
+    print(f"capture: armed during a modulator reset, hold-off {holdoff}, replayed against live references")
+    delays = [0, 3, 8, 13]
+    bench = tone_bench(5, delays, 12, holdoff)
+    bench.run(23)
+    trigger_overload(bench)
+    bench.run(6)
+    assert bench.log[-1]["mod_reset"] == 1
+    _, error = bench.command(CAPTURE_NOW)
+    assert error == 0
+    assert bench.log[-1]["lms_frozen"] == 1 and bench.log[-1]["capture_armed"] == 1
+    done = bench.until("capture_done_event")
+    _, falls = mod_reset_edges(bench.log)
+    first = done["cycle"] - SAMPLES_PER_BUFFER
+    assert first == falls[0] + holdoff
+    assert signed16(bench.cal.memory[0][0]) == ramp(first)
+
+    # phase 0 of the restart, or the phase that it reached in the hold-off, is saved
+    assert bench.cal.tone.saved_phase[0] == [holdoff - d for d in delays]
+
+    replay_issued, error = bench.command(REPLAY_BUFFER, 0)
+    assert error == 0
+    bench.run(REPLAY_FIRST_SAMPLE + SAMPLES_PER_BUFFER)
+    start = replay_issued + REPLAY_FIRST_SAMPLE
+    for j in range(SAMPLES_PER_BUFFER):
+        live = bench.log[first + j]
+        replayed = bench.log[start + j]
+        assert replayed["replay_data"] == live["cic_data"]
+        assert replayed["ref"] == live["ref"], j
+    for k, delay in enumerate(delays):
+        assert [out["ref"][k] for out in bench.log[start:start + 40]] == [
+            restarted_reference(5, delay, holdoff + j) for j in range(40)]
+
+
+def test_zero_reset_length_leaves_the_tone_running():
+    print("tone: a monitor hit with reset length 0 freezes the LMS and leaves the tone alone")
+    bench = tone_bench(3, [0, 2, 4, 6], 0, 5)
+    bench.run(20)
+    event = trigger_overload(bench)
+    bench.run(30)
+    log = bench.log
+    assert not any(out["mod_reset"] for out in log[1:])
+    assert log[event + 1]["lms_frozen"] == 1
+    tone = [out["tone_bit"] for out in log[1:]]
+    assert tone == restarted_tone(3, len(tone))
+
+
+def test_port_registers_in_core_reset_and_scan():
+    bench = tone_bench(2, [0, 0, 0, 0], 4, 0)
+    bench.run(9)
+    assert bench.log[-1]["mod_tone"] == 1
+    bench.step(rst_n=0)
+    out = bench.step()
+    assert out["mod_reset"] == 1 and out["mod_tone"] == 0
+    assert bench.step()["mod_reset"] == 0
+    bench.run(6)
+    out = bench.step(scan_mode=1)
+    assert out["mod_reset"] == 1 and out["mod_tone"] == 0
+    assert bench.step()["mod_reset"] == 0
--- a/model/test_registers.py
+++ b/model/test_registers.py
@@ -118,3 +118,7 @@
     model.pclk_reset()
     assert model.read(CTRL).data == 0
     assert model.core.shadow[CTRL] == 0
+
+
+def test_id_counts_the_metal_change():
+    assert RegisterModel().read(0x000).data == 0x44424502
