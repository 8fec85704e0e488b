--- a/model/gen_top_vectors.py
+++ b/model/gen_top_vectors.py
@@ -17,7 +17,8 @@ OUTPUT = ROOT / "tests" / "cases" / "top"
 SIZES = (14, 6, 13)
 SMALL_SIZE_TESTS = {6: ("workload", "short_regions"), 13: ("workload", "framing")}
 TESTS = ("workload", "short_regions", "core_reset", "short_core_reset", "apb_reset",
-         "apply", "framing", "parity", "registers", "link", "drain", "saturation")
+         "apply", "framing", "parity", "registers", "link", "drain", "saturation",
+         "reset_read")
 
 # Stream timing, in lines (clk cycles of the stream)
 REGION_PERIOD = 8
@@ -799,6 +800,22 @@ def build_saturation(test):
     test.finish(9)
 
 
+# Counter reads as a core reset begins: each round sends a few regions, then the bench snapshots the counters
+# at a hold and resets the core at another pclk phase while it reads them
+RESET_READ_ROUNDS = 8
+
+
+def build_reset_read(test):
+    for round_index in range(RESET_READ_ROUNDS):
+        test.traffic(4 + round_index % 2)
+        test.idle(CUT_MARGIN)
+        test.timeline.mark(test.line, 2 + round_index, hold=True)
+        test.timeline.model_resets.append(test.line)
+        test.idle(4)
+    test.traffic(6)
+    test.finish(2 + RESET_READ_ROUNDS)
+
+
 BUILDERS = {name: globals()[f"build_{name}"] for name in TESTS}
 
 
