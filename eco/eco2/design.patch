--- a/design.json
+++ b/design.json
@@ -47,7 +47,7 @@
       "+case=alignment",
       "+case=config",
       "+case=ch_reset,start_rules",
-      "+case=ring_reset",
+      "+case=ring_reset,ring_reset_between_edges",
       "+case=bins,bank_ends",
       "+case=joint_rows,joint_ends",
       "+case=deskew_track0"
