--- a/tb/pfl_top_tb.sv
+++ b/tb/pfl_top_tb.sv
@@ -12,7 +12,7 @@
 `endif
 
   // Table sizes
-  localparam int MAX_ENTRIES = 16384;
+  localparam int MAX_ENTRIES = 65536;
   localparam int MAX_REGIONS = 1024;
   localparam int MAX_EXPECT = 65536;
   localparam int INFO_WORDS = 320;
@@ -58,6 +58,10 @@
   localparam logic [31:0] UNCHECKED = 32'hFFFF_FFFF;
   localparam logic [31:0] BURST_DROPS = 32'hFFFF_FFFE;
 
+  // REGIONS_IN and RECORDS_OUT wrap, the error counters after them stop at 0xFFFF
+  localparam logic [31:0] COUNTER_MAX = 32'hFFFF;
+  localparam int FIRST_ERROR_COUNTER = 2;
+
   // Register map
   localparam logic [11:0] ADDR_THR_EM = 12'h000;
   localparam logic [11:0] ADDR_THR_HAD = 12'h004;
@@ -901,6 +905,12 @@
     endcase
   endfunction
 
+  function automatic logic [31:0] expected_count(int i, logic [31:0] count);
+    if (i < FIRST_ERROR_COUNTER)
+      return count & COUNTER_MAX;
+    return count > COUNTER_MAX ? COUNTER_MAX : count;
+  endfunction
+
   task automatic check_counters(int marker);
     logic [31:0] want;
     bit quiet;
@@ -925,16 +935,16 @@
       end
       if (i == 0 && info_mem[MARKER_BASE + 8*marker + 3] == BURST_DROPS)
         continue;
-      if (counter_value[i] != (want & 32'hFFFF))
-        fail($sformatf("%s is %0d, expected %0d", counter_name(i), counter_value[i], want & 32'hFFFF));
+      if (counter_value[i] != expected_count(i, want))
+        fail($sformatf("%s is %0d, expected %0d", counter_name(i), counter_value[i], expected_count(i, want)));
     end
     if (counter_value[1] > counter_value[0])
       fail($sformatf("RECORDS_OUT %0d above REGIONS_IN %0d", counter_value[1], counter_value[0]));
     if (quiet) begin
-      if (counter_value[1] != 32'(records_since_reset & 16'hFFFF))
+      if (counter_value[1] != expected_count(1, records_since_reset))
         fail($sformatf("RECORDS_OUT %0d, but %0d records came out since the last core reset", counter_value[1],
                        records_since_reset));
-      if (counter_value[6] != 32'(bad_words_since_reset & 16'hFFFF))
+      if (counter_value[6] != expected_count(6, bad_words_since_reset))
         fail($sformatf("PARITY_OUTPUT %0d, but %0d words failed parity on cand since the last core reset",
                        counter_value[6], bad_words_since_reset));
     end
@@ -970,7 +980,8 @@
   task automatic load_vectors();
     int fd;
     string path;
-    case_dir = NUM_TRACKS == 14 ? "tests/cases/top/" : $sformatf("tests/cases/top/n%0d/", NUM_TRACKS);
+    case_dir = NUM_TRACKS == 14 ? "build/pfl_top_eco/src/tests/cases/top/" :
+                                  $sformatf("build/pfl_top_eco/src/tests/cases/top/n%0d/", NUM_TRACKS);
     void'($value$plusargs("cases=%s", case_dir));
     foreach (info_mem[i])
       info_mem[i] = '0;
@@ -994,7 +1005,7 @@
       path = {case_dir, test_name, "_", path_kinds[k], ".hex"};
       fd = $fopen(path, "r");
       if (fd == 0) begin
-        $display("BENCH FAIL: cannot open %s (run python3 model/gen_top_vectors.py)", path);
+        $display("BENCH FAIL: cannot open %s (run make eco-sources)", path);
         $fatal(1, "missing vectors");
       end
       $fclose(fd);
@@ -1417,6 +1428,65 @@
     release_hold();
   endtask
 
+  // FRAMING_ERRORS stops at 0xFFFF: snapshots on the way never fall, increments that reach the top or
+  // arrive there leave it at 0xFFFF, and a core reset clears it
+  task automatic check_rising(inout logic [31:0] seen, input int marker);
+    if (counter_value[2] < seen)
+      fail($sformatf("FRAMING_ERRORS fell from %0d to %0d at marker %0d", seen, counter_value[2], marker));
+    seen = counter_value[2];
+  endtask
+
+  task automatic test_saturation();
+    logic [31:0] seen;
+    logic [31:0] low;
+    logic [31:0] high;
+    start_up();
+    release_hold();
+    wait_marker(2);
+    check_counters(2);
+    seen = counter_value[2];
+    release_hold();
+
+    // Half-way, while stray beats arrive
+    wait_marker(3);
+    snapshot();
+    low = info_mem[MARKER_BASE + 8*3 + 2];
+    high = info_mem[MARKER_BASE + 8*4 + 2];
+    $display("  FRAMING_ERRORS half-way: %0d, between %0d and %0d", counter_value[2], low, high);
+    if (counter_value[2] < low || counter_value[2] > high)
+      fail($sformatf("FRAMING_ERRORS is %0d half-way, expected %0d to %0d", counter_value[2], low, high));
+    check_rising(seen, 3);
+
+    // Just below the top, then twice at it while errors keep arriving, then held there
+    wait_marker(4);
+    check_counters(4);
+    check_rising(seen, 4);
+    release_hold();
+    wait_marker(5);
+    check_counters(5);
+    check_rising(seen, 5);
+    snapshot();
+    if (counter_value[2] != COUNTER_MAX)
+      fail($sformatf("FRAMING_ERRORS is %0d in the second snapshot at the top", counter_value[2]));
+    wait_marker(6);
+    check_counters(6);
+    check_rising(seen, 6);
+    release_hold();
+    wait_marker(7);
+    check_counters(7);
+    release_hold();
+
+    // Zero after the core reset, before and after a snapshot, then counting again
+    wait_marker(8);
+    wait_apply_idle();
+    apb_expect(ADDR_COUNTERS + 12'h8, 32'd0, "FRAMING_ERRORS after the core reset");
+    check_counters(8);
+    release_hold();
+    wait_marker(9);
+    check_counters(9);
+    release_hold();
+  endtask
+
   // Event throughput
   task automatic report_event_cycles();
     int events;
@@ -1534,6 +1604,7 @@
       "registers": test_registers();
       "link": test_link();
       "drain": test_drain();
+      "saturation": test_saturation();
       default: begin
         $display("BENCH FAIL: unknown test %s", test_name);
         $fatal(1, "unknown test");
