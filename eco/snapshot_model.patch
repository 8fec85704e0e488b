--- a/model/gen_top_vectors.py
+++ b/model/gen_top_vectors.py
@@ -358,7 +358,10 @@ def build_short_core_reset(test):
     test.idle(1)
     test.traffic(6, tracks=1, calo_words=2)
     test.traffic(60)
-    test.finish(3)
+    test.idle(CUT_MARGIN + 400)
+    test.timeline.mark(test.line, 3, hold=True)
+    test.idle(8)
+    reset_read_rounds(test, 4)
 
 
 def build_apb_reset(test):
@@ -799,6 +802,22 @@ def build_saturation(test):
     test.finish(9)
 
 
+# Counter reads as a core reset begins: each round sends a few regions, then the bench snapshots the counters
+# at a hold and resets the core at another pclk phase while it reads them
+RESET_READ_ROUNDS = 8
+
+
+def reset_read_rounds(test, first_marker):
+    for round_index in range(RESET_READ_ROUNDS):
+        test.traffic(4 + round_index % 2)
+        test.idle(CUT_MARGIN)
+        test.timeline.mark(test.line, first_marker + round_index, hold=True)
+        test.timeline.model_resets.append(test.line)
+        test.idle(4)
+    test.traffic(6)
+    test.finish(first_marker + RESET_READ_ROUNDS)
+
+
 BUILDERS = {name: globals()[f"build_{name}"] for name in TESTS}
 
 
