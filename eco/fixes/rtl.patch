--- a/rtl/cdc_bridge.sv
+++ b/rtl/cdc_bridge.sv
@@ -41,9 +41,9 @@
   logic        accept;
   logic        response_error_q;
   logic [31:0] response_data_q;
-  logic [3:0]  event_toggle;
-  logic [3:0]  event_sync;
-  logic [3:0]  event_seen;
+  logic [11:0] event_toggle;
+  logic [11:0] event_sync;
+  logic [11:0] event_seen;
   logic [2:0]  mask_count;
   logic        event_mask;
 
@@ -131,17 +131,34 @@
     end
   end
 
-  // Turn core event pulses into toggles
+  // Step a three-bit Gray code by flipping one bit
+  function automatic logic [2:0] gray_step(logic [2:0] code);
+    if (!(^code)) begin
+      return code ^ 3'b001;
+    end
+    if (code[0]) begin
+      return code ^ 3'b010;
+    end
+    return code ^ 3'b100;
+  endfunction
+
+  // Count each kind of core event in a Gray code of three toggles
+  // Every event flips exactly one toggle, and the code comes back to a value only after eight events. At most four
+  // clk_core cycles fall between two pclk edges, so events of one kind always change the code that pclk samples.
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
-      event_toggle <= 4'b0;
+      event_toggle <= 12'b0;
     end else begin
-      event_toggle <= event_toggle ^ core_event;
+      for (int kind = 0; kind < 4; kind++) begin
+        if (core_event[kind]) begin
+          event_toggle[3*kind +: 3] <= gray_step(event_toggle[3*kind +: 3]);
+        end
+      end
     end
   end
 
   // Synchronize the event toggles into pclk
-  for (genvar index = 0; index < 4; index++) begin : g_event_sync
+  for (genvar index = 0; index < 12; index++) begin : g_event_sync
     cell_sync2 u_sync_event (
       .clk      (pclk),
       .data_in  (event_toggle[index]),
@@ -169,6 +186,8 @@
     event_seen <= event_sync;
   end
 
-  assign event_pulse = (event_sync ^ event_seen) & {4{!event_mask}};
+  for (genvar kind = 0; kind < 4; kind++) begin : g_event_pulse
+    assign event_pulse[kind] = (event_sync[3*kind +: 3] != event_seen[3*kind +: 3]) && !event_mask;
+  end
 
 endmodule
--- a/rtl/tone_gen.sv
+++ b/rtl/tone_gen.sv
@@ -34,7 +34,13 @@
   logic [3:0]         ref_bit;
   logic               run;
   logic               restart;
+  logic               changed;
   logic               step_live;
+  logic               stop_now;
+  logic               stopping;
+  logic [7:0]         stopped_cycles;
+  logic               tail_live;
+  logic [7:0]         tail_index;
   logic signed [13:0] phase_next;
   logic signed [13:0] ref_phase_next [4];
   logic [55:0]        saved_phase0;
@@ -43,12 +49,33 @@
   logic [11:0]        saved_half_period0;
   logic [11:0]        saved_half_period1;
   logic [11:0]        saved_half_period;
+  logic [7:0]         saved_stopped0;
+  logic [7:0]         saved_stopped1;
+  logic [7:0]         saved_stopped;
+  logic [31:0]        saved_delay0;
+  logic [31:0]        saved_delay1;
+  logic [31:0]        saved_delay;
+  logic               capture_live;
+  logic               capture_slot;
+  logic [10:0]        capture_index;
+  logic               stop_seen0;
+  logic               stop_seen1;
+  logic [10:0]        stop_index0;
+  logic [10:0]        stop_index1;
+  logic               saved_stop_seen;
+  logic [10:0]        saved_stop_index;
   logic               save_clk0;
   logic               save_clk1;
   logic signed [13:0] replay_phase [4];
   logic               replay_running;
   logic signed [13:0] replay_half_minus_one;
   logic signed [13:0] replay_last_phase;
+  logic [8:0]         replay_stopped;
+  logic [7:0]         replay_delay [4];
+  logic [10:0]        replay_index;
+  logic               replay_stop_seen;
+  logic [10:0]        replay_stop_index;
+  logic               replay_stop_now;
   logic               replay_clk;
   logic [3:0]         ref_bit_next;
 
@@ -75,16 +102,34 @@
   assign run = cfg_tone_enable && (cfg_tone_half_period != 12'd0);
 
   always_comb begin
-    restart = !active || (cfg_tone_half_period != half_period);
+    changed = (cfg_tone_half_period != half_period);
     for (int k = 0; k < 4; k++) begin
       if (cfg_delay[k] != delay[k]) begin
-        restart = 1'b1;
+        changed = 1'b1;
       end
     end
   end
 
+  assign restart = !active || changed;
   assign step_live = run && !restart;
 
+  // Keep the reference phases stepping after a stop
+  // Each reference follows the tone D_k cycles late, so after tone_enable falls it still carries the old tone for
+  // D_k cycles. A restart, a modulator reset or a new TONE or REF_DELAY ends this tail at once.
+  assign stop_now = active && !run && !changed;
+  assign tail_live = (stop_now || stopping) && !run && !changed;
+  assign tail_index = stop_now ? 8'd0 : stopped_cycles;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stopping <= 1'b0;
+      stopped_cycles <= 8'd0;
+    end else begin
+      stopping <= tail_live && !mod_reset_request && (tail_index != 8'd255);
+      stopped_cycles <= tail_live ? tail_index + 8'd1 : 8'd0;
+    end
+  end
+
   // Step the live phases
   always_comb begin
     phase_next = 14'sd0;
@@ -100,6 +145,10 @@
       for (int k = 0; k < 4; k++) begin
         ref_phase_next[k] = phase_step(ref_phase[k], last_phase);
       end
+    end else if (tail_live) begin
+      for (int k = 0; k < 4; k++) begin
+        ref_phase_next[k] = phase_step(ref_phase[k], last_phase);
+      end
     end
   end
 
@@ -144,17 +193,68 @@
   );
 
   always_ff @(posedge save_clk0) begin
-    saved_half_period0 <= active ? half_period : 12'd0;
+    saved_half_period0 <= (active || stopping) ? half_period : 12'd0;
+    saved_stopped0 <= stopping ? stopped_cycles : 8'd0;
+    saved_delay0 <= {delay[3], delay[2], delay[1], delay[0]};
     saved_phase0 <= {ref_phase[3], ref_phase[2], ref_phase[1], ref_phase[0]};
   end
 
   always_ff @(posedge save_clk1) begin
-    saved_half_period1 <= active ? half_period : 12'd0;
+    saved_half_period1 <= (active || stopping) ? half_period : 12'd0;
+    saved_stopped1 <= stopping ? stopped_cycles : 8'd0;
+    saved_delay1 <= {delay[3], delay[2], delay[1], delay[0]};
     saved_phase1 <= {ref_phase[3], ref_phase[2], ref_phase[1], ref_phase[0]};
   end
 
+  // Follow the capture from its first sample
+  // The save holds the tone of the first sample only, so a stop later in the capture is kept as the index of the
+  // sample in whose cycle it falls. The replay starts the tail at that sample.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      capture_live <= 1'b0;
+    end else if (phase_save) begin
+      capture_live <= 1'b1;
+    end else if (capture_index == 11'd2047) begin
+      capture_live <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (phase_save) begin
+      capture_slot <= phase_save_slot;
+      capture_index <= 11'd1;
+    end else if (capture_live) begin
+      capture_index <= capture_index + 11'd1;
+    end
+  end
+
+  // Record the first stop of each capture
+  always_ff @(posedge clk) begin
+    if (phase_save && !phase_save_slot) begin
+      stop_seen0 <= stop_now;
+      stop_index0 <= 11'd0;
+    end else if (capture_live && !capture_slot && stop_now && !stop_seen0) begin
+      stop_seen0 <= 1'b1;
+      stop_index0 <= capture_index;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (phase_save && phase_save_slot) begin
+      stop_seen1 <= stop_now;
+      stop_index1 <= 11'd0;
+    end else if (capture_live && capture_slot && stop_now && !stop_seen1) begin
+      stop_seen1 <= 1'b1;
+      stop_index1 <= capture_index;
+    end
+  end
+
   assign saved_phase = replay_slot ? saved_phase1 : saved_phase0;
   assign saved_half_period = replay_slot ? saved_half_period1 : saved_half_period0;
+  assign saved_stopped = replay_slot ? saved_stopped1 : saved_stopped0;
+  assign saved_delay = replay_slot ? saved_delay1 : saved_delay0;
+  assign saved_stop_seen = replay_slot ? stop_seen1 : stop_seen0;
+  assign saved_stop_index = replay_slot ? stop_index1 : stop_index0;
 
   // Step the replay phases from the saved ones
   cell_clock_gate u_replay_gate (
@@ -169,26 +269,44 @@
       replay_running <= saved_half_period != 12'd0;
       replay_half_minus_one <= $signed({2'b00, saved_half_period - 12'd1});
       replay_last_phase <= $signed({1'b0, saved_half_period - 12'd1, 1'b1});
+      replay_stopped <= {1'b0, saved_stopped};
+      replay_index <= 11'd0;
+      replay_stop_seen <= saved_stop_seen;
+      replay_stop_index <= saved_stop_index;
       for (int k = 0; k < 4; k++) begin
         replay_phase[k] <= $signed(saved_phase[14*k +: 14]);
+        replay_delay[k] <= saved_delay[8*k +: 8];
       end
     end else if (replay_running) begin
       for (int k = 0; k < 4; k++) begin
         replay_phase[k] <= phase_step(replay_phase[k], replay_last_phase);
       end
+      replay_index <= replay_index + 11'd1;
+      if (replay_stop_now) begin
+        replay_stopped <= 9'd1;
+      end else if (replay_stopped != 9'd0 && replay_stopped != 9'd256) begin
+        replay_stopped <= replay_stopped + 9'd1;
+      end
     end
   end
 
+  // Stop the replayed tone at the sample of the recorded stop
+  assign replay_stop_now = replay_stop_seen && (replay_index == replay_stop_index);
+
   // Register the tone and the references of the next cycle
   always_comb begin
     for (int k = 0; k < 4; k++) begin
       if (replay_load) begin
         ref_bit_next[k] = (saved_half_period != 12'd0)
-            && ($signed(saved_phase[14*k +: 14]) >= $signed({2'b00, saved_half_period}));
+            && ($signed(saved_phase[14*k +: 14]) >= $signed({2'b00, saved_half_period}))
+            && (saved_stopped <= saved_delay[8*k +: 8]);
       end else if (replay_next) begin
-        ref_bit_next[k] = replay_running && next_high(replay_phase[k], replay_last_phase, replay_half_minus_one);
+        ref_bit_next[k] = replay_running && next_high(replay_phase[k], replay_last_phase, replay_half_minus_one)
+            && (replay_stop_now ? (replay_delay[k] != 8'd0)
+                : (replay_stopped == 9'd0 || replay_stopped < {1'b0, replay_delay[k]}));
       end else begin
-        ref_bit_next[k] = step_live && next_high(ref_phase[k], last_phase, half_minus_one);
+        ref_bit_next[k] = next_high(ref_phase[k], last_phase, half_minus_one)
+            && (step_live || (tail_live && tail_index < delay[k]));
       end
     end
   end
