--- a/design.json
+++ b/design.json
@@ -1,26 +1,26 @@
 {
   "top": "epp",
   "files": [
-    "rtl/epp_pkg.sv",
-    "rtl/epp_sync.sv",
-    "rtl/epp_reset_sync.sv",
-    "rtl/epp_clock_gate.sv",
-    "rtl/epp_sram_sp.sv",
-    "rtl/epp_sram_tp.sv",
-    "rtl/epp_input.sv",
-    "rtl/epp_deskew.sv",
-    "rtl/epp_formatter.sv",
-    "rtl/epp_config_ring.sv",
-    "rtl/epp_residual.sv",
-    "rtl/epp_window.sv",
-    "rtl/epp_matched_filter.sv",
-    "rtl/epp_event_metric.sv",
-    "rtl/epp_cross_matrix.sv",
-    "rtl/epp_syndrome_bins.sv",
-    "rtl/epp_selector.sv",
-    "rtl/epp_corrector.sv",
-    "rtl/epp_write_path.sv",
-    "rtl/epp.sv"
+    "build/eco1/src/rtl/epp_pkg.sv",
+    "build/eco1/src/rtl/epp_sync.sv",
+    "build/eco1/src/rtl/epp_reset_sync.sv",
+    "build/eco1/src/rtl/epp_clock_gate.sv",
+    "build/eco1/src/rtl/epp_sram_sp.sv",
+    "build/eco1/src/rtl/epp_sram_tp.sv",
+    "build/eco1/src/rtl/epp_input.sv",
+    "build/eco1/src/rtl/epp_deskew.sv",
+    "build/eco1/src/rtl/epp_formatter.sv",
+    "build/eco1/src/rtl/epp_config_ring.sv",
+    "build/eco1/src/rtl/epp_residual.sv",
+    "build/eco1/src/rtl/epp_window.sv",
+    "build/eco1/src/rtl/epp_matched_filter.sv",
+    "build/eco1/src/rtl/epp_event_metric.sv",
+    "build/eco1/src/rtl/epp_cross_matrix.sv",
+    "build/eco1/src/rtl/epp_syndrome_bins.sv",
+    "build/eco1/src/rtl/epp_selector.sv",
+    "build/eco1/src/rtl/epp_corrector.sv",
+    "build/eco1/src/rtl/epp_write_path.sv",
+    "build/eco1/src/rtl/epp.sv"
   ],
   "inc": [],
   "clocks": [
@@ -33,20 +33,20 @@
   ],
   "bench": {
     "top": "epp_tb",
-    "files": ["tb/epp_tb.sv"],
+    "files": ["build/eco1/src/tb/epp_tb.sv"],
     "inc": [],
-    "data": ["tests/cases"],
+    "data": ["build/eco1/src/tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+case=workload",
-      "+case=gaps",
-      "+case=selector",
+      "+case=gaps,read_gaps",
+      "+case=selector,back_to_back",
       "+case=deskew_small",
       "+case=deskew_large",
       "+case=alignment",
       "+case=config",
-      "+case=ch_reset",
+      "+case=ch_reset,start_rules",
       "+case=ring_reset",
       "+case=bins,bank_ends",
       "+case=joint_rows,joint_ends",
@@ -54,7 +54,7 @@
     ]
   },
   "spec": "doc/specification.rst",
-  "model": "model/epp_model.py",
+  "model": "build/eco1/src/model/epp_model.py",
   "macros": ["fakeram_256x64", "fakeregfile_128x64"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
