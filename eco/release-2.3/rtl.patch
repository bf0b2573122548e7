--- a/rtl/lane_write_line.sv
+++ b/rtl/lane_write_line.sv
@@ -5,9 +5,16 @@
 // by the burst's UI shift. The line is read every cycle. An entry carries a
 // valid bit and its shift, so the output merges the tail of the previous
 // entry with the head of the current one, each at its own shift.
+//
+// A rank whose cycle delay is above DEPTH - 4 takes the parked address, past
+// the last entry. Its burst then matches no entry, writes nothing and leaves
+// every other burst as it was. The write address has a bit more where the
+// line's address bits leave no room for a burst's four entries past the last.
 module lane_write_line #(
   parameter int DEPTH = 64,
-  localparam int ADDRESS_BITS = DEPTH > 64 ? 7 : 6
+  localparam int ADDRESS_BITS = DEPTH > 64 ? 7 : 6,
+  localparam int WRITE_BITS = DEPTH + 4 > 2 ** ADDRESS_BITS ? ADDRESS_BITS + 1 : ADDRESS_BITS,
+  localparam logic [WRITE_BITS-1:0] PARKED = WRITE_BITS'(DEPTH)
 ) (
   input  logic            core_clk,
   input  logic            core_rst_n,
@@ -41,7 +48,7 @@
   // The first word is written three cycles after the start, one entry past the
   // pointer plus the delay, so we keep each rank four entries ahead.
   logic [ADDRESS_BITS-1:0]      pointer_ahead;
-  logic [3:0][ADDRESS_BITS-1:0] rank_address;
+  logic [3:0][WRITE_BITS-1:0]   rank_address;
   logic [3:0][2:0]              rank_ui;
 
   always_ff @(posedge core_clk) begin
@@ -51,13 +58,14 @@
   // The shift is registered with the address, so that a burst sees one table state
   for (genvar r = 0; r < 4; r++) begin : g_rank
     always_ff @(posedge core_clk) begin
-      rank_address[r] <= wrap(9'(pointer_ahead) + {2'b00, rank_delay[r]});
+      rank_address[r] <= rank_delay[r] > 7'(DEPTH - 4) ? PARKED
+                                                       : WRITE_BITS'(wrap(9'(pointer_ahead) + {2'b00, rank_delay[r]}));
       rank_ui[r] <= rank_shift[r];
     end
   end
 
   // Burst values, taken at the start flag and used from its third cycle on
-  logic [ADDRESS_BITS-1:0] pending_address;
+  logic [WRITE_BITS-1:0] pending_address;
   logic [2:0] pending_shift;
   logic [1:0] stage;
 
@@ -76,7 +84,7 @@
     end
   end
 
-  logic [ADDRESS_BITS-1:0] write_address;
+  logic [WRITE_BITS-1:0] write_address;
   logic [2:0] write_shift;
 
   always_ff @(posedge core_clk) begin
@@ -87,7 +95,7 @@
       write_address <= pending_address;
       write_shift <= pending_shift;
     end else begin
-      write_address <= write_address == ADDRESS_BITS'(DEPTH - 1) ? '0 : write_address + 1'b1;
+      write_address <= write_address == WRITE_BITS'(DEPTH - 1) ? '0 : write_address + 1'b1;
     end
   end
 
@@ -143,7 +151,7 @@
     logic [7:0] stored_word;
     logic [2:0] stored_shift;
 
-    assign entry_write = write_enable && write_address == ADDRESS_BITS'(entry);
+    assign entry_write = write_enable && write_address == WRITE_BITS'(entry);
 
     cell_clock_gate u_gate (
       .clk(core_clk),
