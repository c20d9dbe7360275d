--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -70,7 +70,7 @@
   logic        decode_error;
   logic        pclk_write;
 
-  logic [2:0]  ctrl;
+  logic [3:0]  ctrl;
   logic [11:0] tone_half_period;
   logic [31:0] ref_delay;
   logic [3:0]  lms_step;
@@ -119,7 +119,7 @@
           read_only = 1'b1;
         end
         WordCtrl: begin
-          current_value[2:0] = ctrl;
+          current_value[3:0] = ctrl;
           core_access = pwrite;
         end
         WordTone: begin
@@ -260,7 +260,7 @@
   // Write the pclk registers
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ctrl <= 3'b0;
+      ctrl <= 4'b0;
       tone_half_period <= 12'd64;
       ref_delay <= 32'b0;
       lms_step <= 4'd1;
@@ -274,7 +274,7 @@
     end else if (pclk_write) begin
       case (word)
         WordCtrl: begin
-          ctrl <= merged_value[2:0];
+          ctrl <= merged_value[3:0];
         end
         WordTone: begin
           tone_half_period <= merged_value[11:0];
@@ -363,7 +363,7 @@
       end
       default: begin
         resend_word = WordCtrl;
-        resend_data[2:0] = ctrl;
+        resend_data[3:0] = ctrl;
       end
     endcase
   end
--- a/rtl/core_regs.sv
+++ b/rtl/core_regs.sv
@@ -31,6 +31,8 @@
   output logic        cfg_lms_enable,
   output logic        cfg_tone_enable,
   output logic        cfg_monitor_enable,
+  output logic        cfg_monitor_any_sign,
+  output logic        monitor_rule_change,
   output logic [11:0] cfg_tone_half_period,
   output logic [7:0]  cfg_ref_delay_fb1,
   output logic [7:0]  cfg_ref_delay_fb2,
@@ -85,6 +87,7 @@
   logic [31:0] register_data;
   logic        command_pending;
   logic        read_pending;
+  logic        ctrl_load;
 
   // Decode the request
   assign config_write = request_write && (request_address >= WordCtrl) && (request_address <= WordCoefLoadB);
@@ -94,6 +97,10 @@
   assign window_read = !request_write && request_address[9];
   assign known_request = config_write || command_write || register_read || window_read;
 
+  // Flag a change of the run rule at the load of CTRL
+  assign ctrl_load = take && config_write && (request_address == WordCtrl);
+  assign monitor_rule_change = ctrl_load && (request_data[3] != cfg_monitor_any_sign);
+
   // Select the register read data
   always_comb begin
     register_data = 32'b0;
@@ -148,6 +155,7 @@
       cfg_lms_enable <= 1'b0;
       cfg_tone_enable <= 1'b0;
       cfg_monitor_enable <= 1'b0;
+      cfg_monitor_any_sign <= 1'b0;
       cfg_tone_half_period <= 12'd64;
       cfg_ref_delay_fb1 <= 8'd0;
       cfg_ref_delay_fb2 <= 8'd0;
@@ -167,6 +175,7 @@
           cfg_lms_enable <= request_data[0];
           cfg_tone_enable <= request_data[1];
           cfg_monitor_enable <= request_data[2];
+          cfg_monitor_any_sign <= request_data[3];
         end
         WordTone: begin
           cfg_tone_half_period <= request_data[11:0];
--- a/rtl/sdadc_dbe.sv
+++ b/rtl/sdadc_dbe.sv
@@ -97,6 +97,8 @@
   logic        cfg_lms_enable;
   logic        cfg_tone_enable;
   logic        cfg_monitor_enable;
+  logic        cfg_monitor_any_sign;
+  logic        monitor_rule_change;
   logic [11:0] cfg_tone_half_period;
   logic [7:0]  cfg_ref_delay_fb1;
   logic [7:0]  cfg_ref_delay_fb2;
@@ -348,6 +350,8 @@
     .rst_n                (core_rst_n),
     .sample_word          (sample_word),
     .cfg_monitor_enable   (cfg_monitor_enable),
+    .cfg_monitor_any_sign (cfg_monitor_any_sign),
+    .monitor_rule_change  (monitor_rule_change),
     .cfg_mon_threshold    (cfg_mon_threshold),
     .cfg_mon_reset_length (cfg_mon_reset_length),
     .cfg_mon_holdoff      (cfg_mon_holdoff),
@@ -473,6 +477,8 @@
     .cfg_lms_enable       (cfg_lms_enable),
     .cfg_tone_enable      (cfg_tone_enable),
     .cfg_monitor_enable   (cfg_monitor_enable),
+    .cfg_monitor_any_sign (cfg_monitor_any_sign),
+    .monitor_rule_change  (monitor_rule_change),
     .cfg_tone_half_period (cfg_tone_half_period),
     .cfg_ref_delay_fb1    (cfg_ref_delay_fb1),
     .cfg_ref_delay_fb2    (cfg_ref_delay_fb2),
--- a/rtl/stab_mon.sv
+++ b/rtl/stab_mon.sv
@@ -5,6 +5,8 @@
   input  logic        rst_n,
   input  logic [31:0] sample_word,
   input  logic        cfg_monitor_enable,
+  input  logic        cfg_monitor_any_sign,
+  input  logic        monitor_rule_change,
   input  logic [7:0]  cfg_mon_threshold,
   input  logic [7:0]  cfg_mon_reset_length,
   input  logic [15:0] cfg_mon_holdoff,
@@ -18,6 +20,8 @@
 
   logic [7:0]  positive;
   logic [7:0]  negative;
+  logic [7:0]  full_scale;
+  logic [7:0]  trailing;
   logic [7:0]  run_length;
   logic        run_sign;
   logic [7:0]  continues;
@@ -47,11 +51,16 @@
     end
   end
 
+  assign full_scale = positive | negative;
+
   assign examine = cfg_monitor_enable & ~lms_frozen & ~hit_q;
 
   // Count the samples that continue the run from the previous word
   always_comb begin
     continues = run_sign ? negative : positive;
+    if (cfg_monitor_any_sign) begin
+      continues = full_scale;
+    end
     lead_count = 4'd0;
     for (int i = 7; i >= 0; i--) begin
       if (!continues[i]) begin
@@ -75,7 +84,8 @@
     logic [8-length:0] window;
 
     for (genvar start = 0; start + length <= 8; start++) begin : g_start
-      assign window[start] = (&positive[start +: length]) | (&negative[start +: length]);
+      assign window[start] = cfg_monitor_any_sign ? &full_scale[start +: length]
+                                                  : (&positive[start +: length]) | (&negative[start +: length]);
     end
 
     assign run_exists[length] = |window;
@@ -96,26 +106,31 @@
   // Carry the trailing run into the next word
   always_comb begin
     trail_sign = negative[7];
+    trailing = trail_sign ? negative : positive;
+    if (cfg_monitor_any_sign) begin
+      trailing = full_scale;
+    end
     trail_count = 4'd0;
     for (int i = 0; i < 8; i++) begin
-      if (trail_sign ? !negative[i] : !positive[i]) begin
+      if (!trailing[i]) begin
         trail_count = 4'(7 - i);
       end
     end
-    if (trail_sign ? &negative : &positive) begin
+    if (&trailing) begin
       trail_count = 4'd8;
     end
     extended_wide = {1'b0, run_length} + 9'd8;
     run_sign_next = trail_sign;
-    if (trail_count == 4'd8 && run_length != 8'd0 && trail_sign == run_sign) begin
+    if (trail_count == 4'd8 && run_length != 8'd0 && (cfg_monitor_any_sign || trail_sign == run_sign)) begin
       run_length_next = extended_wide[8] ? 8'd255 : extended_wide[7:0];
     end else begin
       run_length_next = {4'd0, trail_count};
     end
   end
 
+  // Clear the run when the rule changes, so that no run mixes the two rules
   always_ff @(posedge clk) begin
-    if (!rst_n || !examine) begin
+    if (!rst_n || !examine || monitor_rule_change) begin
       run_length <= 8'd0;
     end else begin
       run_length <= run_length_next;
