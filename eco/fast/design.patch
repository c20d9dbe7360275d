--- a/design.json	2026-12-27 00:26:00.693032628 +0000
+++ b/design.json	2026-12-27 00:26:00.696194907 +0000
@@ -28,8 +28,8 @@
   "clocks": [
     {
       "port": "clk_core",
-      "period_ns": 12.698,
-      "target_ns": 12.698
+      "period_ns": 11.111,
+      "target_ns": 11.111
     },
     {
       "port": "pclk",
