--- a/rtl/pfl_core_counters.sv
+++ b/rtl/pfl_core_counters.sv
@@ -24,6 +24,9 @@
 
   localparam int NUM_COUNTERS = 7;
 
+  // Error counters stop at all ones, traffic counters wrap
+  localparam logic [NUM_COUNTERS-1:0] SATURATING = 7'b111_1100;
+
   function automatic logic [3:0] ones(input logic [NUM_TILES-1:0] bits);
     logic [3:0] total;
     total = 4'd0;
@@ -78,7 +81,7 @@
     end
   end
 
-  // Wrapping counters, with the carry out of the low four bits registered
+  // Counters with the carry out of the low four bits registered
   logic [NUM_COUNTERS-1:0][15:0] count;
 
   for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : gen_counter
@@ -88,10 +91,15 @@
     logic [11:0] high_q;
     logic [4:0]  low_sum;
     logic [11:0] high_next;
+    logic        saturate;
 
     assign low_sum = {1'b0, low_q} + {1'b0, increment[counter]};
     assign high_next = high_q + 12'(carry_q);
 
+    // A carry out of the low part while the high part is all ones would pass 0xFFFF.
+    // No carry is registered then, so the high part never wraps either.
+    assign saturate = SATURATING[counter] & (&high_next) & low_sum[4];
+
     pfl_clock_gate u_gate (
       .clk      (clk),
       .enable   ((increment[counter] != 4'd0) | carry_q | rst),
@@ -105,8 +113,8 @@
         carry_q <= 1'b0;
         high_q <= 12'd0;
       end else begin
-        low_q <= low_sum[3:0];
-        carry_q <= low_sum[4];
+        low_q <= saturate ? 4'hF : low_sum[3:0];
+        carry_q <= low_sum[4] & ~saturate;
         high_q <= high_next;
       end
     end
