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
@@ -3690,6 +3695,935 @@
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
+
+    single_events(4);
+  endtask
+
+  // Wait for IRQ_STATUS to show a set of bits, expect exactly those, then clear them
+  task automatic expect_irq_bits(input logic [3:0] bits, input int pclk_cycles, input string what);
+    logic [31:0] data;
+    int          waited;
+    waited = 0;
+    apb_read(ADDR_IRQ_STATUS, data);
+    while ((data[3:0] & bits) != bits && waited < pclk_cycles) begin
+      pclk_wait(4);
+      waited += 6;
+      apb_read(ADDR_IRQ_STATUS, data);
+    end
+
+    // Read again, so that a bit that comes late is counted too
+    pclk_wait(6);
+    apb_read(ADDR_IRQ_STATUS, data);
+    if (data[3:0] !== bits)
+      fail($sformatf("%s: IRQ_STATUS reads 0x%0h, expected 0x%0h", what, data[3:0], bits));
+    else
+      $display("[%0d] %s: IRQ_STATUS reads 0x%0h", cycle, what, data[3:0]);
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    apb_check(ADDR_IRQ_STATUS, 32'h0);
+  endtask
+
+  // Raise single events of every kind, each checked and cleared on its own
+  // Each kind crosses to pclk as a three-bit Gray code whose middle and upper bits change only at every second and
+  // fourth event, so four events of a kind are needed to see a change on each of its synchronizers.
+  task automatic single_events(input int rounds);
+    $display("[%0d] phase: %0d single events of every kind, each with its IRQ_STATUS bit", cycle, rounds);
+    west_mode = WEST_SMALL;
+    apb_write(ADDR_IRQ_ENABLE, 32'h0);
+    apb_write(ADDR_IRQ_STATUS, 32'hF);
+    apb_write(ADDR_MON_CFG, 32'h0000_0001);
+    apb_write(ADDR_CTRL, 32'h4);
+    monitor_model_on = 1'b1;
+    for (int round = 0; round < rounds; round++) begin
+      // Capture done
+      apb_write(ADDR_COMMAND, CMD_CAPTURE_NOW);
+      expect_irq_bits(4'h2, 900, $sformatf("round %0d, capture done", round));
+      apb_write(ADDR_COMMAND, CMD_RELEASE);
+
+      // Monitor event while a capture fills, which abandons it
+      apb_write(ADDR_COMMAND, CMD_CAPTURE_NOW);
+      core_wait(random_range(40, 400));
+      placed_words[cycle + 8] = 32'h0000_0007;
+      expect_irq_bits(4'h5, 60, $sformatf("round %0d, monitor event and capture abandoned", round));
+      wait_buffer_state(0, 0, 10, "buffer after the abandoned capture");
+
+      // Monitor event alone
+      placed_words[cycle + 8] = 32'h0000_0007;
+      expect_irq_bits(4'h1, 60, $sformatf("round %0d, monitor event", round));
+
+      // Re-phase event from a chirp off the frame
+      core_wait(random_range(LATENCY_LIMIT, LATENCY_LIMIT + 40));
+      chirp_at = cycle + 2;
+      if (modulo16(chirp_at - last_chirp_cycle) == 0)
+        chirp_at++;
+      expect_irq_bits(4'h8, 60, $sformatf("round %0d, re-phase event", round));
+      wait_tagged("re-phased chirp");
+    end
+  endtask
+
+  // ------------------------------------------------------------------
+  // References after the tone is switched off
+  // ------------------------------------------------------------------
+
+  localparam int STOP_HALF   = 3;
+  localparam int STOP_ROUNDS = 12;
+  localparam int STOP_FARTHEST = 14;
+  localparam int STOP_EXTRA_PAIRS = 4;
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
+          if (reference[k] == 1 && low_run > tone_half())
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
+  int  stop_latency = 5;
+  bit  tail_covered [2][STOP_FARTHEST + 2];
+
+  function automatic int tone_half();
+    return int'(shadow_tone[11:0]);
+  endfunction
+
+  // Position of a cycle in the running tone, from 0 in the first cycle of a high half
+  function automatic int tone_position(int t, int rise);
+    return (((t - rise) % (2 * tone_half())) + 2 * tone_half()) % (2 * tone_half());
+  endfunction
+
+  // Last cycle at or before a cycle that starts a high half on the pin
+  function automatic int last_rise(int t);
+    for (int r = t; r > t - 4 * tone_half(); r--)
+      if (tone_history[r % HISTORY] && !tone_history[(r - 1) % HISTORY])
+        return r;
+    return -1;
+  endfunction
+
+  // First cycle of the stopped tone on the pin. It is exact when the stop cuts a high half short. A stop in a low
+  // half shows only where the next high half should begin, so any cycle of that low half is possible.
+  function automatic void find_stop(int from, int rise, output int earliest, output int latest);
+    earliest = -1;
+    latest = -1;
+    for (int t = from; t < from + 64; t++)
+      if (tone_position(t, rise) < tone_half() && !tone_history[t % HISTORY]) begin
+        latest = t;
+        earliest = tone_position(t, rise) == 0 ? t - tone_half() : t;
+        return;
+      end
+  endfunction
+
+  // Core cycle that contains a point in time
+  function automatic int core_cycle_at(real time_ns);
+    return cycle + int'($floor((time_ns - cycle_start_ns[cycle % 64]) / core_period_ns));
+  endfunction
+
+  // Stop the tone and capture into a buffer from a chirp placed so that the first sample falls about a number of
+  // cycles after the stop. The chirp is placed before the stop shows on the pin, so the stop is predicted from the
+  // last measured delay of the CTRL write, and the distance is then measured on the pin.
+  task automatic capture_in_tail(input int buffer, input int distance, output int first_sample, output int measured);
+    string context_text;
+    real   decode_ns;
+    real   decode_phase;
+    bit    found;
+    int    position;
+    int    rise;
+    int    decode_cycle;
+    int    chirp_cycle;
+    int    start_word;
+    int    earliest;
+    int    latest;
+    int    latency;
+
+    context_text = $sformatf("buffer %0d, first sample about %0d cycles after the stop", buffer, distance);
+    first_sample = -1;
+    measured = -1;
+    apb_write(ADDR_CTRL, 32'h3);
+    core_wait(random_range(60, 80));
+    apb_write(ADDR_COMMAND, CMD_CAPTURE_CHIRP);
+
+    // Start the write with the bridge idle, so that the access phase is decoded two pclk periods later. Keep that
+    // edge at least 15% of a core period away from a clk_core edge, so that the request synchronizer always takes
+    // it at the same core edge, and let the stop fall in the second or third cycle of a high half, where it cuts
+    // the half short and shows on the pin. Restart the tone to move its phase against the pclk edges if no edge
+    // fits.
+    found = 1'b0;
+    position = -1;
+    decode_ns = 0.0;
+    decode_cycle = cycle;
+    for (int restart = 0; restart < 8 && !found; restart++) begin
+      if (restart > 0) begin
+        apb_write(ADDR_CTRL, 32'h1);
+        pclk_wait(random_range(0, 4));
+        apb_write(ADDR_CTRL, 32'h3);
+        core_wait(random_range(60, 80));
+      end
+      pclk_wait(8);
+      rise = last_rise(cycle - 1);
+      for (int step = 0; step < 48 && !found; step++) begin
+        @(posedge pclk);
+        decode_ns = $realtime + 2.0 * pclk_period_ns;
+        decode_cycle = core_cycle_at(decode_ns);
+        decode_phase = decode_ns - cycle_start_ns[cycle % 64] - real'(decode_cycle - cycle) * core_period_ns;
+        position = tone_position(decode_cycle + stop_latency, rise);
+        found = decode_phase > 0.15 * core_period_ns && decode_phase < 0.85 * core_period_ns;
+        found = found && position >= 1 && position < tone_half();
+      end
+    end
+    chirp_cycle = decode_cycle + stop_latency + distance - 6;
+    placed_chirps[chirp_cycle] = 1'b1;
+    apb_write(ADDR_CTRL, 32'h1);
+    if (apb_decode_ns > decode_ns + 1.0 || apb_decode_ns < decode_ns - 1.0) begin
+      $display("[%0d] %s: CTRL write decoded at %0.3f ns, %0.3f ns expected", cycle, context_text, apb_decode_ns,
+               decode_ns);
+      decode_cycle = core_cycle_at(apb_decode_ns);
+    end
+
+    wait_buffer_state(buffer, 2, 900, context_text);
+    check_capture(buffer, chirp_cycle + 1, context_text, start_word);
+    expect_equal($sformatf("%s: newest word of the first sample", context_text), start_word, chirp_cycle + 1);
+    find_stop(decode_cycle, rise, earliest, latest);
+    if (latest < 0) begin
+      fail($sformatf("%s: no stop on mod_tone after the CTRL write decoded in cycle %0d", context_text,
+                     decode_cycle));
+      return;
+    end
+
+    // Measure the delay from the decode to the stop. A stop seen only as a range after a write that was placed to
+    // cut a high half short shows that the prediction is off, so move it towards the range.
+    if (earliest == latest) begin
+      latency = latest - decode_cycle;
+      if (latency != stop_latency)
+        $display("[%0d] %s: CTRL write decoded in cycle %0d stopped the tone %0d cycles later, %0d predicted", cycle,
+                 context_text, decode_cycle, latency, stop_latency);
+      stop_latency = latency;
+      measured = start_word + 4 - (latest - 1);
+    end else if (found) begin
+      stop_latency += latest - decode_cycle > stop_latency ? 1 : -1;
+    end
+
+    // Keep the capture only if its first sample lies after the stop
+    if (start_word + 4 >= latest)
+      first_sample = start_word + 4;
+    if (first_sample < 0)
+      $display("[%0d] %s: stop shows on mod_tone in cycle %0d to %0d, first sample in cycle %0d, before the stop",
+               cycle, context_text, earliest, latest, start_word + 4);
+    else if (measured < 0)
+      $display("[%0d] %s: stop shows on mod_tone in cycle %0d to %0d, first sample %0d to %0d cycles after it",
+               cycle, context_text, earliest, latest, start_word + 4 - (latest - 1), start_word + 4 - (earliest - 1));
+    else
+      $display("[%0d] %s: stop shows on mod_tone in cycle %0d, first sample %0d cycles after it", cycle,
+               context_text, latest, measured);
+  endtask
+
+  // Replay one buffer and check every update against the live references of its sample
+  task automatic replay_in_tail(input int buffer, input int first_sample, input string context_text);
+    int replay_command;
+    trim_watch = 1'b0;
+    lms_replay = 1'b1;
+    replay_command = cycle;
+    apb_write(ADDR_COMMAND, CMD_REPLAY | 32'(buffer << 8));
+    wait_buffer_state(buffer, 2, 400, context_text);
+    core_wait(8);
+    lms_replay = 1'b0;
+    check_replay_references(replay_command, first_sample, context_text);
+    trim_watch = 1'b1;
+  endtask
+
+  // Capture into both buffers after a stop, holding buffer 0 while buffer 1 fills so that both saves are kept at
+  // once, then replay each and note the distance from the stop that it covered
+  task automatic capture_pair(input int distance);
+    int first_sample [2];
+    int measured [2];
+    first_sample = '{-1, -1};
+    measured = '{-1, -1};
+    for (int buffer = 0; buffer < 2 && (buffer == 0 || first_sample[0] >= 0); buffer++) begin
+      for (int attempt = 0; attempt < 3 && first_sample[buffer] < 0; attempt++) begin
+        capture_in_tail(buffer, distance, first_sample[buffer], measured[buffer]);
+        if (first_sample[buffer] < 0)
+          apb_write(ADDR_COMMAND, CMD_RELEASE | 32'(buffer << 8));
+      end
+      if (first_sample[buffer] < 0)
+        fail($sformatf("no capture into buffer %0d began after a stop in 3 attempts", buffer));
+    end
+
+    for (int buffer = 0; buffer < 2; buffer++)
+      if (first_sample[buffer] >= 0) begin
+        string context_text;
+        if (measured[buffer] < 0) begin
+          context_text = $sformatf("replay of buffer %0d, first sample in cycle %0d", buffer, first_sample[buffer]);
+        end else begin
+          context_text = $sformatf("replay of buffer %0d, %0d cycles after the stop", buffer, measured[buffer]);
+          if (measured[buffer] <= STOP_FARTHEST + 1)
+            tail_covered[buffer][measured[buffer]] = 1'b1;
+        end
+        replay_in_tail(buffer, first_sample[buffer], context_text);
+      end
+    apb_write(ADDR_COMMAND, CMD_RELEASE);
+    apb_write(ADDR_COMMAND, CMD_RELEASE | 32'h100);
+  endtask
+
+  function automatic bit tail_reached(int buffer, int first, int last);
+    for (int distance = first; distance <= last; distance++)
+      if (tail_covered[buffer][distance])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // Distances 1 to 3 tell the tail of D = 2 from that of D = 4, and 8 to 11 lie in the tail of D = 12 after the
+  // tail of D = 8 has ended
+  function automatic bit key_ranges_reached(int farthest);
+    for (int buffer = 0; buffer < 2; buffer++)
+      if (!tail_reached(buffer, 1, 3) || (farthest >= 11 && !tail_reached(buffer, 8, 11)))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Capture and replay pairs from 1 to a farthest distance after a stop with one set of reference delays
+  task automatic tail_sweep(input logic [31:0] delays, input int farthest);
+    trim_watch = 1'b0;
+    apb_write(ADDR_REF_DELAY, delays);
+    core_wait(32);
+    trim_watch = 1'b1;
+    $display("[%0d] phase: REF_DELAY 0x%08h, captures from 1 to %0d cycles after a stop in both buffers, each replayed",
+             cycle, delays, farthest);
+    foreach (tail_covered[buffer, distance])
+      tail_covered[buffer][distance] = 1'b0;
+    for (int distance = 1; distance <= farthest; distance += distance < 4 ? 1 : 2)
+      capture_pair(distance);
+
+    // Add pairs while a key range is missing in either buffer
+    for (int extra = 0; extra < STOP_EXTRA_PAIRS && !key_ranges_reached(farthest); extra++)
+      capture_pair(tail_reached(0, 1, 3) && tail_reached(1, 1, 3) ? 8 : 1);
+    for (int buffer = 0; buffer < 2; buffer++) begin
+      string reached;
+      reached = "";
+      for (int distance = 1; distance <= STOP_FARTHEST + 1; distance++)
+        if (tail_covered[buffer][distance])
+          reached = $sformatf("%s %0d", reached, distance);
+      $display("[%0d] buffer %0d replayed with first samples at%s cycles after a stop", cycle, buffer, reached);
+      if (!tail_reached(buffer, 1, 3))
+        fail($sformatf("REF_DELAY 0x%08h: no capture into buffer %0d had its first sample 1 to 3 cycles after a stop",
+                       delays, buffer));
+      if (farthest >= 11 && !tail_reached(buffer, 8, 11))
+        fail($sformatf("REF_DELAY 0x%08h: no capture into buffer %0d had its first sample 8 to 11 cycles after a stop",
+                       delays, buffer));
+    end
+  endtask
+
+  localparam int STOP_LEAD      = 4;
+  localparam int STOP_LATE      = 1000;
+  localparam int STOP_EDGE_GAP  = 1;
+  localparam int STOP_FAR_FIRST = 3;
+  localparam int STOP_FAR_LAST  = 10;
+  localparam int STOP_GAP_PAIRS = 4;
+
+  localparam int          CAPTURE_STOP_HALF   = 8;
+  localparam logic [31:0] CAPTURE_STOP_DELAYS = 32'h1010_1010;
+
+  bit gap_covered [2][STOP_FAR_LAST + 1];
+
+  // Pick a pclk edge STOP_LEAD periods ahead for a CTRL write that stops the tone in the second or later cycle of
+  // a high half, with its decode edge clear of a clk_core edge as in capture_in_tail. The lead leaves time to
+  // place a chirp up to STOP_FAR_LAST cycles before the stop.
+  task automatic plan_stop(input string context_text, output int decode_cycle, output real decode_ns,
+                           output int rise);
+    bit found;
+    found = 1'b0;
+    decode_cycle = cycle;
+    decode_ns = 0.0;
+    rise = last_rise(cycle - 1);
+    if (rise < 0) begin
+      fail($sformatf("%s: no rise of mod_tone before cycle %0d", context_text, cycle));
+      return;
+    end
+    for (int step = 0; step < 64 && !found; step++) begin
+      real decode_phase;
+      int  position;
+      @(posedge pclk);
+      decode_ns = $realtime + real'(STOP_LEAD + 2) * pclk_period_ns;
+      decode_cycle = core_cycle_at(decode_ns);
+      decode_phase = decode_ns - cycle_start_ns[cycle % 64] - real'(decode_cycle - cycle) * core_period_ns;
+      position = tone_position(decode_cycle + stop_latency, rise);
+      found = decode_phase > 0.15 * core_period_ns && decode_phase < 0.85 * core_period_ns;
+      found = found && position >= 1 && position < tone_half();
+    end
+    if (!found)
+      fail($sformatf("%s: no pclk edge in 64 stops the tone inside a high half", context_text));
+  endtask
+
+  // Write CTRL at the planned edge and correct the decode cycle if the access was decoded elsewhere
+  task automatic stop_at_plan(input logic [31:0] ctrl_value, input real decode_ns, input string context_text,
+                              inout int decode_cycle);
+    pclk_wait(STOP_LEAD);
+    apb_write(ADDR_CTRL, ctrl_value);
+    if (apb_decode_ns > decode_ns + 1.0 || apb_decode_ns < decode_ns - 1.0) begin
+      $display("[%0d] %s: CTRL write decoded at %0.3f ns, %0.3f ns expected", cycle, context_text, apb_decode_ns,
+               decode_ns);
+      decode_cycle = core_cycle_at(apb_decode_ns);
+    end
+  endtask
+
+  // Find the cycle in which the tone stopped, one before mod_tone first shows it, and learn the decode-to-stop
+  // delay from it. Return -1 when the pin gives only a range.
+  function automatic int measure_stop(int decode_cycle, int rise, string context_text);
+    int earliest;
+    int latest;
+    find_stop(decode_cycle, rise, earliest, latest);
+    if (latest < 0) begin
+      fail($sformatf("%s: no stop on mod_tone after the CTRL write decoded in cycle %0d", context_text,
+                     decode_cycle));
+      return -1;
+    end
+    if (earliest != latest) begin
+      stop_latency += latest - decode_cycle > stop_latency ? 1 : -1;
+      $display("[%0d] %s: stop shows on mod_tone in cycle %0d to %0d", cycle, context_text, earliest, latest);
+      return -1;
+    end
+    if (latest - decode_cycle != stop_latency)
+      $display("[%0d] %s: CTRL write decoded in cycle %0d stopped the tone %0d cycles later, %0d predicted", cycle,
+               context_text, decode_cycle, latest - decode_cycle, stop_latency);
+    stop_latency = latest - decode_cycle;
+    return latest - 1;
+  endfunction
+
+  // Capture at once with the tone running and the LMS off, stop the tone about STOP_LATE cycles after the first
+  // sample, then load midscale and replay with the LMS on
+  task automatic stop_late_in_capture();
+    string context_text;
+    real   decode_ns;
+    int    decode_cycle;
+    int    rise;
+    int    command_cycle;
+    int    start_word;
+    int    first_sample;
+    int    stop_cycle;
+
+    context_text = $sformatf("H %0d, stop late in the capture", CAPTURE_STOP_HALF);
+    $display("[%0d] phase: H %0d, REF_DELAY 0x%08h, tone stopped about %0d cycles into a capture, then replayed",
+             cycle, CAPTURE_STOP_HALF, CAPTURE_STOP_DELAYS, STOP_LATE);
+    trim_watch = 1'b0;
+    apb_write(ADDR_TONE, CAPTURE_STOP_HALF);
+    apb_write(ADDR_REF_DELAY, CAPTURE_STOP_DELAYS);
+    apb_write(ADDR_CTRL, 32'h2);
+    core_wait(random_range(60, 80));
+    apb_write(ADDR_COMMAND, CMD_CAPTURE_NOW);
+    command_cycle = cycle;
+    core_wait(STOP_LATE - 30);
+    plan_stop(context_text, decode_cycle, decode_ns, rise);
+    stop_at_plan(32'h0, decode_ns, context_text, decode_cycle);
+
+    wait_buffer_state(0, 2, 900, context_text);
+    check_capture(0, command_cycle - 4, context_text, start_word);
+    if (start_word < 0) begin
+      apb_write(ADDR_COMMAND, CMD_RELEASE);
+      return;
+    end
+    first_sample = start_word + 4;
+    stop_cycle = measure_stop(decode_cycle, rise, context_text);
+    if (stop_cycle >= 0) begin
+      $display("[%0d] %s: tone stops in cycle %0d, first sample in cycle %0d, %0d cycles before the stop", cycle,
+               context_text, stop_cycle, first_sample, stop_cycle - first_sample);
+      if (stop_cycle < first_sample + STOP_LATE / 2 || stop_cycle > first_sample + 2047)
+        fail($sformatf("%s: stop in cycle %0d is not late in the capture from cycle %0d", context_text, stop_cycle,
+                       first_sample));
+    end
+
+    coef_load(10'd512, 10'd512, 10'd512, 10'd512);
+    apb_write(ADDR_LMS_STEP, 32'd4);
+    apb_write(ADDR_CTRL, 32'h1);
+    core_wait(2);
+    trim_watch = 1'b1;
+    replay_in_tail(0, first_sample, "replay with the tone stopped late in the capture");
+    apb_write(ADDR_COMMAND, CMD_RELEASE);
+  endtask
+
+  // Capture from a chirp placed so that the first sample comes a number of cycles before the stop, or in its own
+  // cycle. Gap is the stop cycle less the first sample's cycle as measured on the pin, or -1 when the pin gives
+  // only a range or the stop came first.
+  task automatic capture_before_stop(input int buffer, input int lead, output int first_sample, output int gap);
+    string context_text;
+    real   decode_ns;
+    int    decode_cycle;
+    int    rise;
+    int    chirp_cycle;
+    int    start_word;
+    int    stop_cycle;
+
+    context_text = $sformatf("H %0d, buffer %0d, first sample about %0d cycles before the stop", tone_half(), buffer,
+                             lead);
+    first_sample = -1;
+    gap = -1;
+    apb_write(ADDR_CTRL, 32'h3);
+    core_wait(random_range(60, 80));
+    apb_write(ADDR_COMMAND, CMD_CAPTURE_CHIRP);
+    pclk_wait(8);
+    plan_stop(context_text, decode_cycle, decode_ns, rise);
+
+    // The chirp word's CIC output is due five cycles after it, and the stop one cycle before the pin shows it
+    chirp_cycle = decode_cycle + stop_latency - 6 - lead;
+    if (chirp_cycle < cycle + 2)
+      fail($sformatf("%s: chirp for cycle %0d planned in cycle %0d", context_text, chirp_cycle, cycle));
+    placed_chirps[chirp_cycle] = 1'b1;
+    stop_at_plan(32'h1, decode_ns, context_text, decode_cycle);
+
+    wait_buffer_state(buffer, 2, 900, context_text);
+    check_capture(buffer, chirp_cycle + 1, context_text, start_word);
+    if (start_word < 0)
+      return;
+    expect_equal($sformatf("%s: newest word of the first sample", context_text), start_word, chirp_cycle + 1);
+    first_sample = start_word + 4;
+    stop_cycle = measure_stop(decode_cycle, rise, context_text);
+    if (stop_cycle < 0)
+      return;
+    gap = stop_cycle - first_sample;
+    $display("[%0d] %s: tone stops in cycle %0d, first sample in cycle %0d, %0d cycles %s the stop", cycle,
+             context_text, stop_cycle, first_sample, gap < 0 ? -gap : gap, gap < 0 ? "after" : "before");
+    if (gap < 0)
+      gap = -1;
+  endtask
+
+  // Capture into both buffers with a stop in each capture, holding buffer 0 full while buffer 1 fills, then replay
+  // each and note where its first sample fell against the stop
+  task automatic stop_pair(input int lead0, input int lead1);
+    int lead [2];
+    int first_sample [2];
+    int gap [2];
+    lead = '{lead0, lead1};
+    for (int buffer = 0; buffer < 2; buffer++)
+      capture_before_stop(buffer, lead[buffer], first_sample[buffer], gap[buffer]);
+
+    for (int buffer = 0; buffer < 2; buffer++)
+      if (first_sample[buffer] >= 0) begin
+        string context_text;
+        if (gap[buffer] < 0) begin
+          context_text = $sformatf("replay of buffer %0d, first sample in cycle %0d", buffer, first_sample[buffer]);
+        end else begin
+          context_text = $sformatf("replay of buffer %0d, %0d cycles before the stop", buffer, gap[buffer]);
+          if (gap[buffer] <= STOP_FAR_LAST)
+            gap_covered[buffer][gap[buffer]] = 1'b1;
+        end
+        replay_in_tail(buffer, first_sample[buffer], context_text);
+      end
+    apb_write(ADDR_COMMAND, CMD_RELEASE);
+    apb_write(ADDR_COMMAND, CMD_RELEASE | 32'h100);
+  endtask
+
+  function automatic bit gap_reached(int buffer, int first, int last);
+    for (int gap = first; gap <= last; gap++)
+      if (gap_covered[buffer][gap])
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  function automatic bit gaps_complete();
+    for (int buffer = 0; buffer < 2; buffer++)
+      if (!gap_covered[buffer][STOP_EDGE_GAP] || !gap_reached(buffer, STOP_FAR_FIRST, STOP_FAR_LAST))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Aim a capture at a gap that the buffer still lacks, the edge one first
+  function automatic int next_lead(int buffer);
+    if (!gap_covered[buffer][STOP_EDGE_GAP])
+      return STOP_EDGE_GAP;
+    if (!gap_reached(buffer, STOP_FAR_FIRST, STOP_FAR_LAST))
+      return random_range(STOP_FAR_FIRST, STOP_FAR_LAST);
+    return random_range(0, STOP_FAR_LAST);
+  endfunction
+
+  // Stop the tone in the first sample's cycle or a few cycles after it, in both buffers, for one tone setting.
+  // A gap of STOP_EDGE_GAP puts the first sample in the cycle in which the core's copy of CTRL.tone_enable first
+  // reads 0, so the tone still runs for that sample and stops from the next.
+  task automatic stop_sweep(input int half, input logic [31:0] delays);
+    int far [2];
+    int side;
+    trim_watch = 1'b0;
+    apb_write(ADDR_TONE, 32'(half));
+    apb_write(ADDR_REF_DELAY, delays);
+    core_wait(32);
+    trim_watch = 1'b1;
+    $display("[%0d] phase: H %0d, REF_DELAY 0x%08h, tone stopped 0 to %0d cycles after the first sample of a %s",
+             cycle, half, delays, STOP_FAR_LAST, "capture in each buffer, each replayed");
+    foreach (gap_covered[buffer, gap])
+      gap_covered[buffer][gap] = 1'b0;
+
+    // Aim each buffer at the edge gap once with the other buffer far from the stop
+    for (int buffer = 0; buffer < 2; buffer++)
+      far[buffer] = random_range(STOP_FAR_FIRST, STOP_FAR_LAST);
+    stop_pair(STOP_EDGE_GAP, far[1]);
+    stop_pair(far[0], STOP_EDGE_GAP);
+
+    // Take the cycles on either side of the edge, one in each buffer
+    side = 2 * random_range(0, 1);
+    stop_pair(STOP_EDGE_GAP - 1 + side, STOP_EDGE_GAP + 1 - side);
+
+    // Add pairs while a buffer lacks a gap
+    for (int extra = 0; extra < STOP_GAP_PAIRS && !gaps_complete(); extra++)
+      stop_pair(next_lead(0), next_lead(1));
+
+    for (int buffer = 0; buffer < 2; buffer++) begin
+      string reached;
+      string setting;
+      reached = "";
+      for (int gap = 0; gap <= STOP_FAR_LAST; gap++)
+        if (gap_covered[buffer][gap])
+          reached = $sformatf("%s %0d", reached, gap);
+      $display("[%0d] H %0d, buffer %0d replayed with first samples at%s cycles before a stop", cycle, half,
+               buffer, reached);
+      setting = $sformatf("H %0d, REF_DELAY 0x%08h", half, delays);
+      if (!gap_covered[buffer][STOP_EDGE_GAP])
+        fail($sformatf("%s: gap %0d missing in buffer %0d, no capture had its first sample exactly %0d %s", setting,
+                       STOP_EDGE_GAP, buffer, STOP_EDGE_GAP, "cycle before a stop"));
+      if (!gap_reached(buffer, STOP_FAR_FIRST, STOP_FAR_LAST))
+        fail($sformatf("%s: gap %0d to %0d missing in buffer %0d, no capture had its first sample %0d to %0d %s",
+                       setting, STOP_FAR_FIRST, STOP_FAR_LAST, buffer, STOP_FAR_FIRST, STOP_FAR_LAST,
+                       "cycles before a stop"));
+    end
+  endtask
+
+  // Stop the tone while a capture fills, late in it and just after its first sample
+  task automatic stops_in_capture();
+    stop_late_in_capture();
+    stop_sweep(CAPTURE_STOP_HALF, CAPTURE_STOP_DELAYS);
+
+    // Put fb1 at a delay of 0, whose reference has no tail and reads 0 from the first stopped cycle
+    stop_sweep(10, 32'h7A0B_0700);
+  endtask
+
+  task automatic run_tone_stop();
+    int off_from;
+    int tone_on_at;
+    int updates_before;
+    int old_before;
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
+    // Sweep the distance with the delays rising from fb1 to eld, then with eld on the shortest delay
+    zero_mean_words = 1'b1;
+    tail_sweep(32'h0C08_0402, STOP_FARTHEST);
+    tail_sweep(32'h0204_080C, 7);
+    stops_in_capture();
+    trim_watch = 1'b0;
+    zero_mean_words = 1'b0;
+    $display("[%0d] tone stop: %0d updates predicted, %0d on the old tone after a stop, %0d missed", cycle,
+             trim_watch_updates, old_tone_updates, trim_watch_misses);
+  endtask
+
+  // ------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------
 
@@ -3731,6 +4665,8 @@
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
