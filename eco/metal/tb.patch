--- a/design.json
+++ b/design.json
@@ -67,8 +67,7 @@
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
-      "+test=data_random",
-      "+test=data_steps",
+      "+test=data_random,data_steps",
       "+test=resets",
       "+test=resets +seed=2",
       "+test=reset_sweep",
@@ -76,8 +75,9 @@
       "+test=ordering",
       "+test=monitor",
       "+test=capture",
-      "+test=lms",
-      "+test=rephase"
+      "+test=lms,rephase",
+      "+test=tone_gate",
+      "+test=tone_restart"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/sdadc_dbe_tb.sv
+++ b/tb/sdadc_dbe_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDR_COEF_B       = 12'h03C;
   localparam logic [11:0] ADDR_CAPTURE      = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4442_4501;
+  localparam logic [31:0] ID_VALUE = 32'h4442_4502;
 
   localparam logic [31:0] CMD_CAPTURE_NOW   = 32'h001;
   localparam logic [31:0] CMD_CAPTURE_CHIRP = 32'h002;
@@ -38,6 +38,7 @@
   localparam int IRQ_REPHASE   = 3;
 
   localparam int LATENCY_LIMIT = 320;
+  localparam int LATENCY_CYCLES = 284;
   localparam int HISTORY       = 65536;
   localparam int MAX_ERRORS    = 40;
 
@@ -324,6 +325,8 @@
   // One process runs every access, so that the access sequence is compiled once
   bit          apb_request;
   int          reference_grace_until;
+  bit          tone_model_known;
+  int          tone_model_learn_from;
   bit          apb_request_write;
   logic [11:0] apb_request_address;
   logic [31:0] apb_request_data;
@@ -342,8 +345,13 @@
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                             output bit completed);
-    if (write && (address == ADDR_TONE || address == ADDR_REF_DELAY || address == ADDR_CTRL))
+    bit tone_write;
+    tone_write = write && (address == ADDR_TONE || address == ADDR_REF_DELAY || address == ADDR_CTRL);
+    if (tone_write) begin
       reference_grace_until = 32'h7FFF_FFFF;
+      tone_model_known = 1'b0;
+      tone_model_learn_from = 32'h7FFF_FFFF;
+    end
     apb_request_write = write;
     apb_request_address = address;
     apb_request_data = data;
@@ -352,6 +360,9 @@
     wait (apb_request == 1'b0);
     if (reference_grace_until > cycle + 300)
       reference_grace_until = cycle + 300;
+    // The core has taken the value when the access completes, so any restart of the tone lies behind it
+    if (tone_write)
+      tone_model_learn_from = cycle;
     read_data = apb_result_data;
     error = apb_result_error;
     completed = apb_result_completed;
@@ -362,6 +373,8 @@
     int waits;
     apb_request = 1'b0;
     reference_grace_until = 0;
+    tone_model_known = 1'b0;
+    tone_model_learn_from = 32'h7FFF_FFFF;
     apb_request_outcome = OUTCOME_ANY;
     apb_request_compare = 1'b0;
     forever begin
@@ -547,6 +560,7 @@
   logic [31:0] word_history [0:HISTORY-1];
   int          cic_history [0:HISTORY-1];
   bit          tone_history [0:HISTORY-1];
+  logic        reset_history [0:HISTORY-1];
   logic [9:0]  trim_history [4][0:HISTORY-1];
 
   // Core reset as seen by the bench
@@ -745,6 +759,8 @@
           if (latency_reference < 0) begin
             latency_reference = m - c;
             $display("[%0d] latency of the first chirp: %0d cycles", m, latency_reference);
+            if (latency_reference != LATENCY_CYCLES)
+              fail($sformatf("latency %0d for the first chirp, specified %0d", latency_reference, LATENCY_CYCLES));
             if (grid_pending == c) begin
               grid_anchor = c;
               grid_pending = -1;
@@ -858,6 +874,9 @@
   // A core reset restarts the tone, and references read -1 until the new tone has passed their delay
   int tone_history_start = 0;
 
+  // So does the end of a modulator reset: each entry is the cycle after the one in which mod_reset fell
+  int tone_restarts [$];
+
   function automatic int reference_delay(int k);
     return int'(shadow_ref_delay[8*k +: 8]);
   endfunction
@@ -867,6 +886,9 @@
     index = t - reference_delay(k);
     if (index < tone_history_start)
       return -1;
+    for (int i = tone_restarts.size() - 1; i >= 0 && tone_restarts[i] > index; i--)
+      if (tone_restarts[i] <= t)
+        return -1;
     return tone_history[index % HISTORY] ? 1 : -1;
   endfunction
 
@@ -1055,6 +1077,62 @@
     end
   endfunction
 
+  // Tone model: phase 0 in the cycle in which mod_reset falls, and the pin low while mod_reset is high and one
+  // cycle after
+  bit tone_model_on;
+  int tone_model_origin;
+  int tone_model_checks;
+  int tone_model_restarts;
+
+  initial begin
+    tone_model_on = 1'b0;
+    tone_model_origin = 0;
+    tone_model_checks = 0;
+    tone_model_restarts = 0;
+  end
+
+  function automatic bit tone_high(int phase, int half);
+    return ((phase % (2 * half)) + 2 * half) % (2 * half) >= half;
+  endfunction
+
+  function automatic bit reset_seen(int first, int last);
+    for (int c = first; c <= last; c++)
+      if (reset_history[c % HISTORY] !== 1'b0)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Predict mod_tone in cycle t from the tone bit of t - 1, which is 0 when the generator was held in t - 2
+  function automatic void tone_model_step(int t);
+    int   half;
+    logic expected;
+    half = int'(shadow_tone[11:0]);
+    if (!tone_model_on || core_in_reset || t <= core_release_cycle + 6 || !shadow_ctrl[1] || half == 0) begin
+      tone_model_known = 1'b0;
+      return;
+    end
+    if (tone_model_known) begin
+      expected = mod_reset === 1'b1 || reset_seen(t - 2, t - 1) ? 1'b0 : tone_high(t - 1 - tone_model_origin, half);
+      if (mod_tone !== expected) begin
+        fail($sformatf("mod_tone is %b in cycle %0d, expected %b for phase 0 in cycle %0d and H = %0d", mod_tone, t,
+                       expected, tone_model_origin, half));
+        tone_model_known = 1'b0;
+      end else begin
+        tone_model_checks++;
+      end
+    end else if (t > tone_model_learn_from && mod_tone === 1'b1 && !tone_history[(t - 1) % HISTORY]
+                 && !reset_seen(t - 3, t)) begin
+      // Learn the phase at a rise, where the tone bit of t - 1 is the first of its high half
+      tone_model_origin = t - 1 - half;
+      tone_model_known = 1'b1;
+    end
+    if (mod_reset === 1'b0 && reset_history[(t - 1) % HISTORY] === 1'b1 && t > tone_model_learn_from) begin
+      tone_model_origin = t;
+      tone_model_known = 1'b1;
+      tone_model_restarts++;
+    end
+  endfunction
+
   function automatic void west_output_monitor(int t);
     trim_now[0] = mod_trim_fb1;
     trim_now[1] = mod_trim_fb2;
@@ -1063,6 +1141,13 @@
     for (int k = 0; k < 4; k++)
       trim_history[k][t % HISTORY] = trim_now[k];
     tone_history[t % HISTORY] = mod_tone;
+    reset_history[t % HISTORY] = mod_reset;
+
+    // The tone is 0 whenever mod_reset is high, whatever its cause, and in the cycle after it falls
+    if (east_armed && mod_reset === 1'b1 && mod_tone !== 1'b0)
+      fail($sformatf("mod_tone high with mod_reset high in cycle %0d", t));
+    if (east_armed && mod_reset === 1'b0 && reset_history[(t - 1) % HISTORY] === 1'b1 && mod_tone !== 1'b0)
+      fail($sformatf("mod_tone high in cycle %0d, the first after mod_reset fell", t));
 
     if (core_in_reset && t >= core_reset_start + 6) begin
       if (mod_reset !== 1'b1)
@@ -1092,6 +1177,7 @@
       end
       if (mod_reset === 1'b0 && mod_reset_previous && mod_reset_rise >= 0) begin
         mod_reset_fall = t;
+        tone_restarts.push_back(t + 1);
         freeze_until = t + int'(shadow_mon_cfg[31:16]);
         if (monitor_model_on && t - mod_reset_rise != int'(shadow_mon_cfg[15:8]))
           fail($sformatf("mod_reset pulse of %0d cycles, expected %0d", t - mod_reset_rise,
@@ -1101,17 +1187,21 @@
         fail($sformatf("no mod_reset for the overload run expected in cycle %0d", monitor_predicted.pop_front()));
     end
     mod_reset_previous = mod_reset;
+    tone_model_step(t);
 
-    // Tone half period
+    // Tone half period, not judged for a run that meets a modulator reset
     if (!core_in_reset) begin
       if (mod_tone != tone_previous) begin
-        if (tone_expect_half > 0 && t >= tone_checked_from && tone_run_length != tone_expect_half)
+        if (tone_expect_half > 0 && t >= tone_checked_from && tone_run_length > 0 && mod_reset !== 1'b1
+            && tone_run_length != tone_expect_half)
           fail($sformatf("mod_tone held %0d cycles before cycle %0d, expected %0d", tone_run_length, t,
                          tone_expect_half));
-        tone_run_length = 1;
+        tone_run_length = reset_seen(t - 2, t - 1) ? -HISTORY : 1;
       end else begin
         tone_run_length++;
       end
+      if (mod_reset === 1'b1)
+        tone_run_length = -HISTORY;
       tone_previous = mod_tone;
     end
 
@@ -1202,6 +1292,8 @@
   task automatic core_reset_assert();
     rst_core_n = 1'b0;
     core_in_reset = 1'b1;
+    tone_model_known = 1'b0;
+    tone_model_learn_from = 32'h7FFF_FFFF;
     core_reset_start = cycle;
     core_seen_in_reset_for_apb = 1'b1;
     // Outputs run on for the synchronizer delay, so forget the chirps in flight a few cycles later
@@ -1227,6 +1319,8 @@
   task automatic apb_reset_assert();
     presetn = 1'b0;
     apb_abort = 1'b1;
+    tone_model_known = 1'b0;
+    tone_model_learn_from = 32'h7FFF_FFFF;
     lms_grace = 1'b1;
     tone_checked_from = cycle + 400 + 2 * tone_expect_half;
     shadow_defaults();
@@ -1266,6 +1360,7 @@
     core_seen_in_reset_for_apb = 1'b0;
     core_wait(4);
     lms_grace = 1'b0;
+    tone_model_learn_from = cycle;
   endtask
 
   // Both resets from power-up
@@ -1634,16 +1729,21 @@
     return 1'b1;
   endfunction
 
-  // Find where replay updates begin after the command, then the capture cycle that explains every update
+  // Find where replay updates begin after the command: the first change after four cycles of held trims
+  function automatic int replay_first_update(int command_cycle);
+    for (int t = command_cycle; t < command_cycle + 200; t++)
+      if (trims_held(t) && trims_held(t + 1) && trims_held(t + 2) && trims_held(t + 3) && !trims_held(t + 4))
+        return t + 4;
+    return -1;
+  endfunction
+
+  // Find the capture cycle that explains every replay update
   task automatic check_replay(input int command_cycle, input int capture_cycle, input string context_text);
     int first_update;
     int found;
     int step;
     step = int'(shadow_lms_step[3:0]);
-    first_update = -1;
-    for (int t = command_cycle; t < command_cycle + 200 && first_update < 0; t++)
-      if (trims_held(t) && trims_held(t + 1) && trims_held(t + 2) && trims_held(t + 3) && !trims_held(t + 4))
-        first_update = t + 4;
+    first_update = replay_first_update(command_cycle);
     if (first_update < 0) begin
       fail($sformatf("%s: no gap of four cycles before the replay updates", context_text));
       return;
@@ -3310,32 +3410,355 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Tone and modulator resets (release 2.2)
+  // ------------------------------------------------------------------
+
+  task automatic wait_tone_phase(input string context_text);
+    int guard;
+    guard = 0;
+    while (!tone_model_known && guard < 2000) begin
+      @(posedge clk_core);
+      guard++;
+    end
+    if (!tone_model_known)
+      fail($sformatf("%s: no tone to follow", context_text));
+  endtask
+
+  // Place a full-scale word so that mod_reset rises with the tone bit of the cycle before at a given phase
+  task automatic monitor_reset_at_phase(input int phase, input string context_text);
+    int half;
+    int reset_length;
+    int holdoff;
+    int w;
+    int checks_before;
+    int pulses_before;
+    half = int'(shadow_tone[11:0]);
+    reset_length = int'(shadow_mon_cfg[15:8]);
+    holdoff = int'(shadow_mon_cfg[31:16]);
+    wait_tone_phase(context_text);
+    w = cycle + 4;
+    while (((w + 3 - tone_model_origin) % (2 * half) + 2 * half) % (2 * half) != phase)
+      w++;
+    checks_before = tone_model_checks;
+    pulses_before = mod_reset_pulses;
+    placed_words[w] = 32'h7777_7777;
+    wait_for_cycle(w + 4 + reset_length + holdoff + 4 * half + 8);
+    expect_equal($sformatf("%s, phase %0d: mod_reset pulses", context_text, phase), mod_reset_pulses - pulses_before,
+                 reset_length != 0);
+    if (tone_model_checks - checks_before < reset_length + 4 * half)
+      fail($sformatf("%s, phase %0d: tone followed in %0d cycles only", context_text, phase,
+                     tone_model_checks - checks_before));
+  endtask
+
+  task automatic program_tone_gate(input int half_period);
+    tone_expect_half = 0;
+    configure_calibration(half_period, {8'd9, 8'd5, 8'd2, 8'd0}, 1, 8, 2, 0);
+    apb_write(ADDR_CTRL, 32'h6);
+    monitor_model_on = 1'b1;
+    tone_expect_half = half_period;
+    tone_checked_from = cycle + 20;
+  endtask
+
+  // Find the edge on which a core reset raised mod_reset, the third or fourth after rst_core_n fell, and check the
+  // tone there
+  task automatic check_core_reset_edge(input logic tone_before);
+    int rise;
+    rise = -1;
+    for (int c = core_reset_start; c <= core_reset_start + 6 && rise < 0; c++)
+      if (reset_history[c % HISTORY] === 1'b1 && reset_history[(c - 1) % HISTORY] === 1'b0)
+        rise = c;
+    if (rise < 0)
+      fail($sformatf("no mod_reset rise within 6 cycles of the core reset in cycle %0d", core_reset_start));
+    else if (rise != core_reset_start + 3 && rise != core_reset_start + 4)
+      fail($sformatf("mod_reset rose in cycle %0d for a core reset in cycle %0d", rise, core_reset_start));
+    else if (tone_history[(rise - 1) % HISTORY] != tone_before || tone_history[rise % HISTORY] != 1'b0)
+      fail($sformatf("core reset: mod_tone %b before the mod_reset rise in cycle %0d and %b with it, expected %b and 0",
+                     tone_history[(rise - 1) % HISTORY], rise, tone_history[rise % HISTORY], tone_before));
+  endtask
+
+  // Enter scan mode while the tone runs: mod_reset rises and mod_tone falls with scan_mode
+  task automatic scan_mode_with_tone();
+    logic tone_at_entry;
+    int   origin;
+    chirp_period = 0;
+    wait_tone_phase("before scan mode");
+    while (mod_tone !== 1'b1)
+      @(negedge clk_core);
+    origin = tone_model_origin;
+    clk_core_stopped = 1'b1;
+    pclk_stopped = 1'b1;
+    tone_model_known = 1'b0;
+    tone_model_learn_from = 32'h7FFF_FFFF;
+    #(pclk_period_ns);
+    tone_at_entry = mod_tone;
+    scan_en = 1'b0;
+    scan_mode = 1'b1;
+    #(1.0);
+    if (mod_reset !== 1'b1 || mod_tone !== 1'b0)
+      fail($sformatf("scan mode entered with mod_tone %b: mod_reset %b, mod_tone %b", tone_at_entry, mod_reset,
+                     mod_tone));
+    #(24.0);
+    scan_pulses = 0;
+    while (scan_pulses < 32)
+      scan_pulse();
+    scan_mode = 1'b0;
+    #(1.0);
+    if (mod_reset !== 1'b0)
+      fail("mod_reset still high after scan mode");
+    #(24.0);
+
+    // Each capture pulse stepped the generator, and scan_mode did not restart it
+    tone_model_origin = origin - scan_pulses;
+    tone_model_known = 1'b1;
+    tone_model_learn_from = cycle;
+    clk_core_stopped = 1'b0;
+    pclk_stopped = 1'b0;
+    core_wait(4);
+    apb_check(ADDR_ID, ID_VALUE);
+    chirp_period = 64;
+    next_chirp_cycle = cycle + 4;
+    wait_tagged("after scan mode");
+  endtask
+
+  task automatic run_tone_gate();
+    int reset_lengths [5] = '{1, 2, 3, 5, 12};
+    int holdoffs [5] = '{0, 0, 4, 1, 30};
+    int restarts_before;
+
+    $display("[%0d] phase: identifier", cycle);
+    apb_check(ADDR_ID, ID_VALUE);
+
+    $display("[%0d] phase: tone through monitor resets of each length, at each tone phase", cycle);
+    program_tone_gate(3);
+    tone_model_on = 1'b1;
+    west_mode = WEST_SMALL;
+    chirp_period = 64;
+    next_chirp_cycle = cycle + 4;
+    wait_tagged("before the monitor resets");
+    foreach (reset_lengths[i]) begin
+      apb_write(ADDR_MON_CFG, {16'(holdoffs[i]), 8'(reset_lengths[i]), 8'd8});
+      for (int phase = 0; phase < 6; phase++)
+        monitor_reset_at_phase(phase, $sformatf("monitor reset of %0d cycles", reset_lengths[i]));
+      wait_tagged($sformatf("after monitor resets of %0d cycles", reset_lengths[i]));
+    end
+
+    $display("[%0d] phase: monitor hit with reset length 0 leaves the tone running", cycle);
+    apb_write(ADDR_MON_CFG, {16'd3, 8'd0, 8'd8});
+    restarts_before = tone_model_restarts;
+    for (int phase = 0; phase < 6; phase += 2)
+      monitor_reset_at_phase(phase, "monitor hit with reset length 0");
+    expect_equal("tone restarts without a mod_reset pulse", tone_model_restarts - restarts_before, 0);
+    wait_tagged("after monitor hits with reset length 0");
+
+    // The synchronizer passes a core reset on within three edges, well inside a half period of 8
+    program_tone_gate(8);
+    for (int round = 0; round < 4; round++) begin
+      logic level;
+      level = round % 2 == 0 ? 1'b1 : 1'b0;
+      $display("[%0d] phase: core reset alone, mod_tone %b", cycle, level);
+      wait_tone_phase("before a core reset");
+      @(negedge clk_core);
+      while (mod_tone !== level || tone_history[(cycle - 1) % HISTORY] == level)
+        @(negedge clk_core);
+      #(real'(random_range(0, 12)));
+      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+      check_core_reset_edge(level);
+      wait_resend();
+      apb_check(ADDR_ID, ID_VALUE);
+      wait_tone_phase("after a core reset");
+      wait_tagged("after a core reset with the tone running");
+    end
+
+    $display("[%0d] phase: APB reset alone with the tone running", cycle);
+    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+    apb_check(ADDR_ID, ID_VALUE);
+    wait_resend();
+    core_wait(20);
+    if (mod_tone !== 1'b0 || mod_reset !== 1'b0)
+      fail($sformatf("after the APB reset sent its defaults: mod_tone %b, mod_reset %b", mod_tone, mod_reset));
+    program_tone_gate(3);
+    wait_tone_phase("after an APB reset");
+    wait_tagged("after an APB reset with the tone running");
+
+    $display("[%0d] phase: both resets with the tone running", cycle);
+    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
+    wait_resend();
+    apb_check(ADDR_ID, ID_VALUE);
+    program_tone_gate(3);
+    wait_tone_phase("after both resets");
+    wait_tagged("after both resets with the tone running");
+
+    $display("[%0d] phase: scan mode with the tone running", cycle);
+    scan_mode_with_tone();
+    $display("[%0d] tone followed in %0d cycles, %0d restarts at a modulator reset", cycle, tone_model_checks,
+             tone_model_restarts);
+  endtask
+
+  // Replay updates must meet the references of the capture that started in first_sample_cycle exactly
+  task automatic check_replay_from(input int command_cycle, input int first_sample_cycle, input string context_text);
+    int first_update;
+    first_update = replay_first_update(command_cycle);
+    if (first_update < 0)
+      fail($sformatf("%s: no gap of four cycles before the replay updates", context_text));
+    else if (!replay_matches(first_update, first_sample_cycle, int'(shadow_lms_step[3:0]), 2048))
+      fail($sformatf("%s: replay updates from cycle %0d do not meet the references of cycles %0d on", context_text,
+                     first_update, first_sample_cycle));
+    else
+      $display("[%0d] %s: 2048 replay updates from cycle %0d meet the references of cycles %0d on", cycle,
+               context_text, first_update, first_sample_cycle);
+  endtask
+
+  task automatic run_tone_restart();
+    logic [31:0] data;
+    int holdoffs [2] = '{0, 7};
+    int checks_before;
+    int start_word;
+    int w;
+    int fall;
+    int replay_command;
+
+    $display("[%0d] phase: LMS through monitor resets with hold-off 0", cycle);
+    configure_calibration(6, {8'd17, 8'd9, 8'd4, 8'd1}, 2, 8, 5, 0);
+    coef_load(10'd560, 10'd470, 10'd530, 10'd490);
+    apb_write(ADDR_CTRL, 32'h7);
+    monitor_model_on = 1'b1;
+    tone_model_on = 1'b1;
+    tone_expect_half = 6;
+    tone_checked_from = cycle + 30;
+    lms_expect_active = 1'b1;
+    lms_expect_from = cycle + 8;
+    west_mode = WEST_SMALL;
+    chirp_period = 128;
+    next_chirp_cycle = cycle + 4;
+    wait_tagged("before the monitor resets");
+    for (int phase = 0; phase < 12; phase++) begin
+      checks_before = lms_sign_checks;
+      monitor_reset_at_phase(phase, "LMS through a monitor reset");
+      if (lms_sign_checks - checks_before < 20)
+        fail($sformatf("LMS through a monitor reset, phase %0d: %0d sign checks after it", phase,
+                       lms_sign_checks - checks_before));
+    end
+    wait_tagged("after the monitor resets");
+
+    foreach (holdoffs[i]) begin
+      $display("[%0d] phase: capture armed in the modulator reset, hold-off %0d", cycle, holdoffs[i]);
+      apb_write(ADDR_MON_CFG, {16'(holdoffs[i]), 8'd100, 8'd8});
+      wait_tone_phase("before the capture");
+      w = cycle + 4;
+      placed_words[w] = 32'h7777_7777;
+      wait_for_cycle(w + 5);
+      apb_write(ADDR_COMMAND, CMD_CAPTURE_NOW);
+      apb_read(ADDR_STATUS, data);
+      if (!data[4] || !data[5] || !data[6] || data[1:0] != 2'd1)
+        fail($sformatf("STATUS 0x%02h in the modulator reset: capture not armed in buffer 0, or no freeze",
+                       data[7:0]));
+      wait_for_cycle(w + 4 + 100 + 1);
+      fall = mod_reset_fall;
+      expect_equal("cycle in which mod_reset falls", fall, w + 4 + 100);
+      wait_buffer_state(0, 2, 400, "capture armed in the modulator reset");
+      check_capture(0, fall + holdoffs[i] - 4, "capture armed in the modulator reset", start_word);
+      expect_equal("newest word of the first sample after the modulator reset", start_word, fall + holdoffs[i] - 4);
+
+      // Replay against the references that the live updates met from the same cycle
+      lms_expect_active = 1'b0;
+      lms_replay = 1'b1;
+      replay_command = cycle;
+      apb_write(ADDR_COMMAND, CMD_REPLAY);
+      wait_buffer_state(0, 2, 400, "replay");
+      core_wait(8);
+      lms_replay = 1'b0;
+      lms_expect_active = 1'b1;
+      lms_expect_from = cycle + 4;
+      check_replay_from(replay_command, fall + holdoffs[i], $sformatf("replay of the capture with hold-off %0d",
+                                                                      holdoffs[i]));
+      apb_write(ADDR_COMMAND, CMD_RELEASE);
+      wait_tagged("after the replay");
+    end
+
+    $display("[%0d] phase: a modulator reset abandons a filling capture", cycle);
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    apb_write(ADDR_COMMAND, CMD_CAPTURE_NOW);
+    core_wait(200);
+    monitor_reset_at_phase(0, "monitor reset during a capture");
+    apb_read(ADDR_IRQ_STATUS, data);
+    if (!data[2])
+      fail($sformatf("IRQ_STATUS 0x%01h: capture not abandoned by the modulator reset", data[3:0]));
+    apb_read(ADDR_STATUS, data);
+    expect_equal("buffer 0 after the abandoned capture", data[1:0], 0);
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    wait_tagged("after the abandoned capture");
+  endtask
+
+  // ------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------
 
+  // Return the bench to its idle state and apply both resets, so that a run can follow another
+  task automatic fresh_start(input string name);
+    $display("[%0d] phase: both resets before %s", cycle, name);
+    chirp_period = 0;
+    chirp_at = -1;
+    chirp_request = 1'b0;
+    west_mode = WEST_ZERO;
+    burst_words = 0;
+    placed_words.delete();
+    record_outputs = 1'b0;
+    check_wait_states = 1'b0;
+    lms_expect_active = 1'b0;
+    lms_expect_idle = 1'b0;
+    lms_replay = 1'b0;
+    load_expected = 1'b0;
+    tone_expect_half = 0;
+    monitor_model_on = 1'b0;
+    tone_model_on = 1'b0;
+    core_wait(4);
+    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
+    wait_resend();
+  endtask
+
+  task automatic run_named(input string name);
+    case (name)
+      "workload":     run_workload();
+      "data_random":  run_data_random();
+      "data_steps":   run_data_steps();
+      "resets":       run_resets();
+      "reset_sweep":  run_reset_sweep();
+      "registers":    run_registers();
+      "ordering":     run_ordering();
+      "monitor":      run_monitor();
+      "capture":      run_capture();
+      "lms":          run_lms();
+      "rephase":      run_rephase();
+      "tone_gate":    run_tone_gate();
+      "tone_restart": run_tone_restart();
+      default:        fail($sformatf("unknown run %s", name));
+    endcase
+    $display("[%0d] phase: latency at the end of %s", cycle, name);
+    traffic_with_chirps($sformatf("end of %s", name));
+  endtask
+
   initial begin
+    string names [$];
+    int    first;
     #0.5;
     shadow_defaults();
     $display("[0] run %s, seed %0d, clk_core %0.3f ns, pclk phase %0.3f ns", test_name, seed, core_period_ns,
              pclk_phase_ns);
     power_up();
     $display("[%0d] phase: out of reset", cycle);
-    case (test_name)
-      "workload":    run_workload();
-      "data_random": run_data_random();
-      "data_steps":  run_data_steps();
-      "resets":      run_resets();
-      "reset_sweep": run_reset_sweep();
-      "registers":   run_registers();
-      "ordering":    run_ordering();
-      "monitor":     run_monitor();
-      "capture":     run_capture();
-      "lms":         run_lms();
-      "rephase":     run_rephase();
-      default:       fail($sformatf("unknown run %s", test_name));
-    endcase
-    $display("[%0d] phase: latency at the end of the run", cycle);
-    traffic_with_chirps("end of run");
+
+    // Split a list such as data_random,data_steps
+    first = 0;
+    for (int i = 0; i <= test_name.len(); i++)
+      if (i == test_name.len() || test_name.getc(i) == ",") begin
+        names.push_back(test_name.substr(first, i - 1));
+        first = i + 1;
+      end
+    foreach (names[i]) begin
+      if (i > 0)
+        fresh_start(names[i]);
+      run_named(names[i]);
+    end
     core_wait(40);
     $display("[%0d] done: %0d samples, %0d chirps tagged, %0d monitor resets", cycle, valid_count, chirps_tagged,
              mod_reset_pulses);
