diff -ruN a/rtl/error_counters.v b/rtl/error_counters.v
--- a/rtl/error_counters.v
+++ b/rtl/error_counters.v
@@ -14,7 +14,8 @@
   input          count_dropped,
   input          count_sent,
 
-  input          snapshot_take,
+  input          snapshot_copy,
+  input          counter_clear,
   output [127:0] snapshot
 );
 
@@ -61,19 +62,22 @@
                            8'd0, cut_event,
                            8'd0, accepted_event};
 
-  // saturating counter_values
+  // saturating counter_values; a clear keeps only this edge's increment
+  // the next value without clear is kept as a net of its own, so that a change after release
+  // can reuse the released logic for it
   wire [127:0] counter_values;
 
   generate
     for (k = 0; k < 8; k = k + 1) begin : counter
       reg  [15:0] value;
       wire [16:0] sum = {1'b0, value} + {8'd0, increment[9*k +: 9]};
+      (* keep *) wire [15:0] counted = !rst_n ? 16'd0 : sum[16] ? 16'hFFFF : sum[15:0];
 
       always @(posedge clk) begin
-        if (!rst_n)
-          value <= 16'd0;
+        if (counter_clear & rst_n)
+          value <= {7'd0, increment[9*k +: 9]};
         else
-          value <= sum[16] ? 16'hFFFF : sum[15:0];
+          value <= counted;
       end
 
       assign counter_values[16*k +: 16] = value;
@@ -86,7 +90,7 @@
 
   clock_gate snapshot_gate (
     .clk         (clk),
-    .enable      (snapshot_take),
+    .enable      (snapshot_copy),
     .reset_n     (1'b1),
     .test_enable (scan_en),
     .gated_clk   (snapshot_clk)
diff -ruN a/rtl/fec_slice.v b/rtl/fec_slice.v
--- a/rtl/fec_slice.v
+++ b/rtl/fec_slice.v
@@ -366,7 +366,8 @@
   );
 
   // error counters
-  wire         snapshot_take;
+  wire         snapshot_copy;
+  wire         counter_clear;
   wire [127:0] snapshot;
 
   error_counters counters (
@@ -383,7 +384,8 @@
     .ldpc_corrected (ldpc_corrected),
     .count_dropped  (count_dropped),
     .count_sent     (count_sent),
-    .snapshot_take  (snapshot_take),
+    .snapshot_copy  (snapshot_copy),
+    .counter_clear  (counter_clear),
     .snapshot       (snapshot)
   );
 
@@ -436,6 +438,7 @@
     .threshold_busy  (threshold_busy),
     .threshold_done  (threshold_done),
     .snapshot_write  (snapshot_write),
+    .snapshot_clear_data (reg_wdata_pin[0]),
     .snapshot_busy   (snapshot_busy),
     .snapshot_done   (snapshot_done),
     .snapshot_valid  (snapshot_valid),
@@ -444,7 +447,8 @@
     .threshold_slice (threshold_slice),
     .threshold_inner (threshold_inner),
     .threshold_outer (threshold_outer),
-    .snapshot_take   (snapshot_take),
+    .snapshot_copy   (snapshot_copy),
+    .counter_clear   (counter_clear),
     .snapshot        (snapshot)
   );
 
diff -ruN a/rtl/reg_sync.v b/rtl/reg_sync.v
--- a/rtl/reg_sync.v
+++ b/rtl/reg_sync.v
@@ -11,6 +11,7 @@
   output             threshold_busy,
   output             threshold_done,
   input              snapshot_write,
+  input              snapshot_clear_data,
   output             snapshot_busy,
   output             snapshot_done,
   output reg         snapshot_valid,
@@ -20,7 +21,8 @@
   output reg [5:0]   threshold_slice,
   output reg [17:0]  threshold_inner,
   output reg [17:0]  threshold_outer,
-  output             snapshot_take,
+  output reg         snapshot_copy,
+  output             counter_clear,
   input      [127:0] snapshot
 );
 
@@ -112,6 +114,7 @@
   // register side, snapshot
   reg  snapshot_pending;
   reg  snapshot_sent;
+  reg  snapshot_clear;
   wire snapshot_idle = (snapshot_request == snapshot_acknowledge_register);
 
   assign snapshot_busy = ~snapshot_idle;
@@ -123,6 +126,7 @@
       snapshot_pending <= 1'b0;
       snapshot_sent <= 1'b0;
       snapshot_valid <= 1'b0;
+      snapshot_clear <= 1'b0;
     end else begin
       if (snapshot_write & ~core_reset_seen)
         snapshot_request <= ~snapshot_request;
@@ -132,6 +136,9 @@
       else if (snapshot_done)
         snapshot_pending <= 1'b0;
 
+      if (snapshot_write)
+        snapshot_clear <= snapshot_clear_data;
+
       if (snapshot_write & ~core_reset_seen)
         snapshot_sent <= 1'b1;
       else if (snapshot_idle | core_reset_seen)
@@ -156,13 +163,29 @@
   wire core_active = rst_n & register_running;
   wire threshold_load = core_active & (threshold_request_core != threshold_acknowledge);
 
-  assign snapshot_take = core_active & (snapshot_request_core != snapshot_acknowledge);
+  wire snapshot_take = core_active & (snapshot_request_core != snapshot_acknowledge);
 
   always @(posedge clk) begin
     threshold_acknowledge <= threshold_request_core;
     snapshot_acknowledge <= snapshot_request_core;
   end
 
+  // the clear bit is loaded like the thresholds, and the copy and the clear follow one cycle later
+  reg clear_request;
+
+  assign counter_clear = snapshot_copy & clear_request;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      snapshot_copy <= 1'b0;
+      clear_request <= 1'b0;
+    end else begin
+      snapshot_copy <= snapshot_take;
+      if (snapshot_take)
+        clear_request <= snapshot_clear;
+    end
+  end
+
   always @(posedge clk) begin
     if (!rst_n) begin
       threshold_slice <= 6'd32;
