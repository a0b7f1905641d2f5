diff -ruN eco_a/tb/sagebrush_red_tb.sv eco_b/tb/sagebrush_red_tb.sv
--- eco_a/tb/sagebrush_red_tb.sv	2026-12-28 09:41:20.053658761 +0000
+++ eco_b/tb/sagebrush_red_tb.sv	2026-12-28 14:35:03.802136887 +0000
@@ -679,7 +679,8 @@
     logic sample_ok;
     logic sts_ok;
     string prefix;
-    prefix = {"tests/cases/", case_name};
+    // the patched copy's cases, which make builds in this folder
+    prefix = {"build/eco/design/tests/cases/", case_name};
     ok = 1'b0;
     u_tap.load({prefix, "_taps.hex"}, tap_ok);
     u_sample.load({prefix, "_samples.hex"}, sample_ok);
