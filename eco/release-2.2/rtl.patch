--- a/rtl/lane_capture_fifo.sv
+++ b/rtl/lane_capture_fifo.sv
@@ -136,6 +136,7 @@
   // Advance over a 16-cycle window
   logic [2:0] last_pointer;
   logic [2:0] advance;
+  logic       started;
   logic [3:0] window_count;
   logic [6:0] window_sum;
   logic [6:0] window_total;
@@ -143,6 +144,18 @@
 
   assign window_total = window_sum + {4'd0, advance};
 
+  // Pointer running since reset
+  // The strobe domain leaves reset two strobe edges after the lane, so a
+  // window started at the release counts short and can pass on a strobe that
+  // still runs at the MR rate. The first window waits for the first advance.
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      started <= 1'b0;
+    end else if (advance != 3'd0) begin
+      started <= 1'b1;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       last_pointer <= '0;
@@ -157,6 +170,8 @@
         window_count <= '0;
         window_sum <= '0;
         window_good <= 1'b0;
+      end else if (!started && advance == 3'd0) begin
+        window_good <= 1'b0;
       end else begin
         window_count <= window_count + 4'd1;
         if (window_count == 4'd15) begin
