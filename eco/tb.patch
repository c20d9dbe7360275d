--- a/tb/sdadc_dbe_tb.sv
+++ b/tb/sdadc_dbe_tb.sv
@@ -245,7 +245,7 @@
 
   function automatic logic [31:0] writable_mask(logic [11:0] address);
     case (address)
-      ADDR_CTRL:         return 32'h0000_0007;
+      ADDR_CTRL:         return 32'h0000_000F;
       ADDR_TONE:         return 32'h0000_0FFF;
       ADDR_REF_DELAY:    return 32'hFFFF_FFFF;
       ADDR_LMS_STEP:     return 32'h0000_000F;
@@ -520,6 +520,7 @@
   localparam int WEST_CONSTANT = 2;
   localparam int WEST_VECTOR   = 3;
   localparam int WEST_SMALL    = 4;
+  localparam int WEST_OVERLOAD = 5;
 
   int          cycle;
   real         cycle_start_ns [0:63];
@@ -527,6 +528,7 @@
   logic [31:0] west_constant;
   int          burst_words;
   logic [31:0] burst_word;
+  logic [31:0] placed_words [int];
   int          chirp_period;
   int          next_chirp_cycle;
   bit          chirp_request;
@@ -642,6 +644,26 @@
     return word;
   endfunction
 
+  // Draw mostly full-scale samples, of one sign for a whole word or of either sign
+  function automatic logic [31:0] overload_word();
+    logic [31:0] word;
+    int held;
+    held = random_range(0, 2);
+    for (int k = 0; k < 8; k++) begin
+      int draw;
+      int value;
+      draw = random_range(0, 15);
+      if (draw == 0)
+        value = random_range(-7, 6);
+      else if (held == 0 || (held == 2 && draw < 8))
+        value = 7;
+      else
+        value = -8;
+      word[4*k +: 4] = 4'(value);
+    end
+    return word;
+  endfunction
+
   // Record a chirp sent in cycle c
   function automatic void note_chirp(int c);
     if (last_chirp_cycle >= 0 && modulo16(c - last_chirp_cycle) != 0) begin
@@ -803,6 +825,7 @@
   int  monitor_predicted[$];
   int  monitor_hits;
   bit  monitor_model_on;
+  bit  monitor_any_sign;
 
   initial begin
     trims_valid = 1'b0;
@@ -829,6 +852,7 @@
     monitor_frozen_until = -1;
     monitor_hits = 0;
     monitor_model_on = 1'b0;
+    monitor_any_sign = 1'b0;
   end
 
   // A core reset restarts the tone, and references read -1 until the new tone has passed their delay
@@ -993,6 +1017,13 @@
     threshold = int'(shadow_mon_cfg[7:0]);
     reset_length = int'(shadow_mon_cfg[15:8]);
     holdoff = int'(shadow_mon_cfg[31:16]);
+
+    // Start a fresh run when the any-sign bit changes
+    if (shadow_ctrl[3] != monitor_any_sign) begin
+      monitor_any_sign = shadow_ctrl[3];
+      monitor_run = 0;
+    end
+
     if (!monitor_model_on || !shadow_ctrl[2] || w + 1 <= monitor_frozen_until) begin
       monitor_run = 0;
       return;
@@ -1005,7 +1036,7 @@
       sign = value == 7 ? 1 : (value == -8 ? -1 : 0);
       if (sign == 0)
         monitor_run = 0;
-      else if (monitor_run > 0 && sign == monitor_sign)
+      else if (monitor_run > 0 && (sign == monitor_sign || monitor_any_sign))
         monitor_run = monitor_run < 255 ? monitor_run + 1 : 255;
       else begin
         monitor_run = 1;
@@ -1116,6 +1147,7 @@
     case (west_mode)
       WEST_RANDOM:   word = random_word();
       WEST_SMALL:    word = small_word();
+      WEST_OVERLOAD: word = overload_word();
       WEST_CONSTANT: word = west_constant;
       WEST_VECTOR: begin
         if (vector_position < vector_length) begin
@@ -1132,6 +1164,10 @@
       word = burst_word;
       burst_words--;
     end
+    if (placed_words.exists(cycle)) begin
+      word = placed_words[cycle];
+      placed_words.delete(cycle);
+    end
     if (chirp_period > 0 && cycle >= next_chirp_cycle) begin
       chirp = 1'b1;
       next_chirp_cycle += chirp_period;
@@ -2005,6 +2041,55 @@
     wait_resend();
     check_config_readback("after the late presetn release");
     traffic_with_chirps("after the late presetn release");
+
+    any_sign_resets();
+  endtask
+
+  // A core reset in an any-sign run must leave the bit restored by the resend, and an APB reset must clear it
+  task automatic any_sign_resets();
+    int hits_before;
+    int pulses_before;
+    int last_cycle;
+
+    $display("[%0d] phase: core reset alone in an any-sign run", cycle);
+    west_mode = WEST_SMALL;
+    apb_write(ADDR_MON_CFG, {16'd20, 8'd4, 8'd200});
+    apb_write(ADDR_CTRL, 32'hC);
+    monitor_model_on = 1'b1;
+    hits_before = monitor_hits;
+    pulses_before = mod_reset_pulses;
+    burst_word = 32'h8787_8787;
+    burst_words = 12;
+    core_wait(8);
+    pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
+    burst_words = 0;
+    wait_resend();
+    apb_check(ADDR_CTRL, 32'hC);
+    expect_equal("monitor resets from the run cut by the core reset", mod_reset_pulses - pulses_before, 0);
+    // Only the any-sign rule fires on this run, so it shows the bit back in the core
+    last_cycle = place_run(cycle + 4, 3, 200, RUN_ALTERNATING);
+    expect_fired("alternating run of 200 after the resend", last_cycle, hits_before, pulses_before, 1);
+    apb_check(ADDR_EVENT_COUNT, 32'h1);
+
+    $display("[%0d] phase: APB reset alone in an any-sign run", cycle);
+    burst_word = 32'h8787_8787;
+    burst_words = 12;
+    core_wait(8);
+    pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
+    burst_words = 0;
+    wait_resend();
+    check_config_readback("after an APB reset in an any-sign run");
+    apb_check(ADDR_CTRL, 32'h0);
+    apb_write(ADDR_MON_CFG, {16'd20, 8'd4, 8'd16});
+    apb_write(ADDR_CTRL, 32'h4);
+    hits_before = monitor_hits;
+    pulses_before = mod_reset_pulses;
+    last_cycle = place_run(cycle + 4, 3, 16, RUN_ALTERNATING);
+    expect_fired("alternating run of 16 after the APB reset", last_cycle, hits_before, pulses_before, 0);
+    last_cycle = place_run(cycle + 4, 3, 16, RUN_POSITIVE);
+    expect_fired("positive run of 16 after the APB reset", last_cycle, hits_before, pulses_before, 1);
+    monitor_model_on = 1'b0;
+    apb_write(ADDR_CTRL, 32'h0);
   endtask
 
   // ------------------------------------------------------------------
@@ -2203,6 +2288,16 @@
     end
     check_config_readback("after strobed writes");
 
+    $display("[%0d] phase: CTRL.monitor_any_sign read-back", cycle);
+    apb_write(ADDR_CTRL, 32'h8);
+    apb_check(ADDR_CTRL, 32'h8);
+    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
+    apb_check(ADDR_CTRL, 32'hE);
+    apb_write_strobe(ADDR_CTRL, 32'h0, 4'hE);
+    apb_check(ADDR_CTRL, 32'hE);
+    apb_write_strobe(ADDR_CTRL, 32'h6, 4'h1);
+    apb_check(ADDR_CTRL, 32'h6);
+
     $display("[%0d] phase: pslverr cases", cycle);
     read_only[0] = ADDR_ID;
     read_only[1] = ADDR_STATUS;
@@ -2615,6 +2710,7 @@
     traffic_with_chirps("after an APB reset with every event toggle at 1");
 
     rephase_in_event_mask();
+    any_sign_runs();
   endtask
 
   // Send the second chirp 5 cycles after the core reset ends. Its re-phase reaches the pclk side after that side
@@ -2691,6 +2787,250 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Any-sign overload runs (CTRL.monitor_any_sign)
+  // ------------------------------------------------------------------
+
+  localparam int RUN_POSITIVE    = 0;
+  localparam int RUN_NEGATIVE    = 1;
+  localparam int RUN_ALTERNATING = 2;
+
+  // Set one sample of a placed word, counted from sample 0 of the word in cycle first_cycle
+  function automatic void place_sample(int first_cycle, int position, int value);
+    logic [31:0] word;
+    int c;
+    c = first_cycle + position / 8;
+    word = placed_words.exists(c) ? placed_words[c] : 32'h0;
+    word[4*(position % 8) +: 4] = 4'(value);
+    placed_words[c] = word;
+  endfunction
+
+  // Place a run of full-scale samples and return the cycle of its last word
+  function automatic int place_run(int first_cycle, int offset, int length, int pattern);
+    for (int i = 0; i < length; i++) begin
+      int value;
+      case (pattern)
+        RUN_POSITIVE: value = 7;
+        RUN_NEGATIVE: value = -8;
+        default:      value = i % 2 == 0 ? 7 : -8;
+      endcase
+      place_sample(first_cycle, offset + i, value);
+    end
+    return first_cycle + (offset + length - 1) / 8;
+  endfunction
+
+  // Wait past the run's freeze and check the number of monitor resets, predicted and seen
+  task automatic expect_fired(input string what, input int last_cycle, input int hits_before, input int pulses_before,
+                              input int expected);
+    wait_for_cycle(last_cycle + 6);
+    wait_freeze_end();
+    expect_equal($sformatf("%s: monitor hits", what), monitor_hits - hits_before, expected);
+    expect_equal($sformatf("%s: mod_reset pulses", what), mod_reset_pulses - pulses_before, expected);
+  endtask
+
+  task automatic run_case(input string what, input int offset, input int length, input int pattern,
+                          input int expected);
+    int hits_before;
+    int pulses_before;
+    int last_cycle;
+    hits_before = monitor_hits;
+    pulses_before = mod_reset_pulses;
+    last_cycle = place_run(cycle + 4, offset, length, pattern);
+    expect_fired(what, last_cycle, hits_before, pulses_before, expected);
+  endtask
+
+  // Find the first cycle of a burst that was started near a cycle
+  function automatic int burst_start(logic [31:0] word, int near);
+    for (int c = near - 2; c <= near + 2; c++)
+      if (word_history[c % HISTORY] == word)
+        return c;
+    return -1;
+  endfunction
+
+  // Change CTRL while a long run streams in at threshold 255, and check when the monitor fires.
+  // The core takes CTRL at an edge that depends on the synchronizers, so a restarted run is given a window. It fires
+  // 34 cycles after the core takes CTRL, which is no sooner than 3 cycles after the access starts and no later than
+  // pready. A run that is not restarted fires 35 cycles after its first word, before the window opens.
+  localparam int CHANGE_NONE     = 0;
+  localparam int CHANGE_RESTARTS = 1;
+  localparam int CHANGE_KEEPS    = 2;
+
+  task automatic change_in_run(input string what, input logic [31:0] first_ctrl, input logic [31:0] second_ctrl,
+                               input logic [31:0] stream, input int outcome);
+    int pulses_before;
+    int start;
+    int first;
+    int last;
+    apb_write(ADDR_CTRL, first_ctrl);
+    core_wait(4);
+    pulses_before = mod_reset_pulses;
+    burst_word = stream;
+    burst_words = 80;
+    core_wait(2);
+    start = burst_start(stream, cycle - 2);
+    first = cycle;
+    apb_write(ADDR_CTRL, second_ctrl);
+    last = cycle;
+    core_wait(86);
+    wait_freeze_end();
+    case (outcome)
+      CHANGE_NONE:
+        expect_equal($sformatf("%s: mod_reset pulses", what), mod_reset_pulses - pulses_before, 0);
+      CHANGE_RESTARTS: begin
+        expect_equal($sformatf("%s: mod_reset pulses", what), mod_reset_pulses - pulses_before, 1);
+        if (mod_reset_rise < first + 37 || mod_reset_rise > last + 34)
+          fail($sformatf("%s: mod_reset rose in cycle %0d, expected %0d to %0d for a run restarted by the CTRL write",
+                         what, mod_reset_rise, first + 37, last + 34));
+      end
+      default: begin
+        expect_equal($sformatf("%s: mod_reset pulses", what), mod_reset_pulses - pulses_before, 1);
+        expect_equal($sformatf("%s: mod_reset rise after the first word", what), mod_reset_rise - start, 35);
+      end
+    endcase
+    $display("[%0d] %s: CTRL taken in cycles %0d to %0d, run from %0d, mod_reset rise %0d", cycle, what, first, last,
+             start, mod_reset_rise);
+  endtask
+
+  task automatic any_sign_runs();
+    int thresholds [7] = '{1, 2, 4, 7, 8, 9, 255};
+    int hits_base;
+    int hits_before;
+    int pulses_before;
+    int last_cycle;
+    int w;
+
+    $display("[%0d] phase: one-sign and alternating runs at thresholds 1, 2, 4, 7, 8, 9 and 255", cycle);
+    west_mode = WEST_SMALL;
+    chirp_period = 0;
+    monitor_model_on = 1'b1;
+    apb_write(ADDR_COMMAND, CMD_COUNTER_CLEAR);
+    hits_base = monitor_hits;
+    foreach (thresholds[i]) begin
+      for (int any_sign = 0; any_sign < 2; any_sign++) begin
+        string what;
+        what = $sformatf("threshold %0d, any-sign %0d", thresholds[i], any_sign);
+        apb_write(ADDR_MON_CFG, {16'd5, 8'd2, 8'(thresholds[i])});
+        apb_write(ADDR_CTRL, any_sign == 1 ? 32'hC : 32'h4);
+        if (thresholds[i] > 1)
+          run_case({what, ", alternating run one short"}, 5, thresholds[i] - 1, RUN_ALTERNATING, 0);
+        run_case({what, ", alternating run"}, 5, thresholds[i], RUN_ALTERNATING,
+                 any_sign == 1 || thresholds[i] == 1 ? 1 : 0);
+        // At threshold 4 the runs from sample 3 lie inside one word, on samples 3 to 6
+        run_case({what, ", negative run"}, 3, thresholds[i], RUN_NEGATIVE, 1);
+        run_case({what, ", positive run"}, 3, thresholds[i], RUN_POSITIVE, 1);
+      end
+    end
+
+    $display("[%0d] phase: any-sign runs broken by one sample below full scale", cycle);
+    apb_write(ADDR_MON_CFG, {16'd5, 8'd2, 8'd16});
+    apb_write(ADDR_CTRL, 32'hC);
+    for (int position = 0; position < 16; position++) begin
+      hits_before = monitor_hits;
+      pulses_before = mod_reset_pulses;
+      last_cycle = place_run(cycle + 4, position % 8, 16, RUN_ALTERNATING);
+      place_sample(cycle + 4, position % 8 + position, position % 2 == 0 ? 6 : -7);
+      expect_fired($sformatf("run of 16 broken at sample %0d", position), last_cycle, hits_before, pulses_before, 0);
+    end
+    run_case("unbroken run of 16", 7, 16, RUN_ALTERNATING, 1);
+
+    $display("[%0d] phase: runs across word boundaries, any-sign clear and set", cycle);
+    for (int any_sign = 0; any_sign < 2; any_sign++) begin
+      apb_write(ADDR_MON_CFG, {16'd5, 8'd2, 8'd11});
+      apb_write(ADDR_CTRL, any_sign == 1 ? 32'hC : 32'h4);
+      hits_before = monitor_hits;
+      pulses_before = mod_reset_pulses;
+      w = cycle + 4;
+      void'(place_run(w, 2, 6, RUN_POSITIVE));
+      last_cycle = place_run(w + 1, 0, 5, RUN_NEGATIVE);
+      expect_fired($sformatf("sign change at the word boundary, any-sign %0d", any_sign), last_cycle, hits_before,
+                   pulses_before, any_sign);
+      for (int offset = 1; offset < 8; offset++) begin
+        run_case($sformatf("positive run from sample %0d, any-sign %0d", offset, any_sign), offset, 11,
+                 RUN_POSITIVE, 1);
+        run_case($sformatf("alternating run from sample %0d, any-sign %0d", offset, any_sign), offset, 11,
+                 RUN_ALTERNATING, any_sign);
+      end
+      apb_write(ADDR_MON_CFG, {16'd5, 8'd2, 8'd40});
+      run_case($sformatf("alternating run over six words, any-sign %0d", any_sign), 4, 40, RUN_ALTERNATING,
+               any_sign);
+    end
+
+    $display("[%0d] phase: any-sign runs at threshold 255", cycle);
+    apb_write(ADDR_MON_CFG, {16'd5, 8'd2, 8'd255});
+    apb_write(ADDR_CTRL, 32'hC);
+    run_case("alternating run of 254", 0, 254, RUN_ALTERNATING, 0);
+    run_case("alternating run of 255", 0, 255, RUN_ALTERNATING, 1);
+    run_case("alternating run of 256", 0, 256, RUN_ALTERNATING, 1);
+    run_case("alternating run of 320 from sample 3", 3, 320, RUN_ALTERNATING, 1);
+
+    $display("[%0d] phase: random full-scale traffic, any-sign clear and set", cycle);
+    for (int round = 0; round < 12; round++) begin
+      west_mode = WEST_SMALL;
+      core_wait(6);
+      wait_freeze_end();
+      apb_write(ADDR_MON_CFG, {16'(random_range(0, 6)), 8'(random_range(1, 4)), 8'(random_range(1, 20))});
+      apb_write(ADDR_CTRL, round % 2 == 1 ? 32'hC : 32'h4);
+      west_mode = WEST_OVERLOAD;
+      core_wait(150);
+    end
+    west_mode = WEST_SMALL;
+    core_wait(6);
+    wait_freeze_end();
+    $display("[%0d] %0d monitor resets since the counter clear", cycle, monitor_hits - hits_base);
+    apb_check(ADDR_EVENT_COUNT, 32'(monitor_hits - hits_base));
+
+    $display("[%0d] phase: any-sign bit with the monitor disabled", cycle);
+    apb_write(ADDR_MON_CFG, {16'd5, 8'd2, 8'd8});
+    apb_write(ADDR_CTRL, 32'h8);
+    run_case("alternating run of 40 with the monitor disabled", 0, 40, RUN_ALTERNATING, 0);
+    apb_write(ADDR_CTRL, 32'h0);
+    apb_write(ADDR_CTRL, 32'h8);
+    apb_check(ADDR_CTRL, 32'h8);
+    apb_write(ADDR_CTRL, 32'hC);
+    run_case("alternating run of 8 once enabled", 0, 8, RUN_ALTERNATING, 1);
+
+    $display("[%0d] phase: any-sign cleared during the modulator reset", cycle);
+    apb_write(ADDR_MON_CFG, {16'd60, 8'd40, 8'd8});
+    hits_before = monitor_hits;
+    pulses_before = mod_reset_pulses;
+    w = cycle + 4;
+    void'(place_run(w, 0, 8, RUN_ALTERNATING));
+    wait_for_cycle(w + 5);
+    apb_write(ADDR_CTRL, 32'h4);
+    if (mod_reset !== 1'b1)
+      fail("CTRL write did not complete inside the modulator reset");
+    // The word of w + R + H + 2 is still ignored, and the first word examined follows the new rule
+    void'(place_run(w + 102, 0, 8, RUN_POSITIVE));
+    void'(place_run(w + 103, 0, 8, RUN_ALTERNATING));
+    last_cycle = place_run(w + 105, 0, 8, RUN_POSITIVE);
+    expect_fired("any-sign cleared during the modulator reset", last_cycle, hits_before, pulses_before, 2);
+
+    $display("[%0d] phase: any-sign set during the hold-off", cycle);
+    apb_write(ADDR_MON_CFG, {16'd60, 8'd8, 8'd8});
+    hits_before = monitor_hits;
+    pulses_before = mod_reset_pulses;
+    w = cycle + 4;
+    void'(place_run(w, 0, 8, RUN_POSITIVE));
+    wait_for_cycle(w + 13);
+    apb_write(ADDR_CTRL, 32'hC);
+    if (mod_reset !== 1'b0 || cycle >= w + 68)
+      fail($sformatf("CTRL write did not complete inside the hold-off (cycle %0d)", cycle));
+    void'(place_run(w + 70, 0, 8, RUN_ALTERNATING));
+    last_cycle = place_run(w + 71, 0, 8, RUN_ALTERNATING);
+    expect_fired("any-sign set during the hold-off", last_cycle, hits_before, pulses_before, 2);
+
+    $display("[%0d] phase: any-sign changed in mid-run", cycle);
+    monitor_model_on = 1'b0;
+    apb_write(ADDR_MON_CFG, {16'd200, 8'd4, 8'd255});
+    change_in_run("positive run, any-sign set", 32'h4, 32'hC, 32'h7777_7777, CHANGE_RESTARTS);
+    change_in_run("positive run, any-sign cleared", 32'hC, 32'h4, 32'h7777_7777, CHANGE_RESTARTS);
+    change_in_run("alternating run, any-sign set", 32'h4, 32'hC, 32'h8787_8787, CHANGE_RESTARTS);
+    change_in_run("alternating run, any-sign cleared", 32'hC, 32'h4, 32'h8787_8787, CHANGE_NONE);
+    change_in_run("positive run, CTRL rewritten", 32'hC, 32'hC, 32'h7777_7777, CHANGE_KEEPS);
+    apb_check(ADDR_CTRL, 32'hC);
+    apb_write(ADDR_CTRL, 32'h4);
+  endtask
+
+  // ------------------------------------------------------------------
   // Capture buffers (R7, R8, S2)
   // ------------------------------------------------------------------
 
