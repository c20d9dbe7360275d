--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -47,7 +47,7 @@
   localparam logic [9:0] WordCoefA = 10'h00E;
   localparam logic [9:0] WordCoefB = 10'h00F;
 
-  localparam logic [31:0] IdValue = 32'h4442_4501;
+  localparam logic [31:0] IdValue = 32'h4442_4502;
 
   typedef enum logic [1:0] {
     StateIdle,
--- a/rtl/mod_if.sv
+++ b/rtl/mod_if.sv
@@ -53,7 +53,9 @@
       trim_eld_q <= TRIM_MIDSCALE;
     end else begin
       mod_reset_q <= mod_reset_request;
-      mod_tone_q <= tone_bit;
+      // Keep the tone low from the edge on which mod_reset rises to one cycle after it falls. Without the second
+      // term, a reset of one cycle would let the tone bit from before the restart through after it.
+      mod_tone_q <= tone_bit && !mod_reset_request && !mod_reset_q;
       trim_fb1_q <= trim_fb1;
       trim_fb2_q <= trim_fb2;
       trim_fb3_q <= trim_fb3;
--- a/rtl/sdadc_dbe.sv
+++ b/rtl/sdadc_dbe.sv
@@ -308,6 +308,7 @@
     .cfg_ref_delay_fb2    (cfg_ref_delay_fb2),
     .cfg_ref_delay_fb3    (cfg_ref_delay_fb3),
     .cfg_ref_delay_eld    (cfg_ref_delay_eld),
+    .mod_reset_request    (mod_reset_request),
     .phase_save           (phase_save),
     .phase_save_slot      (phase_save_slot),
     .replay_load          (replay_load),
--- a/rtl/tone_gen.sv
+++ b/rtl/tone_gen.sv
@@ -10,6 +10,7 @@
   input  logic [7:0]  cfg_ref_delay_fb2,
   input  logic [7:0]  cfg_ref_delay_fb3,
   input  logic [7:0]  cfg_ref_delay_eld,
+  input  logic        mod_reset_request,
   input  logic        phase_save,
   input  logic        phase_save_slot,
   input  logic        replay_load,
@@ -102,11 +103,13 @@
     end
   end
 
+  // Drop active while a modulator reset is requested. The generator then restarts in every cycle in which mod_reset
+  // is high, and phase 0 is in place in the cycle in which mod_reset falls.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       active <= 1'b0;
     end else begin
-      active <= run;
+      active <= run && !mod_reset_request;
     end
   end
 
