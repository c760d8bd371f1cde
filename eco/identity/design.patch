--- a/design.json
+++ b/design.json
@@ -1,28 +1,28 @@
 {
   "top": "prc",
   "files": [
-    "build/prc_eco/src/rtl/prc_sync2.sv",
-    "build/prc_eco/src/rtl/prc_clock_gate.sv",
-    "build/prc_eco/src/rtl/prc_sram_256x128.sv",
-    "build/prc_eco/src/rtl/prc_sram_256x64.sv",
-    "build/prc_eco/src/rtl/prc_reset_sync.sv",
-    "build/prc_eco/src/rtl/prc_trig_table.sv",
-    "build/prc_eco/src/rtl/prc_norm_table.sv",
-    "build/prc_eco/src/rtl/prc_alloc_table.sv",
-    "build/prc_eco/src/rtl/prc_beam_search.sv",
-    "build/prc_eco/src/rtl/prc_channel_store.sv",
-    "build/prc_eco/src/rtl/prc_coef_store.sv",
-    "build/prc_eco/src/rtl/prc_combiner.sv",
-    "build/prc_eco/src/rtl/prc_control.sv",
-    "build/prc_eco/src/rtl/prc_csi_intake.sv",
-    "build/prc_eco/src/rtl/prc_lane.sv",
-    "build/prc_eco/src/rtl/prc_layer_buffer.sv",
-    "build/prc_eco/src/rtl/prc_output_stage.sv",
-    "build/prc_eco/src/rtl/prc_precoder.sv",
-    "build/prc_eco/src/rtl/prc_report_decoder.sv",
-    "build/prc_eco/src/rtl/prc_sequencer.sv",
-    "build/prc_eco/src/rtl/prc_weight_loader.sv",
-    "build/prc_eco/src/rtl/prc.sv"
+    "build/prc_1500_metal/src/rtl/prc_sync2.sv",
+    "build/prc_1500_metal/src/rtl/prc_clock_gate.sv",
+    "build/prc_1500_metal/src/rtl/prc_sram_256x128.sv",
+    "build/prc_1500_metal/src/rtl/prc_sram_256x64.sv",
+    "build/prc_1500_metal/src/rtl/prc_reset_sync.sv",
+    "build/prc_1500_metal/src/rtl/prc_trig_table.sv",
+    "build/prc_1500_metal/src/rtl/prc_norm_table.sv",
+    "build/prc_1500_metal/src/rtl/prc_alloc_table.sv",
+    "build/prc_1500_metal/src/rtl/prc_beam_search.sv",
+    "build/prc_1500_metal/src/rtl/prc_channel_store.sv",
+    "build/prc_1500_metal/src/rtl/prc_coef_store.sv",
+    "build/prc_1500_metal/src/rtl/prc_combiner.sv",
+    "build/prc_1500_metal/src/rtl/prc_control.sv",
+    "build/prc_1500_metal/src/rtl/prc_csi_intake.sv",
+    "build/prc_1500_metal/src/rtl/prc_lane.sv",
+    "build/prc_1500_metal/src/rtl/prc_layer_buffer.sv",
+    "build/prc_1500_metal/src/rtl/prc_output_stage.sv",
+    "build/prc_1500_metal/src/rtl/prc_precoder.sv",
+    "build/prc_1500_metal/src/rtl/prc_report_decoder.sv",
+    "build/prc_1500_metal/src/rtl/prc_sequencer.sv",
+    "build/prc_1500_metal/src/rtl/prc_weight_loader.sv",
+    "build/prc_1500_metal/src/rtl/prc.sv"
   ],
   "inc": [],
   "clocks": [
@@ -52,11 +52,11 @@
   "bench": {
     "top": "prc_tb",
     "files": [
-      "build/prc_eco/src/tb/prc_tb.sv"
+      "build/prc_1500_metal/src/tb/prc_tb.sv"
     ],
     "inc": [],
     "data": [
-      "build/prc_eco/src/tests/cases"
+      "build/prc_1500_metal/src/tests/cases"
     ],
     "seconds": 40,
     "plusargs": [
@@ -75,7 +75,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "build/prc_eco/src/model/prc_model.py",
+  "model": "build/prc_1500_metal/src/model/prc_model.py",
   "macros": [
     "fakeram_256x128",
     "fakeram_256x64"
