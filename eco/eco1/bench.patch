--- a/tb/epp_tb.sv
+++ b/tb/epp_tb.sv
@@ -191,7 +191,7 @@
 
     ok = 1'b1;
     case_name = name;
-    case_dir = {"tests/cases/", case_name, "/"};
+    case_dir = {"build/eco1/src/tests/cases/", case_name, "/"};
     files = '{"meta.hex", "stim.hex", "events.hex", "cfg.hex", "exp_t0.hex", "exp_t1.hex"};
     foreach (files[i])
       if (!file_present({case_dir, files[i]})) begin
