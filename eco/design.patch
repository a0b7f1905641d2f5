--- eco_a/design.json	2026-12-28 14:53:33.137370398 +0000
+++ eco_b/design.json	2026-12-28 14:53:33.293863230 +0000
@@ -19,6 +19,7 @@
     "rtl/red_residual_file.sv",
     "rtl/red_prefix_adder.sv",
     "rtl/red_recorr_lane.sv",
+    "rtl/red_energy_compare.sv",
     "rtl/red_energy.sv",
     "rtl/sagebrush_red.sv"
   ],
