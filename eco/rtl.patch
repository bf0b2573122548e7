--- a/rtl/lane_prbs_checker.sv
+++ b/rtl/lane_prbs_checker.sv
@@ -1,9 +1,11 @@
 // PRBS31 checker with one saturating error counter per UI position
 //
 // Each received UI y[n] is judged by e[n] = y[n] ^ y[n-28] ^ y[n-31], so the
-// checker locks to any phase of the sequence by itself. The first 31 UIs
-// after enable only fill the history. An error is counted in the counter of
-// the UI's position within its cycle.
+// checker locks to any phase of the sequence by itself. Since the sequence
+// never holds more than 30 zeros in a row, a UI that ends a run of 31 zeros
+// is an error too, which catches a stream held at 0. The first 31 UIs after
+// enable only fill the history. An error is counted in the counter of the
+// UI's position within its cycle.
 module lane_prbs_checker (
   input  logic             core_clk,
   input  logic             core_rst_n,
@@ -20,6 +22,7 @@
   logic [5:0]  filled;
   logic [5:0]  filled_next;
   logic [7:0]  mismatch;
+  logic [7:0]  zero_run;
   logic [7:0]  judged;
   logic [7:0]  errors;
 
@@ -35,6 +38,7 @@
 
   for (genvar ui = 0; ui < 8; ui++) begin : g_judge
     assign mismatch[ui] = received[ui] ^ history[27 - ui] ^ history[30 - ui];
+    assign zero_run[ui] = received[ui:0] == '0 && history[29 - ui:0] == '0;
     assign judged[ui] = filled + 6'(ui) >= 6'd31 && (ui < 4 || !narrow);
   end
 
@@ -52,7 +56,7 @@
       if (filled < 6'd31) begin
         filled <= filled_next;
       end
-      errors <= mismatch & judged;
+      errors <= (mismatch | zero_run) & judged;
     end
   end
 
