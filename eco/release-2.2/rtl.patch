--- a/rtl/lane_capture_fifo.sv
+++ b/rtl/lane_capture_fifo.sv
@@ -136,6 +136,12 @@
   // Advance over a 16-cycle window
   logic [2:0] last_pointer;
   logic [2:0] advance;
+  logic       started;
+  logic [1:0] drift;
+  logic [3:0] drift_next;
+  logic       stood;
+  logic       steady;
+  logic       steady_next;
   logic [3:0] window_count;
   logic [6:0] window_sum;
   logic [6:0] window_total;
@@ -143,6 +149,36 @@
 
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
+  // Drift from one entry a cycle
+  // A strobe at the core rate stays within one entry of one entry a cycle
+  // from the window's start, even when it sits in jitter of the decision
+  // point, and never stands still for two edges in a row. A window that
+  // strays further or stands still twice is at another rate or has paused or
+  // jumped, and must not centre even if its total lands in 15 to 17.
+  assign drift_next = {{2{drift[1]}}, drift} + {1'b0, advance} - 4'd1;
+  assign steady_next = steady && !(stood && advance == 3'd0)
+                       && (drift_next == 4'hf || drift_next == 4'h0 || drift_next == 4'h1);
+
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      stood <= 1'b0;
+    end else begin
+      stood <= advance == 3'd0;
+    end
+  end
+
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       last_pointer <= '0;
@@ -150,6 +186,8 @@
       window_count <= '0;
       window_sum <= '0;
       window_good <= 1'b0;
+      drift <= '0;
+      steady <= 1'b1;
     end else begin
       last_pointer <= synced_pointer;
       advance <= synced_pointer - last_pointer;
@@ -157,14 +195,22 @@
         window_count <= '0;
         window_sum <= '0;
         window_good <= 1'b0;
+        drift <= '0;
+        steady <= 1'b1;
+      end else if (!started && advance == 3'd0) begin
+        window_good <= 1'b0;
       end else begin
         window_count <= window_count + 4'd1;
         if (window_count == 4'd15) begin
           window_sum <= '0;
-          window_good <= window_total >= 7'd15 && window_total <= 7'd17;
+          window_good <= window_total >= 7'd15 && window_total <= 7'd17 && steady_next;
+          drift <= '0;
+          steady <= 1'b1;
         end else begin
           window_sum <= window_total;
           window_good <= 1'b0;
+          drift <= drift_next[1:0];
+          steady <= steady_next;
         end
       end
     end
