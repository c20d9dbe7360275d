diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv	2026-12-27 00:30:02.200797501 +0000
+++ b/rtl/apb_regs.sv	2026-12-27 00:33:06.209700444 +0000
@@ -47,7 +47,7 @@
   localparam logic [9:0] WordCoefA = 10'h00E;
   localparam logic [9:0] WordCoefB = 10'h00F;
 
-  localparam logic [31:0] IdValue = 32'h4442_4502;
+  localparam logic [31:0] IdValue = 32'h4442_4503;
 
   typedef enum logic [1:0] {
     StateIdle,
diff -ruN a/rtl/decim_ctrl.sv b/rtl/decim_ctrl.sv
--- a/rtl/decim_ctrl.sv	2026-12-27 00:30:02.200260014 +0000
+++ b/rtl/decim_ctrl.sv	2026-12-27 00:33:06.209048974 +0000
@@ -50,7 +50,16 @@
     end
   end
 
-  assign chirp_tag = tag[TAG_LENGTH-1];
+  // Register the tag of the oldest frame
+  // The FIR output comes one cycle after the frame decode, so the tag is taken one cycle late as well. A restart
+  // in the cycle before a tagged output then still finds the tag in place.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      chirp_tag <= 1'b0;
+    end else begin
+      chirp_tag <= tag[TAG_LENGTH-1];
+    end
+  end
 
   // Keep every second CIC sample in hb1 and every second hb1 output in hb2
   assign hb1_keep = frame_cycle[0];
diff -ruN a/rtl/fir_decim.sv b/rtl/fir_decim.sv
--- a/rtl/fir_decim.sv	2026-12-27 00:30:02.200308666 +0000
+++ b/rtl/fir_decim.sv	2026-12-27 00:34:34.414589658 +0000
@@ -57,9 +57,9 @@
 
   logic [1:0]                    select_now [PORTS][2];
   logic [1:0]                    select_delayed1 [PORTS][2];
-  logic [1:0]                    select_delayed2 [PORTS][2];
-  logic [31:0]                   operand_a [PORTS];
-  logic [31:0]                   operand_b [PORTS];
+  logic                          start_next;
+  logic                          sum_enable;
+  logic                          out_enable;
 
   logic signed [FIR_COEF_WIDTH-1:0] coefficients [MACS];
   logic signed [FIR_ACC_WIDTH-1:0]  accumulators [MACS];
@@ -213,33 +213,19 @@
       for (int port = 0; port < PORTS; port++) begin
         for (int word = 0; word < 2; word++) begin
           select_delayed1[port][word] <= SELECT_ZERO;
-          select_delayed2[port][word] <= SELECT_ZERO;
         end
       end
     end else begin
       for (int port = 0; port < PORTS; port++) begin
         for (int word = 0; word < 2; word++) begin
           select_delayed1[port][word] <= select_now[port][word];
-          select_delayed2[port][word] <= select_delayed1[port][word];
         end
       end
     end
   end
 
-  always_comb begin
-    for (int port = 0; port < PORTS; port++) begin
-      case (select_delayed2[port][0])
-        SELECT_MEMORY: operand_a[port] = read_a[port];
-        SELECT_STAGING: operand_a[port] = staging_a;
-        default: operand_a[port] = '0;
-      endcase
-      case (select_delayed2[port][1])
-        SELECT_MEMORY: operand_b[port] = read_b[port];
-        SELECT_STAGING: operand_b[port] = staging_b;
-        default: operand_b[port] = '0;
-      endcase
-    end
-  end
+  // Decode the start of the sum a cycle ahead, for the start register in each MAC
+  assign start_next = (frame == 4'd4);
 
   // Coefficients for the pairs entering the MACs next cycle
   assign coefficient_index = frame - 4'd2;
@@ -259,7 +245,36 @@
   // MAC 2p+q takes u_q from A and u_(3-q) from B on port p
   for (genvar mac = 0; mac < MACS; mac++) begin : g_mac
     localparam int PORT = mac / 2;
-    localparam bit ODD = (mac % 2) == 1;
+    localparam int HALF_A = (mac % 2) * 16;
+    localparam int HALF_B = 16 - HALF_A;
+    localparam bit STAGED_A = (PORT == 0);
+
+    logic               select_memory_a;
+    logic               select_memory_b;
+    logic               select_staging;
+    logic signed [15:0] sample_a;
+    logic signed [15:0] sample_b;
+
+    // Register this MAC's own operand selects
+    // Keep the copies apart in synthesis, because a select shared by two MACs drives 32 operand bits and needs a
+    // buffer tree in front of the pre-add. Port 0 takes the staged word on A and port 1 on B.
+    (* keep *)
+    always_ff @(posedge clk) begin
+      if (clear) begin
+        select_memory_a <= 1'b0;
+        select_memory_b <= 1'b0;
+        select_staging <= 1'b0;
+      end else begin
+        select_memory_a <= (select_delayed1[PORT][0] == SELECT_MEMORY);
+        select_memory_b <= (select_delayed1[PORT][1] == SELECT_MEMORY);
+        select_staging <= (select_delayed1[PORT][STAGED_A ? 0 : 1] == SELECT_STAGING);
+      end
+    end
+
+    assign sample_a = ({16{select_memory_a}} & read_a[PORT][HALF_A +: 16])
+                    | ({16{select_staging && STAGED_A}} & staging_a[HALF_A +: 16]);
+    assign sample_b = ({16{select_memory_b}} & read_b[PORT][HALF_B +: 16])
+                    | ({16{select_staging && !STAGED_A}} & staging_b[HALF_B +: 16]);
 
     fir_mac #(
       .SAMPLE_WIDTH (16),
@@ -270,18 +285,35 @@
       .clk         (clk),
       .rst_n       (rst_n),
       .restart     (restart),
-      .sample_a    (ODD ? operand_a[PORT][31:16] : operand_a[PORT][15:0]),
-      .sample_b    (ODD ? operand_b[PORT][15:0] : operand_b[PORT][31:16]),
+      .sample_a    (sample_a),
+      .sample_b    (sample_b),
       .coefficient (coefficients[mac]),
-      .start       (frame == 4'd4),
+      .start_next  (start_next),
       .accumulator (accumulators[mac])
     );
   end
 
+  // Register the output decodes
+  // The partial-sum stage puts the sums one cycle later than the frame decodes. Registering the decodes keeps the
+  // output exactly one cycle behind, also when a restart moves the frame counter.
+  always_ff @(posedge clk) begin
+    sum_enable <= (frame == 4'd3);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      out_enable <= 1'b0;
+      fir_valid <= 1'b0;
+    end else begin
+      out_enable <= (frame == 4'd4);
+      fir_valid <= out_enable;
+    end
+  end
+
   // Add the four accumulators and round
   cell_clock_gate u_sum_gate (
     .clk         (clk),
-    .enable      (frame == 4'd3),
+    .enable      (sum_enable),
     .test_enable (test_enable),
     .gated_clk   (sum_clock)
   );
@@ -295,7 +327,7 @@
 
   cell_clock_gate u_out_gate (
     .clk         (clk),
-    .enable      (frame == 4'd4),
+    .enable      (out_enable),
     .test_enable (test_enable),
     .gated_clk   (out_clock)
   );
@@ -304,12 +336,4 @@
     fir_data <= FIR_OUT_WIDTH'(total >>> FIR_SHIFT);
   end
 
-  always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      fir_valid <= 1'b0;
-    end else begin
-      fir_valid <= (frame == 4'd4);
-    end
-  end
-
 endmodule
diff -ruN a/rtl/fir_mac.sv b/rtl/fir_mac.sv
--- a/rtl/fir_mac.sv	2026-12-27 00:30:02.200365552 +0000
+++ b/rtl/fir_mac.sv	2026-12-27 00:34:34.415107116 +0000
@@ -4,7 +4,7 @@
   parameter int SAMPLE_WIDTH = 16,
   parameter int PAIR_WIDTH = 17,
   parameter int COEF_WIDTH = 18,
-  parameter int COEF_SPLIT = 9,
+  parameter int PART_WIDTH = 6,
   parameter int ACC_WIDTH = 36
 ) (
   input  logic                         clk,
@@ -13,26 +13,39 @@
   input  logic signed [SAMPLE_WIDTH-1:0] sample_a,
   input  logic signed [SAMPLE_WIDTH-1:0] sample_b,
   input  logic signed [COEF_WIDTH-1:0] coefficient,
-  input  logic                         start,
+  input  logic                         start_next,
   output logic signed [ACC_WIDTH-1:0]  accumulator
 );
 
-  localparam int HIGH_WIDTH = COEF_WIDTH - COEF_SPLIT;
-  localparam int PARTIAL_WIDTH = PAIR_WIDTH + COEF_SPLIT + 1;
+  localparam int HIGH_WIDTH = COEF_WIDTH - 2 * PART_WIDTH;
+  localparam int PARTIAL_WIDTH = PAIR_WIDTH + PART_WIDTH + 1;
+  localparam int PRODUCT_WIDTH = PAIR_WIDTH + COEF_WIDTH;
 
   logic                               clear;
+  logic                               start;
   logic signed [PAIR_WIDTH-1:0]       pair;
   logic signed [HIGH_WIDTH-1:0]       coefficient_high;
-  logic signed [COEF_SPLIT:0]         coefficient_low;
+  logic signed [PART_WIDTH:0]         coefficient_middle;
+  logic signed [PART_WIDTH:0]         coefficient_low;
   logic signed [PARTIAL_WIDTH-1:0]    product_high;
+  logic signed [PARTIAL_WIDTH-1:0]    product_middle;
   logic signed [PARTIAL_WIDTH-1:0]    product_low;
+  logic signed [PRODUCT_WIDTH-1:0]    partial_sum;
   logic signed [ACC_WIDTH-1:0]        base;
 
   assign clear = !rst_n || restart;
 
-  // Split the coefficient so that each half-product fits one cycle
-  assign coefficient_high = coefficient[COEF_WIDTH-1:COEF_SPLIT];
-  assign coefficient_low = {1'b0, coefficient[COEF_SPLIT-1:0]};
+  // Register the start of the sum beside the accumulator
+  // Each MAC keeps its own copy, so that no frame decode reaches an accumulator in the cycle that uses it.
+  (* keep *)
+  always_ff @(posedge clk) begin
+    start <= start_next;
+  end
+
+  // Split the coefficient three ways so that each partial product fits one cycle
+  assign coefficient_high = coefficient[COEF_WIDTH-1:2*PART_WIDTH];
+  assign coefficient_middle = {1'b0, coefficient[2*PART_WIDTH-1:PART_WIDTH]};
+  assign coefficient_low = {1'b0, coefficient[PART_WIDTH-1:0]};
 
   assign base = start ? '0 : accumulator;
 
@@ -40,13 +53,19 @@
     if (clear) begin
       pair <= '0;
       product_high <= '0;
+      product_middle <= '0;
       product_low <= '0;
+      partial_sum <= '0;
       accumulator <= '0;
     end else begin
       pair <= PAIR_WIDTH'(sample_a) + PAIR_WIDTH'(sample_b);
       product_high <= PARTIAL_WIDTH'(pair) * PARTIAL_WIDTH'(coefficient_high);
+      product_middle <= PARTIAL_WIDTH'(pair) * PARTIAL_WIDTH'(coefficient_middle);
       product_low <= PARTIAL_WIDTH'(pair) * PARTIAL_WIDTH'(coefficient_low);
-      accumulator <= base + (ACC_WIDTH'(product_high) <<< COEF_SPLIT) + ACC_WIDTH'(product_low);
+      partial_sum <= (PRODUCT_WIDTH'(product_high) <<< (2 * PART_WIDTH))
+                   + (PRODUCT_WIDTH'(product_middle) <<< PART_WIDTH)
+                   + PRODUCT_WIDTH'(product_low);
+      accumulator <= base + ACC_WIDTH'(partial_sum);
     end
   end
 
