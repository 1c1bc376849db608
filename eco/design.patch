diff --git a/design.json b/design.json
index 1045410..ad0d2ef 100644
--- a/design.json
+++ b/design.json
@@ -1,34 +1,34 @@
 {
   "top": "ofdr_chip",
   "files": [
-    "rtl/sync_2ff.sv",
-    "rtl/clk_gate.sv",
-    "rtl/root_gate.sv",
-    "rtl/clk_mux2.sv",
-    "rtl/out_clk_delay.sv",
-    "rtl/clk_rst.sv",
-    "rtl/test_ctrl.sv",
-    "rtl/ram_2p256x32.sv",
-    "rtl/ram_1p1024x32.sv",
-    "rtl/ram_2p512x32.sv",
-    "rtl/mbist.sv",
-    "rtl/carry_save_tree.sv",
-    "rtl/adc_capture.sv",
-    "rtl/sweep_ctrl.sv",
-    "rtl/afe_hilbert.sv",
-    "rtl/afe_cordic.sv",
-    "rtl/lsq_multiplier.sv",
-    "rtl/lsq_norm_table.sv",
-    "rtl/lsq_estimator.sv",
-    "rtl/sweep_corrector.sv",
-    "rtl/resample_gen.sv",
-    "rtl/align_delay.sv",
-    "rtl/farrow_interp.sv",
-    "rtl/out_framer.sv",
-    "rtl/spi_slave.sv",
-    "rtl/reg_file.sv",
-    "rtl/ofdr_core.sv",
-    "rtl/ofdr_chip.sv"
+    "build/rev2/rtl/sync_2ff.sv",
+    "build/rev2/rtl/clk_gate.sv",
+    "build/rev2/rtl/root_gate.sv",
+    "build/rev2/rtl/clk_mux2.sv",
+    "build/rev2/rtl/out_clk_delay.sv",
+    "build/rev2/rtl/clk_rst.sv",
+    "build/rev2/rtl/test_ctrl.sv",
+    "build/rev2/rtl/ram_2p256x32.sv",
+    "build/rev2/rtl/ram_1p1024x32.sv",
+    "build/rev2/rtl/ram_2p512x32.sv",
+    "build/rev2/rtl/mbist.sv",
+    "build/rev2/rtl/carry_save_tree.sv",
+    "build/rev2/rtl/adc_capture.sv",
+    "build/rev2/rtl/sweep_ctrl.sv",
+    "build/rev2/rtl/afe_hilbert.sv",
+    "build/rev2/rtl/afe_cordic.sv",
+    "build/rev2/rtl/lsq_multiplier.sv",
+    "build/rev2/rtl/lsq_norm_table.sv",
+    "build/rev2/rtl/lsq_estimator.sv",
+    "build/rev2/rtl/sweep_corrector.sv",
+    "build/rev2/rtl/resample_gen.sv",
+    "build/rev2/rtl/align_delay.sv",
+    "build/rev2/rtl/farrow_interp.sv",
+    "build/rev2/rtl/out_framer.sv",
+    "build/rev2/rtl/spi_slave.sv",
+    "build/rev2/rtl/reg_file.sv",
+    "build/rev2/rtl/ofdr_core.sv",
+    "build/rev2/rtl/ofdr_chip.sv"
   ],
   "inc": [],
   "clocks": [
@@ -51,11 +51,11 @@
   "bench": {
     "top": "ofdr_tb",
     "files": [
-      "tb/ofdr_tb.sv"
+      "build/rev2/tb/ofdr_tb.sv"
     ],
     "inc": [],
     "data": [
-      "tests/cases"
+      "build/rev2/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -74,7 +74,7 @@
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "model/ofdr_model.py",
+  "model": "build/rev2/model/ofdr_model.py",
   "macros": [
     "RM_IHPSG13_2P_256x32_c2_bm_bist",
     "RM_IHPSG13_1P_1024x32_c2_bm_bist",
