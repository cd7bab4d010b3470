--- a/rtl/register_bridge.sv
+++ b/rtl/register_bridge.sv
@@ -46,6 +46,7 @@
   localparam logic [11:2] WEIGHT_ADDRESS       = extractor_pkg::WEIGHT_OFFSET[11:2];
 
   localparam int COUNTERS = 6;
+  localparam int FIRST_ERROR_COUNTER = 4;
   localparam int WEIGHTS  = PHASES * 9;
 
   logic                       request_synced;
@@ -73,6 +74,7 @@
 
   logic [COUNTERS-1:0][1:0]   counter_increment;
   logic [COUNTERS-1:0][31:0]  counter;
+  logic [COUNTERS-1:0][32:0]  counter_sum;
   logic [COUNTERS-1:0][31:0]  counter_snapshot;
 
   // Request from the fabric side
@@ -208,13 +210,24 @@
   assign counter_increment[4] = 2'(event_pixel_error) + 2'(event_record_marker_error);
   assign counter_increment[5] = {1'b0, event_record_phase_error};
 
+  // The error counters saturate instead of wrapping
+  always_comb begin
+    for (int i = 0; i < COUNTERS; i++) begin
+      counter_sum[i] = {1'b0, counter[i]} + 33'(counter_increment[i]);
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     for (int i = 0; i < COUNTERS; i++) begin
       if (core_reset) begin
         counter[i]          <= '0;
         counter_snapshot[i] <= '0;
       end else begin
-        counter[i] <= counter[i] + 32'(counter_increment[i]);
+        if (i >= FIRST_ERROR_COUNTER && counter_sum[i][32]) begin
+          counter[i] <= '1;
+        end else begin
+          counter[i] <= counter_sum[i][31:0];
+        end
         if (snapshot) begin
           counter_snapshot[i] <= counter[i];
         end
