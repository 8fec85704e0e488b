--- a/rtl/pfl_apb.sv
+++ b/rtl/pfl_apb.sv
@@ -137,7 +137,8 @@ module pfl_apb
   assign is_counter = aligned & (word_addr >= ADDR_COUNTER_FIRST) & (word_addr <= ADDR_COUNTER_LAST);
   assign mapped = is_threshold | is_control | is_status | is_inject | is_params | is_counter;
   assign read_only = is_status | is_params | is_counter;
-  assign counters_hidden = snapshot_busy | core_reset_sync | reset_values_sync;
+  // Counter reads wait for every apply, because the one that restores the configuration clears the snapshot
+  assign counters_hidden = snapshot_busy | apply_busy | core_reset_sync | reset_values_sync;
   assign write_refused = (is_control & ((pwdata[0] & apply_busy) | (pwdata[1] & snapshot_busy)))
                        | (is_inject & (|pwdata[2:0]) & inject_busy);
   assign error = ~mapped
--- a/rtl/pfl_core_config.sv
+++ b/rtl/pfl_core_config.sv
@@ -21,7 +21,8 @@ module pfl_core_config
   output logic [13:0] thr_neutral,
   output logic        generation,
   output logic        reset_values,
-  output logic        update
+  output logic        update,
+  output logic        restore
 );
 
   logic req_sync;
@@ -36,6 +37,9 @@ module pfl_core_config
 
   assign load = req_sync & ~apply_ack & ~rst;
 
+  // Loading with the reset configuration in place restores the configuration after a core reset
+  assign restore = load & reset_values;
+
   // The acknowledge has no reset: a core reset must not repeat an apply that the APB block still sees
   always_ff @(posedge clk)
     apply_ack <= req_sync & (apply_ack | load);
--- a/rtl/pfl_core_counters.sv
+++ b/rtl/pfl_core_counters.sv
@@ -18,6 +18,7 @@ module pfl_core_counters
 
   input  logic                 snapshot_req,
   output logic                 snapshot_ack,
+  input  logic                 snapshot_clear,
 
   output logic [6:0][15:0]     snapshot
 );
@@ -139,20 +140,19 @@ module pfl_core_counters
   always_ff @(posedge clk)
     snapshot_ack <= req_sync & (snapshot_ack | take);
 
+  // The snapshot registers change only while the APB block refuses counter reads: at a take, or when an apply
+  // restores the configuration after a core reset. They have no reset, so that a read as a core reset begins
+  // returns the values from before it.
   logic snapshot_clk;
 
   pfl_clock_gate u_snapshot_gate (
     .clk      (clk),
-    .enable   (take | rst),
+    .enable   (take | snapshot_clear),
     .scan_en  (scan_en),
     .gated_clk(snapshot_clk)
   );
 
-  always_ff @(posedge snapshot_clk) begin
-    if (rst)
-      snapshot <= '0;
-    else
-      snapshot <= count;
-  end
+  always_ff @(posedge snapshot_clk)
+    snapshot <= take ? count : '0;
 
 endmodule
--- a/rtl/pfl_top.sv
+++ b/rtl/pfl_top.sv
@@ -225,6 +225,7 @@ module pfl_top
   logic             core_generation;
   logic             core_reset_values;
   logic             core_cfg_update;
+  logic             core_cfg_restore;
 
   pfl_core_config u_core_config (
     .clk                (clk),
@@ -243,7 +244,8 @@ module pfl_top
     .thr_neutral        (core_thr_neutral),
     .generation         (core_generation),
     .reset_values       (core_reset_values),
-    .update             (core_cfg_update)
+    .update             (core_cfg_update),
+    .restore            (core_cfg_restore)
   );
 
   pfl_core_counters u_core_counters (
@@ -260,6 +262,7 @@ module pfl_top
     .event_parity_output (event_parity_output),
     .snapshot_req        (snapshot_req),
     .snapshot_ack        (snapshot_ack),
+    .snapshot_clear      (core_cfg_restore),
     .snapshot            (snapshot)
   );
 
