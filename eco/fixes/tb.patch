--- a/tb/sdadc_dbe_tb.sv
+++ b/tb/sdadc_dbe_tb.sv
@@ -542,6 +542,7 @@
   int          burst_words;
   logic [31:0] burst_word;
   logic [31:0] placed_words [int];
+  bit          placed_chirps [int];
   int          chirp_period;
   int          next_chirp_cycle;
   bit          chirp_request;
@@ -1262,6 +1263,10 @@
       chirp = 1'b1;
       next_chirp_cycle += chirp_period;
     end
+    if (placed_chirps.exists(cycle)) begin
+      chirp = 1'b1;
+      placed_chirps.delete(cycle);
+    end
     if (chirp_request || cycle == chirp_at) begin
       chirp = 1'b1;
       chirp_request = 1'b0;
@@ -3690,6 +3695,442 @@
   endtask
 
   // ------------------------------------------------------------------
+  // Two events of one kind within a pclk period
+  // ------------------------------------------------------------------
+
+  localparam int PAIR_MONITOR = 0;
+  localparam int PAIR_REPHASE = 1;
+
+  real pclk_rise_ns = 0.0;
+  int  pairs_missed;
+
+  function automatic string pair_name(int kind);
+    if (kind == PAIR_MONITOR)
+      return "monitor";
+    return "re-phase";
+  endfunction
+
+  always @(posedge pclk)
+    pclk_rise_ns = $realtime;
+
+  // Time from the last rising pclk edge to a coming clk_core edge, the one that opens core cycle edge_cycle
+  function automatic real pclk_offset(int edge_cycle);
+    real edge_ns;
+    real since;
+    edge_ns = cycle_start_ns[cycle % 64] + real'(edge_cycle - cycle) * core_period_ns;
+    since = edge_ns - pclk_rise_ns;
+    return since - pclk_period_ns * $floor(since / pclk_period_ns);
+  endfunction
+
+  // Word cycle within the next 160 whose first event ends nearest to a point of the pclk period
+  function automatic int cycle_at_offset(int event_delay, real target_ns, bit chirp_pair);
+    int  best;
+    real best_distance;
+    best = -1;
+    best_distance = pclk_period_ns;
+    for (int w = cycle + 8; w < cycle + 168; w++) begin
+      real distance;
+      distance = pclk_offset(w + event_delay + 1) - target_ns;
+      if (distance < 0.0)
+        distance = -distance;
+      if (distance > pclk_period_ns / 2.0)
+        distance = pclk_period_ns - distance;
+      if (distance < best_distance && !(chirp_pair && modulo16(w - last_chirp_cycle) == 0)) begin
+        best = w;
+        best_distance = distance;
+      end
+    end
+    return best;
+  endfunction
+
+  // Raise two events of one kind and expect its IRQ_STATUS bit and irq, then clear them
+  task automatic event_pair(input int kind, input int gap, input real target_ns);
+    logic [31:0] data;
+    logic [31:0] count_before;
+    int          bit_index;
+    int          w;
+    int          first_event;
+    int          second_event;
+    int          hits_before;
+    real         offset_ns;
+    real         event_ns;
+    real         limit_ns;
+    string       what;
+
+    bit_index = kind == PAIR_MONITOR ? IRQ_MONITOR : IRQ_REPHASE;
+    count_before = 0;
+    if (kind == PAIR_MONITOR)
+      apb_read(ADDR_EVENT_COUNT, count_before);
+    hits_before = monitor_hits;
+
+    // Place the two events
+    w = cycle_at_offset(kind == PAIR_MONITOR ? 3 : 2, target_ns, kind == PAIR_REPHASE);
+    if (kind == PAIR_MONITOR) begin
+      placed_words[w] = 32'h0000_0007;
+      placed_words[w + 3] = 32'h0000_0007;
+      first_event = w + 3;
+    end else begin
+      placed_chirps[w] = 1'b1;
+      placed_chirps[w + gap] = 1'b1;
+      first_event = w + 2;
+    end
+    second_event = first_event + gap;
+    offset_ns = pclk_offset(first_event + 1);
+    what = $sformatf("%s events in cycles %0d and %0d, %0.1f ns after a pclk edge", pair_name(kind), first_event,
+                     second_event, offset_ns);
+
+    // Allow 4 Tp for a late synchronizer, one pclk cycle for the irq register and half a cycle to the sample
+    limit_ns = 5.5 * pclk_period_ns;
+
+    // Sample irq in the middle of each pclk cycle, from the edge that ends the first event's cycle
+    wait_for_cycle(first_event + 1);
+    event_ns = cycle_start_ns[(first_event + 1) % 64];
+    while (irq !== 1'b1 && $realtime < event_ns + 20.0 * pclk_period_ns)
+      @(negedge pclk);
+    if (irq !== 1'b1) begin
+      pairs_missed++;
+      fail($sformatf("%s: irq still low %0.1f ns after the first", what, $realtime - event_ns));
+    end else if ($realtime - event_ns > limit_ns) begin
+      pairs_missed++;
+      fail($sformatf("%s: irq seen %0.1f ns after the first, expected within %0.1f ns", what,
+                     $realtime - event_ns, limit_ns));
+    end else begin
+      $display("[%0d] %s: irq seen %0.1f ns after the first", cycle, what, $realtime - event_ns);
+    end
+
+    // The bit holds until it is cleared, and the counter took both events
+    apb_read(ADDR_IRQ_STATUS, data);
+    if (data[3:0] !== 4'(1 << bit_index))
+      fail($sformatf("%s: IRQ_STATUS reads 0x%0h, expected 0x%0h", what, data[3:0], 4'(1 << bit_index)));
+    if (kind == PAIR_MONITOR) begin
+      expect_equal($sformatf("%s: monitor hits in the bench model", what), monitor_hits - hits_before, 2);
+      apb_read(ADDR_EVENT_COUNT, data);
+      expect_equal($sformatf("%s: EVENT_COUNT step", what), data[15:0] - count_before[15:0], 2);
+    end
+
+    // Clear the bit, and irq falls
+    apb_write(ADDR_IRQ_STATUS, 32'(1 << bit_index));
+    pclk_wait(2);
+    if (irq !== 1'b0)
+      fail($sformatf("%s: irq still high after IRQ_STATUS was cleared", what));
+    apb_check(ADDR_IRQ_STATUS, 32'h0);
+
+    // Let the second chirp's tag out before the next pair, whose restart would drop it
+    if (kind == PAIR_REPHASE)
+      wait_tagged("re-phase pair");
+  endtask
+
+  // Step the first event of each pair through the pclk period in a scattered order
+  task automatic sweep_pairs(input int kind, input int gap, input int pairs);
+    pairs_missed = 0;
+    for (int i = 0; i < pairs; i++)
+      event_pair(kind, gap, pclk_period_ns * (real'((7 * i) % pairs) + 0.5) / real'(pairs));
+    $display("[%0d] %s pairs %0d cycles apart: %0d of %0d set no IRQ_STATUS bit in time", cycle, pair_name(kind),
+             gap, pairs_missed, pairs);
+  endtask
+
+  task automatic run_event_pairs();
+    $display("[%0d] phase: two monitor events 3 cycles apart", cycle);
+    west_mode = WEST_SMALL;
+    apb_write(ADDR_IRQ_ENABLE, 32'h1);
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    apb_write(ADDR_MON_CFG, 32'h0000_0001);
+    apb_write(ADDR_CTRL, 32'h4);
+    monitor_model_on = 1'b1;
+
+    // Step by 1 ns, because two events 3 cycles apart at 78.75 MHz fall only 1.9 ns short of a pclk period
+    sweep_pairs(PAIR_MONITOR, 3, 40);
+
+    $display("[%0d] phase: two re-phase events 1 to 3 cycles apart", cycle);
+    apb_write(ADDR_CTRL, 32'h0);
+    monitor_model_on = 1'b0;
+    apb_write(ADDR_IRQ_ENABLE, 32'h8);
+    chirp_aligned();
+    wait_tagged("chirp that locks the frame");
+    sweep_pairs(PAIR_REPHASE, 3, 16);
+    sweep_pairs(PAIR_REPHASE, 2, 16);
+    sweep_pairs(PAIR_REPHASE, 1, 8);
+  endtask
+
+  // ------------------------------------------------------------------
+  // References after the tone is switched off
+  // ------------------------------------------------------------------
+
+  localparam int STOP_HALF   = 3;
+  localparam int STOP_ROUNDS = 12;
+
+  bit trim_watch = 1'b0;
+  bit trim_watch_started = 1'b0;
+  int trim_watch_updates;
+  int trim_watch_misses;
+  int old_tone_updates;
+
+  // Predict every trim from the trims, the mod_tone pin history and the CIC output behind them.
+  // The pins are read directly, because the cycle process may not have stored this cycle yet.
+  task automatic watch_trims();
+    logic [9:0] seen [4];
+    logic [9:0] previous [4];
+    forever begin
+      @(negedge clk_core);
+      seen[0] = mod_trim_fb1;
+      seen[1] = mod_trim_fb2;
+      seen[2] = mod_trim_fb3;
+      seen[3] = mod_trim_eld;
+      if (trim_watch) begin
+        int    reference [4];
+        int    expected [4];
+        int    sum;
+        int    error_value;
+        int    step;
+        int    low_run;
+        bit    old_tone;
+        bit    miss;
+        string message;
+
+        // The trims show the update of two cycles ago, whose references are the pin D_k cycles before the next cycle
+        low_run = 0;
+        while (low_run < 16 && !tone_history[(cycle - 1 - low_run) % HISTORY])
+          low_run++;
+        sum = 0;
+        old_tone = 1'b0;
+        for (int k = 0; k < 4; k++) begin
+          reference[k] = tone_history[(cycle - 1 - reference_delay(k)) % HISTORY] ? 1 : -1;
+          sum += reference[k] * (int'(previous[k]) - 512);
+          if (reference[k] == 1 && low_run > STOP_HALF)
+            old_tone = 1'b1;
+        end
+        error_value = cic_history[(cycle - 6) % HISTORY] - sum;
+        step = int'(shadow_lms_step[3:0]);
+        miss = 1'b0;
+        for (int k = 0; k < 4; k++) begin
+          expected[k] = saturate_code(int'(previous[k]) + (error_value < 0 ? -1 : 1) * reference[k] * step);
+          if (int'(seen[k]) != expected[k])
+            miss = 1'b1;
+        end
+        trim_watch_updates++;
+        if (old_tone)
+          old_tone_updates++;
+        if (miss) begin
+          trim_watch_misses++;
+          message = $sformatf("trims in cycle %0d are %0d %0d %0d %0d, expected %0d %0d %0d %0d", cycle, seen[0],
+                              seen[1], seen[2], seen[3], expected[0], expected[1], expected[2], expected[3]);
+          fail($sformatf("%s for references %0d %0d %0d %0d, mod_tone low for %0d cycles", message, reference[0],
+                         reference[1], reference[2], reference[3], low_run));
+        end
+      end
+      previous = seen;
+    end
+  endtask
+
+  bit zero_mean_words = 1'b0;
+
+  // Feed words of samples from -7 to +7 two cycles ahead, so that the CIC output averages 0 and the codes stay
+  // near midscale with every reference at -1
+  task automatic feed_zero_mean();
+    forever begin
+      @(negedge clk_core);
+      if (zero_mean_words) begin
+        logic [31:0] word;
+        for (int k = 0; k < 8; k++)
+          word[4*k +: 4] = 4'(random_range(-7, 7));
+        placed_words[cycle + 2] = word;
+      end
+    end
+  endtask
+
+  // Check that mod_tone stayed low over a range of cycles with the tone switched off
+  function automatic void check_tone_off(int first, int last);
+    for (int t = first; t <= last; t++)
+      if (tone_history[t % HISTORY] !== 1'b0) begin
+        fail($sformatf("mod_tone high in cycle %0d with CTRL.tone_enable clear since cycle %0d", t, first - 2));
+        return;
+      end
+  endfunction
+
+  // Switch the tone off, and place a chirp in the next cycle if the pin shows a high half cut short. A stop in a
+  // low half shows only once that half runs long, too late for the capture to start within the reference delays.
+  task automatic stop_with_chirp(output int chirp_cycle);
+    bit done;
+    int guard;
+    chirp_cycle = -1;
+    done = 1'b0;
+    guard = 0;
+    fork
+      apb_write(ADDR_CTRL, 32'h1);
+      while (!done && guard < 200) begin
+        int high_run;
+        int low_run;
+        @(negedge clk_core);
+        guard++;
+        high_run = 0;
+        while (high_run < 16 && tone_history[(cycle - 1 - high_run) % HISTORY])
+          high_run++;
+        low_run = 0;
+        while (low_run <= STOP_HALF && !tone_history[(cycle - 1 - low_run) % HISTORY])
+          low_run++;
+        if (mod_tone === 1'b0 && high_run > 0 && high_run < STOP_HALF) begin
+          chirp_cycle = cycle + 1;
+          chirp_at = chirp_cycle;
+          done = 1'b1;
+        end else if (mod_tone === 1'b0 && low_run >= STOP_HALF) begin
+          done = 1'b1;
+        end
+      end
+    join
+    if (!done)
+      fail("mod_tone did not stop within 200 cycles of the CTRL write");
+  endtask
+
+  // Check every replay update against the live references of its sample, and report each miss
+  task automatic check_replay_references(input int command_cycle, input int first_sample, input string context_text);
+    int first_update;
+    int misses;
+    int step;
+    first_update = replay_first_update(command_cycle);
+    if (first_update < 0) begin
+      fail($sformatf("%s: no gap of four cycles before the replay updates", context_text));
+      return;
+    end
+    step = int'(shadow_lms_step[3:0]);
+    misses = 0;
+    for (int j = 0; j < 2048; j++) begin
+      int    t;
+      int    sum;
+      int    error_value;
+      int    reference [4];
+      int    expected [4];
+      bit    miss;
+      string message;
+      t = first_update + j;
+      sum = 0;
+      for (int k = 0; k < 4; k++) begin
+        reference[k] = tone_history[(first_sample + j + 1 - reference_delay(k)) % HISTORY] ? 1 : -1;
+        sum += reference[k] * (int'(trim_history[k][(t - 1) % HISTORY]) - 512);
+      end
+      error_value = cic_history[(first_sample + j - 4) % HISTORY] - sum;
+      miss = 1'b0;
+      for (int k = 0; k < 4; k++) begin
+        expected[k] = saturate_code(int'(trim_history[k][(t - 1) % HISTORY])
+                                    + (error_value < 0 ? -1 : 1) * reference[k] * step);
+        if (expected[k] != int'(trim_history[k][t % HISTORY]))
+          miss = 1'b1;
+      end
+      if (miss) begin
+        misses++;
+        message = $sformatf("%s: replayed sample %0d moved the trims to %0d %0d %0d %0d in cycle %0d", context_text,
+                            j, trim_history[0][t % HISTORY], trim_history[1][t % HISTORY],
+                            trim_history[2][t % HISTORY], trim_history[3][t % HISTORY], t);
+        fail($sformatf("%s, expected %0d %0d %0d %0d for references %0d %0d %0d %0d", message, expected[0],
+                       expected[1], expected[2], expected[3], reference[0], reference[1], reference[2],
+                       reference[3]));
+      end
+    end
+    $display("[%0d] %s: 2048 replay updates from cycle %0d against the references of cycles %0d on, %0d missed",
+             cycle, context_text, first_update, first_sample, misses);
+  endtask
+
+  // Capture from the chirp placed after a stop, and replay it against the references that its samples met live
+  task automatic capture_after_stop(input int chirp_cycle);
+    int start_word;
+    int first_sample;
+    int replay_command;
+    int carried;
+
+    $display("[%0d] chirp for the capture in cycle %0d", cycle, chirp_cycle);
+    wait_buffer_state(0, 2, 900, "capture after the stop");
+    check_capture(0, chirp_cycle + 1, "capture after the stop", start_word);
+    expect_equal("newest word of the capture's first sample", start_word, chirp_cycle + 1);
+    first_sample = start_word + 4;
+    carried = 0;
+    for (int j = 0; j < 16; j++)
+      for (int k = 0; k < 4; k++)
+        if (tone_history[(first_sample + j + 1 - reference_delay(k)) % HISTORY])
+          carried++;
+    $display("[%0d] first 16 captured samples met %0d references on the old tone", cycle, carried);
+    if (carried == 0)
+      fail("the capture starts after every reference has left the old tone");
+
+    trim_watch = 1'b0;
+    lms_replay = 1'b1;
+    replay_command = cycle;
+    apb_write(ADDR_COMMAND, CMD_REPLAY);
+    wait_buffer_state(0, 2, 400, "replay after the stop");
+    core_wait(8);
+    lms_replay = 1'b0;
+    check_replay_references(replay_command, first_sample, "replay of the capture after the stop");
+    trim_watch = 1'b1;
+    apb_write(ADDR_COMMAND, CMD_RELEASE);
+    core_wait(40);
+  endtask
+
+  task automatic run_tone_stop();
+    int off_from;
+    int tone_on_at;
+    int updates_before;
+    int old_before;
+    int chirp_cycle;
+
+    $display("[%0d] phase: tone switched off with the LMS running, every trim predicted from the mod_tone pin", cycle);
+    west_mode = WEST_ZERO;
+    configure_calibration(STOP_HALF, 32'h0C08_0402, 4, 16, 4, 16);
+    trim_watch_updates = 0;
+    trim_watch_misses = 0;
+    old_tone_updates = 0;
+    if (!trim_watch_started) begin
+      trim_watch_started = 1'b1;
+      fork
+        watch_trims();
+        feed_zero_mean();
+      join_none
+    end
+    for (int round = 0; round < STOP_ROUNDS; round++) begin
+      tone_on_at = cycle;
+      apb_write(ADDR_CTRL, 32'h3);
+      core_wait(2);
+      trim_watch = 1'b1;
+      if (round > 0)
+        check_tone_off(off_from, tone_on_at);
+      updates_before = trim_watch_updates;
+      old_before = old_tone_updates;
+      core_wait(random_range(60, 80));
+      apb_write(ADDR_CTRL, 32'h1);
+      off_from = cycle + 2;
+      core_wait(random_range(30, 50));
+      $display("[%0d] round %0d: %0d updates predicted, %0d with a reference on the old tone after the stop", cycle,
+               round, trim_watch_updates - updates_before, old_tone_updates - old_before);
+    end
+    tone_on_at = cycle;
+    apb_write(ADDR_CTRL, 32'h3);
+    check_tone_off(off_from, tone_on_at);
+    if (old_tone_updates < STOP_ROUNDS)
+      fail($sformatf("only %0d updates met the old tone after a stop", old_tone_updates));
+
+    $display("[%0d] phase: capture at the first chirp after a stop, then its replay", cycle);
+    zero_mean_words = 1'b1;
+    apb_write(ADDR_COMMAND, CMD_CAPTURE_CHIRP);
+    chirp_cycle = -1;
+
+    // Move each stop one pclk cycle later against the tone, since the transfers keep to the pclk grid
+    for (int attempt = 0; attempt < 10 && chirp_cycle < 0; attempt++) begin
+      core_wait(60);
+      pclk_wait(attempt);
+      stop_with_chirp(chirp_cycle);
+      if (chirp_cycle < 0) begin
+        core_wait(random_range(30, 50));
+        apb_write(ADDR_CTRL, 32'h3);
+      end
+    end
+    if (chirp_cycle < 0)
+      fail("no stop fell in a high half of the tone in 10 attempts");
+    else
+      capture_after_stop(chirp_cycle);
+    trim_watch = 1'b0;
+    zero_mean_words = 1'b0;
+    $display("[%0d] tone stop: %0d updates predicted, %0d on the old tone after a stop, %0d missed", cycle,
+             trim_watch_updates, old_tone_updates, trim_watch_misses);
+  endtask
+
+  // ------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------
 
@@ -3731,6 +4172,8 @@
       "rephase":      run_rephase();
       "tone_gate":    run_tone_gate();
       "tone_restart": run_tone_restart();
+      "event_pairs":  run_event_pairs();
+      "tone_stop":    run_tone_stop();
       default:        fail($sformatf("unknown run %s", name));
     endcase
     $display("[%0d] phase: latency at the end of %s", cycle, name);
--- a/design.json
+++ b/design.json
@@ -73,11 +73,11 @@
       "+test=reset_sweep",
       "+test=registers",
       "+test=ordering",
-      "+test=monitor",
+      "+test=monitor,event_pairs",
       "+test=capture",
       "+test=lms,rephase",
       "+test=tone_gate",
-      "+test=tone_restart"
+      "+test=tone_restart,tone_stop"
     ]
   },
   "spec": "doc/specification.rst",
