--- a/tb/mrdb_tb.sv
+++ b/tb/mrdb_tb.sv
@@ -273,6 +273,13 @@
   longint pc_uis_seen [2];
   longint host_uis_seen;
 
+  // Write data that a run chooses for its own commands, by edge x 8 + lane
+  logic [15:0] chosen_write_data [longint];
+
+  // A lane of a PC port carries undefined UIs up to this edge, from a burst
+  // whose write cycle delay was out of range (index channel x 8 + lane).
+  longint undefined_until [16];
+
   function automatic void scoreboard_clear();
     host_drive.delete();
     dram_drive.delete();
@@ -283,6 +290,8 @@
     command_at.delete();
     issued_kind.delete();
     issued_position.delete();
+    chosen_write_data.delete();
+    for (int index = 0; index < 16; index++) undefined_until[index] = -1;
     have_previous_read = 1'b0;
     last_expected_edge = 0;
   endfunction
@@ -361,8 +370,13 @@
     return {1'b1, write, channel[0], rank[1:0], 11'($urandom)};
   endfunction
 
+  // Cycle delays above ALIGN_DEPTH - 4 give undefined data for their rank
+  localparam int ALIGN_DEPTH = 96;
+  localparam int WRITE_DELAY_LIMIT = ALIGN_DEPTH - 4;
+
   // A burst is booked when its word is driven, one edge ahead, from the
-  // tables and mode of that moment, so bookings follow command order.
+  // tables and mode of that moment, so bookings follow command order. A lane
+  // whose write delay is out of range gets its host UIs and no PC port UIs.
   function automatic void book_write(longint c, int channel, int rank);
     int mode;
     int width;
@@ -373,19 +387,25 @@
       longint first;
       longint base;
       int shift;
-      data = 16'($urandom);
+      bit defined;
+      data = chosen_write_data.exists(c * 8 + lane) ? chosen_write_data[c * 8 + lane] : 16'($urandom);
+      chosen_write_data.delete(c * 8 + lane);
       first = (c + write_latency[mode] - host_d[mode][lane]) * 8 + host_u[mode][lane];
       base = c + write_latency[mode] + 12 + align_delay[mode][rank][channel][0][lane];
       shift = align_shift[mode][rank][channel][0][lane] % width;
+      defined = align_delay[mode][rank][channel][0][lane] <= WRITE_DELAY_LIMIT;
+      if (!defined && base + 4 > undefined_until[channel * 8 + lane]) undefined_until[channel * 8 + lane] = base + 4;
       for (int j = 0; j < 16; j++) begin
         longint position;
         longint edge_number;
         position = first + j;
         book_host((position >> 3) * 8 + lane, int'(position & 7), data[j]);
+        if (!defined) continue;
         edge_number = base + (shift + j) / width;
         expect_pc(edge_number * 16 + channel * 8 + lane, (shift + j) % width, data[j]);
         if (edge_number > last_expected_edge) last_expected_edge = edge_number;
       end
+      if (!defined) continue;
       first_burst_book(channel, c, lane, base * width + shift, data);
       if (measure_latency) write_ui0_cycle[channel * 8 + lane].push_back(first >> 3);
     end
@@ -429,11 +449,11 @@
   // it checks against every command issued since the last reset: writes two
   // edges apart, and commands of one channel and direction 16 / W edges
   // apart with their first PC port UIs (edge x W + bit, from the tables at
-  // issue) 16 apart on every lane. A read one edge after another is allowed
-  // and held. Commands meant to be refused are held to the rule as well.
-  // A cycle delay moves a burst by up to 92 edges, so commands up to 128
-  // edges apart are compared.
-  localparam int SPACING_REACH = 128;
+  // issue) 16 apart on every lane, in whichever order the bursts start. A
+  // read one edge after another is allowed and held. Commands meant to be
+  // refused are held to the rule as well. A cycle delay field moves a burst
+  // by up to 127 edges, so commands up to 132 edges apart are compared.
+  localparam int SPACING_REACH = 132;
 
   function automatic void check_spacing(longint c, bit write, int channel, int rank);
     int mode;
@@ -468,7 +488,7 @@
         longint second_position;
         first_position = e < c ? issued_position[e * 8 + lane] : position[lane];
         second_position = e < c ? position[lane] : issued_position[e * 8 + lane];
-        if (second_position < first_position + 16) begin
+        if (second_position < first_position + 16 && first_position < second_position + 16) begin
           fail($sformatf("bench: %s at edges %0d and %0d overlap at the PC port on lane %0d (UI 0 at %0d and %0d)",
                          name, first, second, lane, first_position, second_position));
           break;
@@ -508,15 +528,19 @@
         longint key;
         logic [7:0] mask;
         logic [7:0] data;
+        bit undefined;
         key = e * 16 + channel * 8 + lane;
         mask = pc_expect_mask.exists(key) ? pc_expect_mask[key] : 8'h00;
         data = pc_expect_data.exists(key) ? pc_expect_data[key] : 8'h00;
-        if (check_pc_lane[channel][lane]) begin
+
+        // Where undefined UIs may be out, only the booked UIs are judged
+        undefined = e <= undefined_until[channel * 8 + lane];
+        if (check_pc_lane[channel][lane] && !(undefined && mask == 0)) begin
           checks_done++;
           if (enable_port[lane] !== (mask != 0))
             fail($sformatf("edge %0d pc%0d_wdata_en[%0d] = %b, expected %b",
                            e, channel, lane, enable_port[lane], mask != 0));
-          if (data_port[8 * lane +: 8] !== data)
+          if ((data_port[8 * lane +: 8] & (undefined ? mask : 8'hFF)) !== data)
             fail($sformatf("edge %0d pc%0d_wdata lane %0d = %h, expected %h (UIs in %h)",
                            e, channel, lane, data_port[8 * lane +: 8], data, mask));
           else if (mask != 0) pc_uis_seen[channel] += $countones(mask);
@@ -4167,6 +4191,97 @@
     reg_expect(DISCARDS, 32'(expected_discards), 32'hFFFF);
   endtask
 
+  // Write cycle delays out of range
+  //
+  // A rank with a write cycle delay above ALIGN_DEPTH - 4 is written beside
+  // bursts of another rank on the same lane and channel, inside the Spacing
+  // rule, and those must come out exact. The other rank's delays place its
+  // bursts at the cycle where the out-of-range burst would start if its
+  // delay were taken modulo ALIGN_DEPTH, or one or two cycles past it where
+  // the other rank is written last, so that it never covers that burst
+  // exactly. The out-of-range burst carries all ones and the others zeros in
+  // every group of four UIs, so any UI of the first that lands in the
+  // others' cycles shows. Lanes with both delays at 0 keep them and are
+  // checked whole.
+  localparam logic [15:0] OUTSIDE_DATA = 16'hFFFF;
+  localparam logic [15:0] BESIDE_DATA = 16'h5BA4;
+
+  // offsets: command edges of the beside rank, counted from the outside
+  // rank's command
+  task automatic delay_range_case(string name, int channel, int outside_rank, int outside_delay [8],
+                                  int outside_shift, int beside_rank, int beside_delay [8], int beside_shift,
+                                  int offsets [$]);
+    int mode;
+    int lead;
+    int largest;
+    longint c;
+    string edges;
+    mode = track_mr;
+    for (int lane = 0; lane < 8; lane++) begin
+      if (outside_delay[lane] == 0 && beside_delay[lane] == 0) continue;
+      set_align(mode, outside_rank, channel, 0, lane, outside_delay[lane], outside_shift);
+      set_align(mode, beside_rank, channel, 0, lane, beside_delay[lane], beside_shift);
+    end
+
+    lead = 0;
+    largest = 0;
+    foreach (offsets[k]) if (-offsets[k] > lead) lead = -offsets[k];
+    foreach (outside_delay[lane]) if (outside_delay[lane] > largest) largest = outside_delay[lane];
+    c = cycle + 4 + lead;
+    edges = "";
+    for (int lane = 0; lane < 8; lane++) chosen_write_data[c * 8 + lane] = OUTSIDE_DATA;
+    issue(c, 1'b1, channel, outside_rank);
+    foreach (offsets[k]) begin
+      for (int lane = 0; lane < 8; lane++) chosen_write_data[(c + offsets[k]) * 8 + lane] = BESIDE_DATA;
+      issue(c + offsets[k], 1'b1, channel, beside_rank);
+      edges = {edges, $sformatf(" %0d", c + offsets[k])};
+    end
+    $display("%s: PC%0d rank %0d written at edge %0d, rank %0d at%s", name, channel, outside_rank, c,
+             beside_rank, edges);
+
+    // every burst and any undefined UIs gone, then the tables back at 0
+    while (cycle <= c + write_latency[mode] + 12 + largest + 6) @(tick);
+    wait_drained();
+    for (int lane = 0; lane < 8; lane++) begin
+      if (outside_delay[lane] == 0 && beside_delay[lane] == 0) continue;
+      set_align(mode, outside_rank, channel, 0, lane, 0, 0);
+      set_align(mode, beside_rank, channel, 0, lane, 0, 0);
+    end
+  endtask
+
+  task automatic run_write_delay_range();
+    // 1N: rank 3 on lane 3 of PC1 at delay 96 and UI shift 4 (entry 0x460),
+    // rank 0 two edges later
+    delay_range_case("1N delay 96", 1, 3, '{0, 0, 0, 96, 0, 0, 0, 0}, 4, 0, '{0, 0, 0, 0, 0, 0, 0, 0}, 0, '{2});
+
+    // 1N: rank 2 first on PC0, then rank 1 out of range on lanes 1 and 5
+    delay_range_case("1N delays 100 and 120 after rank 2", 0, 1, '{0, 100, 0, 0, 0, 120, 0, 0}, 2,
+                     2, '{0, 6, 0, 0, 0, 26, 0, 0}, 3, '{-2});
+
+    // 1N edge of the range: delay 92 is in range and checked exactly, with
+    // rank 0 right after it; 93 is out of range, with rank 0 on both sides
+    delay_range_case("1N delay 92", 1, 3, '{0, 0, 0, 92, 0, 0, 92, 0}, 4, 0, '{0, 0, 0, 0, 0, 0, 0, 0}, 4,
+                     '{2, 94});
+    delay_range_case("1N delay 93", 1, 3, '{0, 0, 0, 93, 0, 0, 93, 0}, 4, 0, '{0, 0, 0, 0, 0, 0, 0, 0}, 4,
+                     '{2, 91, 95});
+
+    // MR: rank 3 on PC0 at delays 99, 110 and 127 (the field's largest), rank
+    // 0 four edges later
+    switch_mode(1'b1);
+    delay_range_case("MR delays 99 to 127", 0, 3, '{99, 0, 0, 0, 0, 0, 110, 127}, 2,
+                     0, '{0, 0, 0, 0, 0, 0, 11, 28}, 0, '{4});
+
+    // MR: rank 1 first on PC1, then rank 2 out of range on lanes 2 and 4
+    delay_range_case("MR delays 96 and 105 after rank 1", 1, 2, '{0, 0, 96, 0, 105, 0, 0, 0}, 1,
+                     1, '{0, 0, 4, 0, 13, 0, 0, 0}, 2, '{-4});
+
+    // MR edge of the range
+    delay_range_case("MR delay 92", 1, 3, '{0, 0, 0, 0, 0, 92, 0, 0}, 3, 0, '{0, 0, 0, 0, 0, 0, 0, 0}, 3,
+                     '{4, 96});
+    delay_range_case("MR delay 93", 1, 3, '{0, 0, 0, 0, 0, 93, 0, 0}, 3, 0, '{0, 0, 0, 0, 0, 0, 0, 0}, 3,
+                     '{4, 89, 97});
+  endtask
+
   // Run selection
 
   initial begin
@@ -4217,6 +4332,7 @@
       "holds": run_holds();
       "retrain_miss": run_retrain_miss();
       "recentre": run_recentre();
+      "write_delay_range": run_write_delay_range();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(8);
