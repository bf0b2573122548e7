--- a/tb/mrdb_tb.sv
+++ b/tb/mrdb_tb.sv
@@ -635,12 +635,14 @@
 
   // Strobes and the PHY models
   //
-  // Each strobe runs at the rate that strobe_mr selects, locked to the PLL
-  // clock of that rate with its own phase (permille of a period after the
-  // clock's rising edge) and optional jitter. Data for strobe cycle n+1 is
-  // driven at the falling edge of cycle n, the centre of the eye.
+  // Each strobe runs at the rate that strobe_mr selects, or at the MR rate
+  // while mr_held holds its lane. It is locked to the PLL clock of that rate
+  // with its own phase (permille of a period after the clock's rising edge)
+  // and optional jitter. Data for strobe cycle n+1 is driven at the falling
+  // edge of cycle n, the centre of the eye.
 
   bit strobe_mr [3];
+  bit [7:0] mr_held [3] = '{8'h00, 8'h00, 8'h00};
   int phase_permille [3][8];
   int trained_permille [3][8];
   int jitter_ps [3][8];
@@ -782,7 +784,7 @@
     int shift;
     bit rate;
     forever begin
-      rate = strobe_mr[kind];
+      rate = strobe_mr[kind] || mr_held[kind][lane];
       relock[kind][lane] = 1'b0;
       if (rate) @(posedge core_clk_mr);
       else @(posedge core_clk_1n);
@@ -801,7 +803,7 @@
       offset_ps -= margin_ps;
       if (offset_ps < 0) offset_ps += period_ps;
       if (offset_ps > 0) #(offset_ps / 1000.0);
-      while (strobe_mr[kind] == rate && !relock[kind][lane]) begin
+      while ((strobe_mr[kind] || mr_held[kind][lane]) == rate && !relock[kind][lane]) begin
         int jitter;
         longint n;
         // Jitter moves the rising edges only, by an amount drawn from the
@@ -3056,16 +3058,22 @@
     reg_expect(lane_address(3, 8'h00), 32'h0000_0325);
   endtask
 
+  // Lane and length of the strobe pause in resets
+  localparam int PAUSED_LANE = 2;
+  localparam int PAUSE_MR_PERIODS = 16;
+  localparam int PAUSE_CYCLES = 2;
+
   // Each reset alone in mid-traffic, then an access and a command right after
   task automatic run_resets();
     logic [31:0] value;
     logic error;
-    int low_ps;
-    int high_ps;
+    int early_ps;
+    int late_ps;
     longint first_release;
     longint second_release;
     logic [31:0] swap_discards [2];
     logic [31:0] early_discards;
+    logic [31:0] pause_discards [2];
     int stream_counted;
     set_latency(0, 10, 20);
     set_latency(1, 11, 21);
@@ -3125,32 +3133,32 @@
     mixed_traffic(20, 3);
     wait_drained();
 
-    // Strobes at the MR rate through a core reset, with rck0 and rck1 back at
-    // the 1N rate at different times after the release. The two read FIFOs
-    // of a lane are alike, so swapping their times must leave ready on the
-    // same edge and DISCARDS at the same count. The second release comes a
-    // whole number of common periods of the PLL clocks after the first, so
-    // both resets see the same strobe edges.
-    //
-    // The return times are in MR periods, where the first window's count
-    // moves least with the period. At 21 periods a FIFO counts 15 or 16
-    // entries and at 23 periods 16 or 17, from 0.833 to 0.909 ns, so every
-    // FIFO centres in the first window. A strobe domain that leaves reset two
-    // strobe edges early then counts 18 or more at 23 periods, and one that
-    // leaves two edges late 14 or fewer at 21, and either moves ready a window
-    // later. A third reset with every strobe back after 10 periods (12 or
-    // fewer entries) centres in the second window and must read exactly 16
-    // more, which shows that the first two did centre in the first window.
-    low_ps = 21 * period_mr_ps;
-    high_ps = 23 * period_mr_ps;
-    reset_with_mr_strobes('{22 * period_mr_ps, high_ps, low_ps}, 0, first_release, swap_discards[0],
-                          stream_counted);
+    // Strobes at the MR rate through a core reset, with one read strobe back
+    // at the 1N rate later than the others. A FIFO's first centring window
+    // starts at the first pointer move it sees, and at the MR rate that comes
+    // on the same edge for every FIFO here, since all strobes share one phase.
+    // Each window is 16 edges long and centres when at most about two of its
+    // edges ran at the MR rate. hwck and the early read strobe come back after
+    // 10 MR periods, about where the first window starts, and centre at its
+    // end. The late one comes back after 22 periods, in the middle of the first
+    // window, and centres one window later, so it alone sets ready. Swapping
+    // rck0 and rck1 must leave ready on the same edge and DISCARDS at the same
+    // count. A third reset with every strobe back after 10 periods must read
+    // exactly 16 fewer. A strobe domain that leaves reset two strobe edges
+    // early or late moves its FIFO's first pointer move, and with it that
+    // FIFO's windows, by one or two edges, which breaks one check or both.
+    // All three releases come a whole number of common periods of the PLL
+    // clocks apart, so every reset sees the same strobe edges.
+    early_ps = 10 * period_mr_ps;
+    late_ps = 22 * period_mr_ps;
+    reset_with_mr_strobes('{early_ps, late_ps, early_ps}, 0, first_release, swap_discards[0], stream_counted);
     second_release = first_release;
     while (second_release < pll_edges[0] + 210000 / period_1n_ps) second_release += common_period_edges();
-    reset_with_mr_strobes('{22 * period_mr_ps, low_ps, high_ps}, second_release, second_release, swap_discards[1],
+    reset_with_mr_strobes('{early_ps, early_ps, late_ps}, second_release, second_release, swap_discards[1],
+                          stream_counted);
+    while (second_release < pll_edges[0] + 210000 / period_1n_ps) second_release += common_period_edges();
+    reset_with_mr_strobes('{early_ps, early_ps, early_ps}, second_release, second_release, early_discards,
                           stream_counted);
-    reset_with_mr_strobes('{10 * period_mr_ps, 10 * period_mr_ps, 10 * period_mr_ps}, 0, second_release,
-                          early_discards, stream_counted);
     $display("reset with rck0 back later: DISCARDS %0d, with rck1 back later: %0d, all back early: %0d, of %0d commands",
              swap_discards[0], swap_discards[1], early_discards, stream_counted);
     checks_done++;
@@ -3159,9 +3167,36 @@
     else if (swap_discards[0] !== swap_discards[1])
       fail($sformatf("DISCARDS %0d with rck0 back at the 1N rate later and %0d with rck1 later: ready moved",
                      swap_discards[0], swap_discards[1]));
-    else if (early_discards !== swap_discards[0] + 16)
-      fail($sformatf("DISCARDS %0d with the strobes back after 21 to 23 MR periods and %0d after 10: expected one window of 16 apart",
+    else if (swap_discards[0] !== early_discards + 16)
+      fail($sformatf("DISCARDS %0d with one read strobe back after 22 MR periods and %0d with all back after 10: expected one window of 16 apart",
                      swap_discards[0], early_discards));
+
+    // A PHY that stops its strobe for a few cycles on its way back to the
+    // 1N rate. Lane 2's rck1 stays at the MR rate for 16 periods, stops for
+    // PAUSE_CYCLES core cycles and then runs at the 1N rate, while every other
+    // strobe is back after 10 periods. Its first window then gathers an extra
+    // entry or two at the MR rate and loses them again in the stop, so the
+    // total lands in 15 to 17, but the pointer strays from one entry a cycle
+    // and stands still twice in a row. That window must not centre, and the
+    // next one sets ready. The same pause on lane 2's hwck must read the
+    // same DISCARDS, and both must read 16 more than with every strobe back
+    // after 10 periods.
+    for (int kind = 0; kind < 2; kind++) begin
+      while (second_release < pll_edges[0] + 210000 / period_1n_ps) second_release += common_period_edges();
+      reset_with_mr_strobes('{early_ps, early_ps, early_ps}, second_release, second_release, pause_discards[kind],
+                            stream_counted, kind ? 0 : 2, PAUSE_MR_PERIODS * period_mr_ps, PAUSE_CYCLES);
+    end
+    $display("reset with lane 2's rck1 paused on its return: DISCARDS %0d, with its hwck paused: %0d",
+             pause_discards[0], pause_discards[1]);
+    checks_done++;
+    if (pause_discards[0] >= stream_counted || pause_discards[1] >= stream_counted)
+      fail("ready came after the command stream, so the resets with a paused strobe cannot be compared");
+    else if (pause_discards[0] !== pause_discards[1])
+      fail($sformatf("DISCARDS %0d with lane 2's rck1 paused on its return and %0d with its hwck paused: ready moved",
+                     pause_discards[0], pause_discards[1]));
+    else if (pause_discards[0] !== early_discards + 16)
+      fail($sformatf("DISCARDS %0d with lane 2's rck1 paused on its return and %0d with all back after 10 MR periods: expected one window of 16 apart",
+                     pause_discards[0], early_discards));
     switch_mode(1'b1);
     mixed_traffic(20, 3);
     wait_drained();
@@ -3202,18 +3237,11 @@
     wait_drained();
   endtask
 
-  // Core reset with the strobes at the MR rate
-  //
-  // The strobes run at the MR rate through the reset, and the PHYs bring each
-  // kind back to the 1N rate return_ps after the release. The release follows
-  // the 1N clock edge numbered release_after, or the first one after 200 ns
-  // when that is 0. A valid command on every edge from the release until well
-  // after ready makes DISCARDS count the edges up to the one that sets ready.
-  // These commands are not booked, so the ports go unchecked until their
-  // bursts have left.
-  task automatic reset_with_mr_strobes(int return_ps [3], longint release_after, output longint released_at,
-                                       output logic [31:0] discards, output int stream_counted);
-    longint released;
+  // Core reset of the minimum length with every strobe at the MR rate. The
+  // release follows the 1N clock edge numbered release_after, or the first
+  // one after 200 ns when that is 0. The ports go unchecked from here until
+  // the caller turns the checks on again.
+  task automatic core_reset_mr_strobes(longint release_after, output longint released_at, output longint released);
     check_pc_lane[0] = 8'h00;
     check_pc_lane[1] = 8'h00;
     check_host_lane = 8'h00;
@@ -3233,6 +3261,24 @@
     core_release_time = $realtime;
     released_at = pll_edges[0];
     released = cycle;
+  endtask
+
+  // Core reset with the strobes at the MR rate
+  //
+  // The PHYs bring each kind back to the 1N rate return_ps after the release.
+  // A valid command on every edge from the release until well after ready
+  // makes DISCARDS count the edges up to the one that sets ready. These
+  // commands are not booked, so the ports go unchecked until their bursts
+  // have left. Where paused_kind names a kind, lane PAUSED_LANE of it stays at
+  // the MR rate until pause_ps, stops for pause_cycles core cycles and then
+  // returns.
+  task automatic reset_with_mr_strobes(int return_ps [3], longint release_after, output longint released_at,
+                                       output logic [31:0] discards, output int stream_counted,
+                                       input int paused_kind = -1, input int pause_ps = 0,
+                                       input int pause_cycles = 0);
+    longint released;
+    if (paused_kind >= 0) mr_held[paused_kind][PAUSED_LANE] = 1'b1;
+    core_reset_mr_strobes(release_after, released_at, released);
     for (int kind = 0; kind < 3; kind++) begin
       fork
         automatic int strobe_kind = kind;
@@ -3242,6 +3288,26 @@
         end
       join_none
     end
+    if (paused_kind >= 0) begin
+      fork
+        automatic int kind = paused_kind;
+        begin
+          #(pause_ps / 1000.0);
+          strobe_skip[kind][PAUSED_LANE] = 1000;
+          #(pause_cycles * period_1n_ps / 1000.0);
+
+          // The generator leaves the MR rate only at the end of its current
+          // period, so the skip is cleared once it has restarted at the 1N
+          // rate, which it marks by clearing relock. It is polled every
+          // picosecond, since a wait on it ends the Verilator run with a null
+          // pointer.
+          mr_held[kind][PAUSED_LANE] = 1'b0;
+          relock[kind][PAUSED_LANE] = 1'b1;
+          while (relock[kind][PAUSED_LANE]) #0.001;
+          strobe_skip[kind][PAUSED_LANE] = 0;
+        end
+      join_none
+    end
 
     // write PC0, read PC0, write PC1, read PC1, on every edge
     stream_counted = 0;
@@ -3269,6 +3335,157 @@
     wait_drained();
   endtask
 
+  // Strobe returns after a core reset in MR traffic
+  //
+  // Each case switches to MR mode, starts traffic and holds core_rst_n low
+  // for its minimum length with every strobe at the MR rate. After the
+  // release the chosen strobes return to the 1N rate some MR periods later
+  // and the others at once. A valid command on every edge finds the edge that
+  // sets STATUS.ready, which must come after the first 1N pulse of the last
+  // strobe to return and no more than 48 edges after it. Checked traffic then
+  // runs with the PHASE flags cleared, and every lane must read its three
+  // FIFOs centred, with no slip and no near flag.
+  localparam string STROBE_NAMES [3] = '{"hwck", "rck0", "rck1"};
+  localparam int READY_BOUND_EDGES = 48;
+
+  longint strobe_returned [3];
+
+  // The rate changes just after a pulse, so the next pulse is the first one
+  // at the 1N rate and the bench can count the core edges up to it.
+  task automatic wait_strobe_rise(int kind);
+    case (kind)
+      0: @(posedge strobe[0][0]);
+      1: @(posedge strobe[1][0]);
+      default: @(posedge strobe[2][0]);
+    endcase
+  endtask
+
+  task automatic return_to_1n(int kind, int delay_ps);
+    if (delay_ps > 0) #(delay_ps / 1000.0);
+    wait_strobe_rise(kind);
+    #0.001;
+    strobe_mr[kind] = 1'b0;
+    wait_strobe_rise(kind);
+    strobe_returned[kind] = cycle;
+  endtask
+
+  function automatic string strobe_set_name(bit [2:0] chosen);
+    if (chosen == 3'b111) return "all strobes";
+    for (int kind = 0; kind < 3; kind++)
+      if (chosen[kind]) return STROBE_NAMES[kind];
+    return "none";
+  endfunction
+
+  task automatic strobe_return_reset(bit [2:0] chosen, int return_ps, string when);
+    longint released;
+    longint released_at;
+    longint last_return;
+    longint ready_edge;
+    int last_kind;
+    int stream_counted;
+    logic [31:0] discards;
+    logic [31:0] value;
+    string what;
+    what = $sformatf("%s back %s", strobe_set_name(chosen), when);
+
+    // MR traffic, and the reset in the middle of it
+    switch_mode(1'b1);
+    fork
+      mixed_traffic(40, 3);
+      begin
+        wait_cycles(12);
+        traffic_stop = 1'b1;
+        core_reset_mr_strobes(0, released_at, released);
+      end
+    join
+    traffic_stop = 1'b0;
+    for (int kind = 0; kind < 3; kind++) begin
+      strobe_returned[kind] = -1;
+      fork
+        automatic int strobe_kind = kind;
+        automatic int delay_ps = chosen[kind] ? return_ps : 0;
+        return_to_1n(strobe_kind, delay_ps);
+      join_none
+    end
+
+    // commands on every edge until well past the bound
+    stream_counted = 0;
+    last_return = -1;
+    @(tick);
+    while (last_return < 0 || cycle < last_return + READY_BOUND_EDGES + 8) begin
+      longint c;
+      c = cycle + 2;
+      issue(c, !c[0], c[1], 0, 1'b0);
+      if (c > released + 4) stream_counted++;
+      @(tick);
+      if (cycle > released + 400) begin
+        fail($sformatf("%s: a strobe never returned to the 1N rate", what));
+        break;
+      end
+      if (strobe_returned[0] >= 0 && strobe_returned[1] >= 0 && strobe_returned[2] >= 0) begin
+        last_return = -1;
+        for (int kind = 0; kind < 3; kind++)
+          if (strobe_returned[kind] > last_return) begin
+            last_return = strobe_returned[kind];
+            last_kind = kind;
+          end
+      end
+    end
+    wait_cycles(80);
+    check_pc_lane[0] = 8'hFF;
+    check_pc_lane[1] = 8'hFF;
+    check_host_lane = 8'hFF;
+    wait_ready(32'h4);
+    wait_core_settled();
+    pll_parked[1] = 1'b1;
+    reg_read(DISCARDS, discards);
+    reg_write(DISCARDS, 32'h0);
+    expected_discards = 0;
+
+    // the ready edge against the last return
+    ready_edge = released + 4 + discards;
+    $display("%s: first 1N pulse of the last after release + %0d, ready at release + %0d",
+             what, last_return - released, ready_edge - released);
+    checks_done++;
+    if (discards >= stream_counted)
+      fail($sformatf("%s: DISCARDS %0d, so ready came after the %0d commands of the stream",
+                     what, discards, stream_counted));
+    else if (ready_edge <= last_return)
+      fail($sformatf("%s: STATUS.ready set at release + %0d, while %s ran at the MR rate up to release + %0d",
+                     what, ready_edge - released, STROBE_NAMES[last_kind], last_return - released));
+    else if (ready_edge > last_return + READY_BOUND_EDGES)
+      fail($sformatf("%s: STATUS.ready set at release + %0d, more than %0d edges after the last strobe returned at release + %0d",
+                     what, ready_edge - released, READY_BOUND_EDGES, last_return - released));
+
+    // checked traffic, then every lane's flags
+    for (int lane = 0; lane < 8; lane++) reg_write(lane_address(lane, LANE_PHASE), 32'h0770);
+    mixed_traffic(8, 3);
+    wait_drained();
+    for (int lane = 0; lane < 8; lane++) begin
+      reg_read(lane_address(lane, LANE_PHASE), value);
+      checks_done++;
+      if (value[6:4] !== 3'b000)
+        fail($sformatf("%s: lane %0d PHASE %h, a near flag is set after ready", what, lane, value[15:0]));
+      reg_read(lane_address(lane, 8'h0C), value);
+      checks_done++;
+      if ((value & 32'h77) !== 32'h7)
+        fail($sformatf("%s: lane %0d LANE_STATUS %h, expected every FIFO centred and no slip", what, lane, value[15:0]));
+    end
+    reg_expect(STATUS, 32'h4, 32'h1F);
+  endtask
+
+  task automatic run_reset_strobes();
+    bit [2:0] chosen_sets [4] = '{3'b001, 3'b010, 3'b100, 3'b111};
+    int first_periods [4] = '{2, 4, 6, 3};
+    int step_periods [4] = '{8, 8, 8, 4};
+    // each strobe alone every 8 MR periods, all three every 4, interleaved
+    for (int set = 0; set < 4; set++) begin
+      for (int periods = first_periods[set]; periods <= 84; periods += step_periods[set])
+        strobe_return_reset(chosen_sets[set], periods * period_mr_ps, $sformatf("after %0d MR periods", periods));
+      strobe_return_reset(chosen_sets[set], 200000, "after 200 ns");
+    end
+  endtask
+
   // 1N clock edges in one common period of the two PLL clocks
   function automatic longint common_period_edges();
     int a;
@@ -3384,6 +3601,8 @@
   // state at the same clock phase, so it must accept from the same edge
   // again. There the commands from that edge on are booked and their bursts
   // checked word for word, and the command one edge before must be counted.
+  // With every strobe at the 1N rate the accepting edge is the 28th after the
+  // release, or the 29th when a strobe rises within its jitter of a core edge.
   task automatic ready_edge_after_reset();
     longint start [2];
     longint released [2];
@@ -3443,8 +3662,30 @@
       $display("reset %0d: released after edge %0d, first command accepted at edge %0d, DISCARDS %0d",
                pass + 1, released[pass], accepted[pass], value);
     end
+    checks_done++;
+    if (accepted[0] - released[0] != 28 && !(accepted[0] - released[0] == 29 && strobe_at_core_edge())) begin
+      string expected;
+      if (strobe_at_core_edge()) expected = "28 or 29";
+      else expected = "28";
+      fail($sformatf("STATUS.ready set at edge %0d after the release with every strobe at the 1N rate, expected %s",
+                     accepted[0] - released[0], expected));
+    end
   endtask
 
+  // A 1N strobe that rises within its jitter of a core edge
+  function automatic bit strobe_at_core_edge();
+    for (int kind = 0; kind < 3; kind++)
+      for (int lane = 0; lane < 8; lane++) begin
+        int offset_ps;
+        int phase;
+        phase = phase_permille[kind][lane];
+        if (phase < 500) offset_ps = period_1n_ps * phase / 1000;
+        else offset_ps = period_1n_ps * (phase - 500) / 1000 + period_1n_ps / 2;
+        if (offset_ps <= jitter_ps[kind][lane] || offset_ps >= period_1n_ps - jitter_ps[kind][lane]) return 1'b1;
+      end
+    return 1'b0;
+  endfunction
+
   // Interleaver holds and switch requests that meet
   task automatic run_holds();
     switch_mode(1'b1);
@@ -3972,6 +4213,7 @@
       "prbs": run_prbs();
       "resets": run_resets();
       "reset_handshake": run_reset_handshake();
+      "reset_strobes": run_reset_strobes();
       "holds": run_holds();
       "retrain_miss": run_retrain_miss();
       "recentre": run_recentre();
