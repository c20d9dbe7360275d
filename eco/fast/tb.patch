--- a/tb/sdadc_dbe_tb.sv
+++ b/tb/sdadc_dbe_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [11:0] ADDR_COEF_B       = 12'h03C;
   localparam logic [11:0] ADDR_CAPTURE      = 12'h800;
 
-  localparam logic [31:0] ID_VALUE = 32'h4442_4502;
+  localparam logic [31:0] ID_VALUE = 32'h4442_4503;
 
   localparam logic [31:0] CMD_CAPTURE_NOW   = 32'h001;
   localparam logic [31:0] CMD_CAPTURE_CHIRP = 32'h002;
@@ -38,12 +38,12 @@
   localparam int IRQ_REPHASE   = 3;
 
   localparam int LATENCY_LIMIT = 320;
-  localparam int LATENCY_CYCLES = 284;
+  localparam int LATENCY_CYCLES = 285;
   localparam int HISTORY       = 65536;
   localparam int MAX_ERRORS    = 40;
 
-  // Minimum reset length of both resets: 3 pclk + 2 clk_core cycles
-  localparam real RESET_MIN_NS = 3.0 * 40.0 + 2.0 * 12.698;
+  // Resets swept over the whole of a transfer between the clocks
+  localparam real TRANSFER_SPAN_NS = 320.0;
 
   // Run selection
   string test_name;
@@ -51,6 +51,8 @@
   real   core_period_ns;
   real   pclk_period_ns;
   real   pclk_phase_ns;
+  real   reset_min_ns;
+  int    sweep_steps;
 
   // Ports
   logic        clk_core;
@@ -177,8 +179,13 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", core_period_ns))
-      core_period_ns = 12.698;
+      core_period_ns = 11.111;
     pclk_period_ns = 40.0;
+
+    // Derive the reset timing from the clock periods
+    reset_min_ns = 3.0 * pclk_period_ns + 2.0 * core_period_ns;
+    sweep_steps = int'($ceil(TRANSFER_SPAN_NS / core_period_ns)) + 1;
+
     random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
     if (random_state == 0)
       random_state = 32'h1234_5678;
@@ -916,6 +923,15 @@
     if (t < 4 || cycle_start_ns[(t - 4) % 64] <= apb_decode_ns)
       return step;
     next_step = int'(merge(shadow_lms_step, apb_request_data, apb_request_strobe, ADDR_LMS_STEP));
+
+    // Take a new step of 0 when no code moved, because a stopped update changes nothing that can be matched
+    if (next_step == 0) begin
+      for (int k = 0; k < 4; k++)
+        if (trim_now[k] != trim_previous[k])
+          return step;
+      return next_step;
+    end
+
     for (int k = 0; k < 4; k++)
       if (trim_now[k] != trim_previous[k]) begin
         int distance;
@@ -1677,7 +1693,7 @@
     load_vectors(name);
     if (!vectors_loaded)
       return;
-    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b0, reset_min_ns);
     wait_resend();
     core_wait(20);
     observed_data.delete();
@@ -1930,7 +1946,7 @@
     west_constant = vector_in[0][31:0];
     west_mode = WEST_CONSTANT;
     core_wait(10);
-    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b0, reset_min_ns);
     observed_data.delete();
     observed_chirp.delete();
     observed_cycle.delete();
@@ -2012,7 +2028,7 @@
     // Core reset alone in mid-traffic, a config write in the first pclk cycle after it
     $display("[%0d] phase: core reset alone, config write in the first cycle after", cycle);
     lms_expect_active = 1'b0;
-    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b0, reset_min_ns);
     written = 32'd28;
     apb_access(1'b1, ADDR_TONE, written, 4'hF, data, error, completed);
     if (!completed)
@@ -2032,7 +2048,7 @@
     $display("[%0d] phase: core reset alone, core read in the first cycle after", cycle);
     lms_expect_active = 1'b0;
     apb_write(ADDR_CTRL, 32'h2);
-    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b0, reset_min_ns);
     apb_access(1'b0, ADDR_COEF_A, 32'h0, 4'h0, data, error, completed);
     if (completed && !error && data !== 32'h0200_0200)
       fail($sformatf("COEF_A read in the first cycle after core reset gives 0x%08h", data));
@@ -2048,7 +2064,7 @@
     $display("[%0d] phase: APB reset alone, ID read in the first cycle after", cycle);
     lms_expect_active = 1'b0;
     tone_expect_half = 0;
-    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+    pulse_resets(1'b0, 1'b1, reset_min_ns);
     apb_check(ADDR_ID, ID_VALUE);
     apb_check(ADDR_IRQ_STATUS, 32'h0);
     if (irq !== 1'b0)
@@ -2065,7 +2081,7 @@
 
     // APB reset alone, config write in the first cycle after
     $display("[%0d] phase: APB reset alone, config write in the first cycle after", cycle);
-    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+    pulse_resets(1'b0, 1'b1, reset_min_ns);
     apb_write(ADDR_LMS_STEP, 32'h5);
     apb_check(ADDR_LMS_STEP, 32'h5);
     wait_resend();
@@ -2074,7 +2090,7 @@
     for (int round = 0; round < 3; round++) begin
       $display("[%0d] phase: both resets together from a random state, round %0d", cycle, round);
       random_start_state();
-      pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
+      pulse_resets(1'b1, 1'b1, reset_min_ns);
       wait_resend();
       check_config_readback("after both resets");
       check_coef_registers(10'd512, 10'd512, 10'd512, 10'd512);
@@ -2085,12 +2101,12 @@
     for (int round = 0; round < 2; round++) begin
       $display("[%0d] phase: each reset alone from a random state, round %0d", cycle, round);
       random_start_state();
-      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+      pulse_resets(1'b1, 1'b0, reset_min_ns);
       wait_resend();
       check_config_readback("after core reset from random state");
       traffic_with_chirps("after core reset from random state");
       random_start_state();
-      pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+      pulse_resets(1'b0, 1'b1, reset_min_ns);
       wait_resend();
       check_config_readback("after APB reset from random state");
       traffic_with_chirps("after APB reset from random state");
@@ -2105,7 +2121,7 @@
       random_start_state();
       core_reset_assert();
       apb_reset_assert();
-      #(RESET_MIN_NS);
+      #(reset_min_ns);
       if (order == 0) begin
         apb_reset_release();
         #(gap);
@@ -2131,7 +2147,7 @@
     apb_write(ADDR_CTRL, 32'h7);
     core_reset_assert();
     apb_reset_assert();
-    #(RESET_MIN_NS);
+    #(reset_min_ns);
     core_reset_release();
     core_wait(8);
     for (int i = 0; i < 100; i++) begin
@@ -2166,7 +2182,7 @@
     burst_word = 32'h8787_8787;
     burst_words = 12;
     core_wait(8);
-    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b0, reset_min_ns);
     burst_words = 0;
     wait_resend();
     apb_check(ADDR_CTRL, 32'hC);
@@ -2180,7 +2196,7 @@
     burst_word = 32'h8787_8787;
     burst_words = 12;
     core_wait(8);
-    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+    pulse_resets(1'b0, 1'b1, reset_min_ns);
     burst_words = 0;
     wait_resend();
     check_config_readback("after an APB reset in an any-sign run");
@@ -2215,7 +2231,7 @@
       begin
         @(posedge pclk);
         #(delay_ns);
-        pulse_resets(core, !core, RESET_MIN_NS);
+        pulse_resets(core, !core, reset_min_ns);
       end
     join
   endtask
@@ -2226,18 +2242,18 @@
     bit completed;
     int performed;
     int not_performed;
-    int steps;
-    steps = 24;
     west_mode = WEST_SMALL;
     chirp_period = 64;
     next_chirp_cycle = cycle + 2;
     wait_tagged("before the sweeps");
+    $display("[%0d] sweep: %0d steps of %0.3f ns, last at %0.1f ns, resets of %0.1f ns", cycle, sweep_steps,
+             core_period_ns, real'(sweep_steps - 1) * core_period_ns, reset_min_ns);
 
     // APB reset over a coefficient load command
     $display("[%0d] phase: APB reset over a coefficient load", cycle);
     performed = 0;
     not_performed = 0;
-    for (int step = 0; step < steps; step++) begin
+    for (int step = 0; step < sweep_steps; step++) begin
       real delay_ns;
       delay_ns = real'(step) * core_period_ns + real'(random_range(0, 999)) / 1000.0;
       coef_load(10'd101, 10'd202, 10'd303, 10'd404);
@@ -2268,7 +2284,7 @@
 
     // Core reset over a config write
     $display("[%0d] phase: core reset over a config write", cycle);
-    for (int step = 0; step < steps; step++) begin
+    for (int step = 0; step < sweep_steps; step++) begin
       real delay_ns;
       logic [31:0] value;
       delay_ns = real'(step) * core_period_ns + real'(random_range(0, 999)) / 1000.0;
@@ -2294,7 +2310,7 @@
 
     // APB reset over a config write
     $display("[%0d] phase: APB reset over a config write", cycle);
-    for (int step = 0; step < steps; step++) begin
+    for (int step = 0; step < sweep_steps; step++) begin
       real delay_ns;
       delay_ns = real'(step) * core_period_ns + real'(random_range(0, 999)) / 1000.0;
       coef_load(10'd1, 10'd2, 10'd3, 10'd4);
@@ -2317,7 +2333,7 @@
     $display("[%0d] phase: core reset over a core read", cycle);
     performed = 0;
     not_performed = 0;
-    for (int step = 0; step < steps; step++) begin
+    for (int step = 0; step < sweep_steps; step++) begin
       real delay_ns;
       delay_ns = real'(step) * core_period_ns + real'(random_range(0, 999)) / 1000.0;
       coef_load(10'd321, 10'd654, 10'd987, 10'd123);
@@ -2337,7 +2353,7 @@
 
     // APB reset over a core read, then reads must return their own data
     $display("[%0d] phase: APB reset over a core read", cycle);
-    for (int step = 0; step < steps; step++) begin
+    for (int step = 0; step < sweep_steps; step++) begin
       real delay_ns;
       delay_ns = real'(step) * core_period_ns + real'(random_range(0, 999)) / 1000.0;
       coef_load(10'd111, 10'd222, 10'd333, 10'd444);
@@ -2638,7 +2654,7 @@
     apb_write(ADDR_CTRL, 32'h7);
     for (int round = 0; round < 2; round++) begin
       lms_expect_active = 1'b0;
-      pulse_resets(round == 0, round == 1, RESET_MIN_NS);
+      pulse_resets(round == 0, round == 1, reset_min_ns);
       if (round == 1) begin
         // The APB reset sent defaults, so program the same again
         wait_resend();
@@ -2647,7 +2663,7 @@
         apb_write(ADDR_LMS_STEP, 32'd6);
         apb_write(ADDR_MON_CFG, {16'd50, 8'd6, 8'd40});
         apb_write(ADDR_CTRL, 32'h7);
-        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+        pulse_resets(1'b1, 1'b0, reset_min_ns);
       end
       // Runs of 24 full-scale samples, under MON_CFG's threshold but over the default
       west_mode = WEST_CONSTANT;
@@ -2795,7 +2811,7 @@
       events_at_one();
       pclk_wait(random_range(0, 20));
       #(real'(random_range(0, 39)));
-      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+      pulse_resets(1'b1, 1'b0, reset_min_ns);
       wait_resend();
       pclk_wait(10);
       apb_check(ADDR_IRQ_STATUS, 32'h0);
@@ -2806,7 +2822,7 @@
 
     $display("[%0d] phase: no false events after an APB reset alone", cycle);
     events_at_one();
-    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+    pulse_resets(1'b0, 1'b1, reset_min_ns);
     wait_resend();
     pclk_wait(10);
     apb_check(ADDR_IRQ_STATUS, 32'h0);
@@ -2831,7 +2847,7 @@
     chirp_period = 0;
     pclk_wait(random_range(0, 20));
     #(real'(random_range(0, 39)));
-    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b0, reset_min_ns);
     release_cycle = cycle;
     chirp_quiet_until = cycle;
     chirp_at = release_cycle + 3;
@@ -2860,7 +2876,7 @@
 
   // From a core reset, raise each core event exactly once, so that every event toggle is left at 1
   task automatic events_at_one();
-    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b0, reset_min_ns);
     wait_resend();
     apb_write(ADDR_IRQ_ENABLE, 32'hF);
     apb_write(ADDR_MON_CFG, {16'd10, 8'd4, 8'd8});
@@ -3512,6 +3528,10 @@
       fail("mod_reset still high after scan mode");
     #(24.0);
 
+    // Skip the tone runs that meet scan mode, which the stopped clock hides from the run count
+    if (tone_checked_from < cycle + 2 * tone_expect_half + 1)
+      tone_checked_from = cycle + 2 * tone_expect_half + 1;
+
     // Each capture pulse stepped the generator, and scan_mode did not restart it
     tone_model_origin = origin - scan_pulses;
     tone_model_known = 1'b1;
@@ -3566,7 +3586,7 @@
       while (mod_tone !== level || tone_history[(cycle - 1) % HISTORY] == level)
         @(negedge clk_core);
       #(real'(random_range(0, 12)));
-      pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+      pulse_resets(1'b1, 1'b0, reset_min_ns);
       check_core_reset_edge(level);
       wait_resend();
       apb_check(ADDR_ID, ID_VALUE);
@@ -3575,7 +3595,7 @@
     end
 
     $display("[%0d] phase: APB reset alone with the tone running", cycle);
-    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+    pulse_resets(1'b0, 1'b1, reset_min_ns);
     apb_check(ADDR_ID, ID_VALUE);
     wait_resend();
     core_wait(20);
@@ -3586,7 +3606,7 @@
     wait_tagged("after an APB reset with the tone running");
 
     $display("[%0d] phase: both resets with the tone running", cycle);
-    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b1, reset_min_ns);
     wait_resend();
     apb_check(ADDR_ID, ID_VALUE);
     program_tone_gate(3);
@@ -4646,7 +4666,7 @@
     monitor_model_on = 1'b0;
     tone_model_on = 1'b0;
     core_wait(4);
-    pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
+    pulse_resets(1'b1, 1'b1, reset_min_ns);
     wait_resend();
   endtask
 
@@ -4680,6 +4700,8 @@
     shadow_defaults();
     $display("[0] run %s, seed %0d, clk_core %0.3f ns, pclk phase %0.3f ns", test_name, seed, core_period_ns,
              pclk_phase_ns);
+    $display("[0] minimum reset %0.1f ns, reset sweep of %0d steps over %0.1f ns", reset_min_ns, sweep_steps,
+             TRANSFER_SPAN_NS);
     power_up();
     $display("[%0d] phase: out of reset", cycle);
 
