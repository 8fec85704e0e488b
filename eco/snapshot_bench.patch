--- a/tb/pfl_top_tb.sv
+++ b/tb/pfl_top_tb.sv
@@ -980,8 +980,8 @@ module pfl_top_tb;
   task automatic load_vectors();
     int fd;
     string path;
-    case_dir = NUM_TRACKS == 14 ? "build/pfl_top_eco/src/tests/cases/top/" :
-                                  $sformatf("build/pfl_top_eco/src/tests/cases/top/n%0d/", NUM_TRACKS);
+    case_dir = NUM_TRACKS == 14 ? "build/pfl_top_eco2/src/tests/cases/top/" :
+                                  $sformatf("build/pfl_top_eco2/src/tests/cases/top/n%0d/", NUM_TRACKS);
     void'($value$plusargs("cases=%s", case_dir));
     foreach (info_mem[i])
       info_mem[i] = '0;
@@ -1111,6 +1111,7 @@ module pfl_top_tb;
     if (config_records[1] == 0)
       fail("no record after the short core reset used the applied configuration");
     release_hold();
+    reset_read_rounds(4);
   endtask
 
   task automatic test_apb_reset();
@@ -1487,6 +1488,98 @@ module pfl_top_tb;
     release_hold();
   endtask
 
+  // Counter reads as a core reset begins, in rounds from marker first_marker: REGIONS_IN and RECORDS_OUT read
+  // back to back while rst_n falls at one of eight phases across a read's three pclk cycles and stays low.
+  // Every read that completes without pslverr must return the snapshot from before the reset, and the re-apply
+  // after it clears the snapshot.
+  localparam int RESET_READ_ROUNDS = 8;
+  localparam int RESET_READS = 12;
+  localparam int RESET_LOW_PCLK = 40;
+
+  task automatic reset_read_rounds(int first_marker);
+    logic [31:0] held_count [0:1];
+    logic [31:0] data;
+    logic slverr;
+    real fall_ns;
+    int passed_low;
+    int passed_total;
+    passed_total = 0;
+    for (int round_index = 0; round_index < RESET_READ_ROUNDS; round_index++) begin
+      wait_marker(first_marker + round_index);
+      check_counters(first_marker + round_index);
+      held_count[0] = counter_value[0];
+      held_count[1] = counter_value[1];
+      if (held_count[0] == 0 || held_count[1] == 0)
+        fail($sformatf("round %0d: REGIONS_IN %0d and RECORDS_OUT %0d, expected both above 0", round_index,
+                       held_count[0], held_count[1]));
+
+      // Drop rst_n in the second read, 1.3 to 27.2 ns after the edge that ends its setup cycle
+      fall_ns = 1.3 + 3.7 * round_index;
+      passed_low = 0;
+      @(negedge pclk);
+      fork
+        begin
+          repeat (4) @(posedge pclk);
+          #(fall_ns);
+          script_rst_n = 1'b0;
+          core_reset_begins();
+          repeat (RESET_LOW_PCLK) @(posedge pclk);
+          script_rst_n = 1'b1;
+          core_reset_ends();
+        end
+        begin
+          for (int read = 0; read < RESET_READS; read++) begin
+            psel = 1'b1;
+            penable = 1'b0;
+            pwrite = 1'b0;
+            paddr = ADDR_COUNTERS + 12'(4 * (read % 2));
+            pwdata = 32'd0;
+            @(negedge pclk);
+            penable = 1'b1;
+            @(negedge pclk);
+            data = prdata;
+            slverr = pslverr;
+            if (pready !== 1'b1)
+              fail($sformatf("round %0d: read %0d has pready %b in its second access cycle", round_index, read,
+                             pready));
+            if (slverr === 1'b0 && data !== held_count[read % 2])
+              fail($sformatf("round %0d: %s read %0d returns %0d with rst_n %b, expected %0d from before the reset",
+                             round_index, counter_name(read % 2), read, data, script_rst_n, held_count[read % 2]));
+            if (slverr === 1'b0 && script_rst_n === 1'b0)
+              passed_low++;
+            if (read == RESET_READS - 1 && slverr !== 1'b1)
+              fail($sformatf("round %0d: the last read, well into the core reset, has pslverr %b", round_index,
+                             slverr));
+            @(negedge pclk);
+          end
+          psel = 1'b0;
+          penable = 1'b0;
+        end
+      join
+      passed_total += passed_low;
+      $display("  round %0d: rst_n fell %.1f ns into the second read, %0d reads completed without pslverr while it was low",
+               round_index, fall_ns, passed_low);
+
+      // The re-apply clears the snapshot
+      wait_apply_idle();
+      reapply_line = line_index;
+      apb_expect(ADDR_COUNTERS, 32'd0, "REGIONS_IN after the re-apply");
+      apb_expect(ADDR_COUNTERS + 12'h4, 32'd0, "RECORDS_OUT after the re-apply");
+      release_hold();
+    end
+    if (passed_total == 0)
+      fail("no counter read completed without pslverr while rst_n was low");
+
+    // Counter reads wait for an apply too, since the one that follows a core reset clears the snapshot
+    apb_write(ADDR_CONTROL, 32'h1);
+    apb_read(ADDR_COUNTERS, data, 1'b1);
+    wait_apply_idle();
+    apb_expect(ADDR_COUNTERS, 32'd0, "REGIONS_IN after an apply");
+    wait_marker(first_marker + RESET_READ_ROUNDS);
+    check_counters(first_marker + RESET_READ_ROUNDS);
+    release_hold();
+  endtask
+
   // Event throughput
   task automatic report_event_cycles();
     int events;
--- a/tb/xcheck/pfl_xcheck_tb.sv
+++ b/tb/xcheck/pfl_xcheck_tb.sv
@@ -168,6 +168,20 @@ module pfl_xcheck_tb;
     $display("xcheck: %s: read %0d registers", phase, REGISTERS);
   endtask
 
+  // Once the core has its configuration again, the counters read 0 without pslverr
+  task automatic read_counters();
+    logic [31:0] data;
+    logic        error;
+
+    for (int index = 0; index < 7; index++) begin
+      apb_transfer(1'b0, 12'h040 + 12'(4 * index), 32'd0, data, error);
+      if (data !== 32'd0 || error !== 1'b0)
+        fault($sformatf("counter 0x%03h reads %h with pslverr %b after the re-apply", 12'h040 + 12'(4 * index),
+                        data, error));
+    end
+    $display("xcheck: %s: read the counters after the re-apply", phase);
+  endtask
+
   task automatic release_core();
     @(negedge clk);
     rst_n = 1'b1;
@@ -196,6 +210,7 @@ module pfl_xcheck_tb;
     join
     read_all(1'b1);
     repeat (SETTLE_CYCLES) @(posedge pclk);
+    read_counters();
 
     // Core reset alone, with the APB domain running
     phase = "core reset alone";
@@ -208,6 +223,7 @@ module pfl_xcheck_tb;
     @(posedge pclk);
     read_all(1'b0);
     repeat (SETTLE_CYCLES) @(posedge pclk);
+    read_counters();
 
     // APB reset alone, after new thresholds are written
     phase = "APB reset alone";
