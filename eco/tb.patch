diff --git a/tb/mrdb_tb.sv b/tb/mrdb_tb.sv
index 37a91ac..425bedd 100644
--- a/tb/mrdb_tb.sv
+++ b/tb/mrdb_tb.sv
@@ -644,6 +644,29 @@ module mrdb_tb;
   bit [7:0] dram_inject [2];
   int inject_bit;
 
+  // Streams that the bench shapes UI by UI for the checker cases, on side 0
+  // (host) or 1 (DRAM). Queued UIs go first, then a held level, and
+  // otherwise the sequence runs on from its state.
+  bit shaped_on [2][8];
+  int shaped_channel;
+  logic [30:0] shaped_state [2][8];
+  logic [30:0] shaped_resume [2][8];
+  bit shaped_queue [2][8][$];
+  bit shaped_held [2][8];
+  bit shaped_level [2][8];
+
+  // Reference checker on the shaped streams
+  logic [30:0] reference_seen [2][8];
+  bit reference_armed [2][8];
+
+  initial begin
+    foreach (shaped_on[side, lane]) begin
+      shaped_on[side][lane] = 1'b0;
+      shaped_held[side][lane] = 1'b0;
+      reference_armed[side][lane] = 1'b0;
+    end
+  end
+
   // x[n] = x[n-31] ^ x[n-28]; history[0] is the newest UI
   function automatic logic [30:0] prbs_advance(logic [30:0] history);
     return {history[29:0], history[30] ^ history[27]};
@@ -654,6 +677,7 @@ module mrdb_tb;
     longint key;
     key = n * 8 + lane;
     value = 8'($urandom);
+    if (shaped_on[0][lane]) return shaped_host(lane);
     if (host_drive_prbs[lane]) begin
       for (int k = 0; k < 8; k++) begin
         host_source[lane] = prbs_advance(host_source[lane]);
@@ -679,6 +703,7 @@ module mrdb_tb;
     key = n * 16 + channel * 8 + lane;
     width = strobe_mr[channel + 1] ? 4 : 8;
     value = 8'($urandom);
+    if (shaped_on[1][lane] && channel == shaped_channel) return shaped_dram(lane, width, value);
     if (dram_drive_prbs[channel][lane]) begin
       for (int k = 0; k < width; k++) begin
         dram_source[channel][lane] = prbs_advance(dram_source[channel][lane]);
@@ -1435,6 +1460,363 @@ module mrdb_tb;
     if (min_write_latency != max_write_latency || min_read_latency != max_read_latency)
       fail($sformatf("latency varies over lanes: write %0d to %0d, read %0d to %0d",
                      min_write_latency, max_write_latency, min_read_latency, max_read_latency));
+    if (mode_mr) held_read_latency();
+    else falling_edge_1n();
+  endtask
+
+  // Each strobe takes up a new crossing edge when it locks again. A lock
+  // drops one pulse, so callers re-centre afterwards.
+  task automatic relock_strobes();
+    for (int kind = 0; kind < 3; kind++) relock[kind] = '1;
+    wait_cycles(4);
+  endtask
+
+  // Commands on every edge through a re-centring or a reset
+  //
+  // The core must refuse and count every valid command until the edge that
+  // sets STATUS.ready and carry out every one from that edge on. The pattern
+  // is legal wherever that edge falls: W0 R0 in 1N mode and W0 R0 W1 R1 in
+  // MR mode, all on rank 0. Nothing is booked, so callers turn the lane
+  // checks off while it runs. The first enable on a port gives the first
+  // command carried out, and every later one must show its enables in full.
+  // Enables up to edge quiet_until belong to a burst booked before the
+  // stream, which the lane checks judge instead.
+  longint stream_first;
+  longint stream_last;
+  longint stream_accepted;
+  logic [7:0] stream_enable [3][longint];
+
+  function automatic bit stream_write(longint c);
+    return (c - stream_first) % 2 == 0;
+  endfunction
+
+  function automatic int stream_channel(longint c);
+    return track_mr ? int'((c - stream_first) % 4) / 2 : 0;
+  endfunction
+
+  function automatic int longest_latency(int mode);
+    return write_latency[mode] > read_latency[mode] ? write_latency[mode] : read_latency[mode];
+  endfunction
+
+  task automatic command_stream(longint first, int limit, longint quiet_until = 0);
+    longint next;
+    bit seen;
+    int mode;
+    mode = track_mr;
+    for (int port = 0; port < 3; port++) stream_enable[port].delete();
+    stream_first = first;
+    stream_last = first + limit - 1;
+    next = first;
+    seen = 1'b0;
+    while (next <= stream_last || cycle <= stream_last + longest_latency(mode) + 16) begin
+      while (next <= stream_last && next <= cycle + 3) begin
+        issue(next, stream_write(next), stream_channel(next), 0, 1'b0);
+        next++;
+      end
+      @(tick);
+      stream_enable[0][cycle] = pc0_wdata_en;
+      stream_enable[1][cycle] = pc1_wdata_en;
+      stream_enable[2][cycle] = host_rdata_en;
+      if (!seen && cycle > quiet_until && (pc0_wdata_en | pc1_wdata_en | host_rdata_en) != 8'h00) begin
+        seen = 1'b1;
+        stream_last = next + 3;
+      end
+    end
+
+    // first command carried out, from the first enable on each port
+    stream_accepted = -1;
+    for (int port = 0; port < 3; port++) begin
+      longint offset;
+      offset = port < 2 ? write_latency[mode] + 12 : read_latency[mode] + 14;
+      for (longint e = stream_first; e <= cycle; e++)
+        if (e > quiet_until && stream_enable[port].exists(e) && stream_enable[port][e] != 8'h00) begin
+          if (stream_accepted < 0 || e - offset < stream_accepted) stream_accepted = e - offset;
+          break;
+        end
+    end
+    $display("command stream from edge %0d: first command carried out at edge %0d", stream_first, stream_accepted);
+  endtask
+
+  // Every command of the stream from the first one carried out shows its
+  // enables on every lane, for 16 / W edges of a write and 2 of a read.
+  function automatic void stream_check_carried();
+    int mode;
+    mode = track_mr;
+    checks_done++;
+    if (stream_accepted < stream_first || stream_accepted > stream_last) begin
+      fail($sformatf("no command of the stream from edge %0d was carried out (first burst from edge %0d)",
+                     stream_first, stream_accepted));
+      return;
+    end
+    for (longint c = stream_accepted; c <= stream_last; c++) begin
+      int port;
+      int edges;
+      longint launch;
+      if (stream_write(c)) begin
+        port = stream_channel(c);
+        launch = c + write_latency[mode] + 12;
+        edges = mode ? 4 : 2;
+      end else begin
+        port = 2;
+        launch = c + read_latency[mode] + 14;
+        edges = 2;
+      end
+      for (int k = 0; k < edges; k++)
+        if (!stream_enable[port].exists(launch + k) || stream_enable[port][launch + k] !== 8'hFF)
+          fail($sformatf("command of the stream at edge %0d, after the first one carried out at %0d, not carried out at edge %0d",
+                         c, stream_accepted, launch + k));
+    end
+  endfunction
+
+  // Core edge counts when the latest APB access started (psel rose) and
+  // when it completed (the apb_clk edge that takes pready)
+  longint apb_start_edge;
+  longint apb_end_edge;
+
+  always @(posedge apb_psel) apb_start_edge = cycle;
+
+  always @(posedge apb_clk) if (apb_psel && apb_penable && apb_pready) apb_end_edge = cycle;
+
+  // EDGE_1N or EDGE_MR of lanes 0 to 3 as software picks it from the strobe
+  // phases, which there give each FIFO kind a falling edge that labels its
+  // strobe one edge late and one that does not. Lanes 4 to 7 stay on the
+  // rising edge. Then a re-centring in the mode in use with a command on every
+  // edge. Without a clear, DISCARDS then gains exactly the commands before
+  // the one carried out first. With clear_inside, DISCARDS is written while
+  // the commands are refused. The bench follows the bridge's request from
+  // the APB pins, so it knows the edge at which the clear takes effect, and
+  // the count must be exactly the discards sampled from the edge before it
+  // on. The count must also hold every discard sampled after the access
+  // completed and none sampled before psel rose. A clear that lost against a
+  // discard would keep the earlier ones. The run must not have re-centred
+  // before, so that STATUS.recentred is clear.
+  //
+  // The clear waits behind CLK_CTRL, whose handshake holds the bridge for
+  // three more APB cycles, so it completes about 80 ns after CLK_CTRL. At
+  // 0.833 ns an idle core refuses commands for only about 75 ns after
+  // CLK_CTRL. So with a clear we raise RL to DRAIN_READ_LATENCY and send one
+  // read just before CLK_CTRL, while the bridge is idle. The core drains
+  // that read before it centres, which keeps commands refused about 40 edges
+  // longer at any period. The strobes lock again once the read has passed
+  // its FIFOs.
+  localparam int DRAIN_READ_LATENCY = 40;
+
+  bit [2:0] picked_edges [8];
+  bit recentre_cleared;
+  longint clear_start;
+  longint clear_end;
+  longint clear_taken;
+  int discards_before;
+
+  task automatic recentre_on_picked_edges(bit clear_inside);
+    int mode;
+    longint read_edge;
+    longint quiet_until;
+    mode = track_mr;
+    discards_before = expected_discards;
+    recentre_cleared = clear_inside;
+    wait_drained();
+    if (clear_inside) set_latency(mode, write_latency[mode], DRAIN_READ_LATENCY);
+    for (int lane = 0; lane < 8; lane++) begin
+      picked_edges[lane] = 3'b000;
+      if (lane < 4) begin
+        for (int kind = 0; kind < 3; kind++) picked_edges[lane][kind] = edge_for(phase_permille[kind][lane]);
+        set_edges(mode, lane, picked_edges[lane]);
+      end
+    end
+    read_edge = 0;
+    quiet_until = 0;
+    if (clear_inside) begin
+      // the bridge is idle five APB cycles after an access
+      repeat (5) @(posedge apb_clk);
+      apb_watch(1'b1);
+      @(tick);
+      read_edge = cycle + 3;
+      issue(read_edge, 1'b0, 0, 0);
+      while (cycle < read_edge) @(tick);
+      quiet_until = last_expected_edge;
+      fork
+        reg_write(CLK_CTRL, 32'(mode) | 32'h2);
+        begin
+          // the read's last UI leaves its FIFO at edge read_edge + RL + 7
+          while (cycle < read_edge + read_latency[mode] + 8) @(tick);
+          relock_strobes();
+        end
+      join
+    end else begin
+      relock_strobes();
+      reg_write(CLK_CTRL, 32'(mode) | 32'h2);
+    end
+    clear_start = 0;
+    clear_end = 0;
+    clear_taken = 0;
+    fork
+      command_stream(cycle + 3, 600, quiet_until);
+      begin
+        while (cycle < quiet_until) @(tick);
+        check_pc_lane[0] = 8'h00;
+        check_pc_lane[1] = 8'h00;
+        check_host_lane = 8'h00;
+      end
+      if (clear_inside) begin
+        wait_cycles(12);
+        top_write_at(DISCARDS, 32'h5A5A, clear_taken);
+        apb_watch(1'b0);
+        clear_start = apb_start_edge;
+        clear_end = apb_end_edge;
+      end
+    join
+    check_pc_lane[0] = 8'hFF;
+    check_pc_lane[1] = 8'hFF;
+    check_host_lane = 8'hFF;
+    stream_check_carried();
+    wait_ready(32'(mode) | 32'h4);
+  endtask
+
+  // Registers after that re-centring, read while the next traffic runs
+  task automatic recentre_register_checks();
+    logic [31:0] value;
+    longint counted_from;
+    reg_expect(STATUS, 32'(track_mr) | 32'h14, 32'h1F);
+    for (int lane = 0; lane < 4; lane += 3)
+      reg_expect(lane_address(lane, 8'h0C), {21'd0, picked_edges[lane], 8'h07}, 32'h777);
+
+    reg_read(DISCARDS, value);
+    checks_done++;
+    if (!recentre_cleared) begin
+      if (value !== 32'(discards_before + stream_accepted - stream_first))
+        fail($sformatf("DISCARDS %0d after the re-centring, expected %0d: commands from edge %0d refused up to %0d",
+                       value, discards_before + stream_accepted - stream_first, stream_first, stream_accepted - 1));
+    end else if (clear_end + 2 >= stream_accepted) begin
+      fail($sformatf("bench: the DISCARDS write ended at edge %0d, too close to the first command carried out at %0d",
+                     clear_end, stream_accepted));
+    end else if (value > stream_accepted - 1 - clear_start || value < stream_accepted - 1 - clear_end) begin
+      fail($sformatf("DISCARDS %0d after a clear written between edges %0d and %0d, with commands refused from %0d to %0d; expected %0d to %0d",
+                     value, clear_start, clear_end, stream_first, stream_accepted - 1,
+                     stream_accepted - 1 - clear_end, stream_accepted - 1 - clear_start));
+    end else begin
+      // a discard counts two edges after its command is sampled
+      counted_from = clear_taken - 1 > stream_first ? clear_taken - 1 : stream_first;
+      if (value !== 32'(stream_accepted - counted_from))
+        fail($sformatf("DISCARDS %0d after a clear that took effect at edge %0d, with commands refused from %0d to %0d; expected %0d",
+                       value, clear_taken, stream_first, stream_accepted - 1, stream_accepted - counted_from));
+    end
+    if (recentre_cleared)
+      $display("re-centring: DISCARDS %0d, commands refused from edge %0d to %0d, clear written between edges %0d and %0d, taking effect at %0d",
+               value, stream_first, stream_accepted - 1, clear_start, clear_end, clear_taken);
+    else
+      $display("re-centring: DISCARDS %0d, commands refused from edge %0d to %0d",
+               value, stream_first, stream_accepted - 1);
+    expected_discards = int'(value);
+  endtask
+
+  // Latency at the ports as the requirements count it: the core edges after
+  // the strobe edge that samples UI 0, up to the edge that launches it. The
+  // strobe pulse that carries label n rises after core edge n - step.
+  function automatic int port_latency(int kind, int lane, longint label, longint launch);
+    return int'(launch - label) + edge_label_step(kind, lane, track_mr);
+  endfunction
+
+  // Single bursts at zero alignment, checked word for word by the lane
+  // checks, on the FIFO edges that software picks. A strobe that the falling
+  // edge labels one edge late adds one to the latency at the ports.
+  task automatic single_burst_port_latency(output int write_largest, output int read_largest);
+    int mode;
+    mode = track_mr;
+    write_largest = 0;
+    read_largest = 0;
+    for (int b = 0; b < 8; b++) begin
+      longint c;
+      int channel;
+      c = cycle + 4;
+      channel = (b / 2) % 2;
+      issue(c, b % 2 == 0, channel, 0);
+      for (int lane = 0; lane < 8; lane++) begin
+        int latency;
+        if (b % 2 == 0) begin
+          latency = port_latency(0, lane, c + write_latency[mode] - host_d[mode][lane],
+                                 c + write_latency[mode] + 12 + align_delay[mode][0][channel][0][lane]);
+          if (latency > write_largest) write_largest = latency;
+        end else begin
+          latency = port_latency(1 + channel, lane, c + read_latency[mode] - align_delay[mode][0][channel][1][lane],
+                                 c + read_latency[mode] + 14 + host_h[mode][lane] / 8);
+          if (latency > read_largest) read_largest = latency;
+        end
+      end
+      wait_cycles(6);
+    end
+    wait_drained();
+  endtask
+
+  // Falling crossing edge in 1N mode. After reset every FIFO crosses on the
+  // rising edge, so EDGE_1N takes effect with a re-centring, which also
+  // checks the command at the edge that sets ready. Then traffic on every
+  // rank is checked word for word, with a host deskew of their own on lane 0
+  // (falling edge) and lane 3 (falling edge, labelled one edge late).
+  task automatic falling_edge_1n();
+    int write_largest;
+    int read_largest;
+    recentre_on_picked_edges(1'b0);
+
+    fork
+      recentre_register_checks();
+      single_burst_port_latency(write_largest, read_largest);
+    join
+    $display("1N with the falling edge on lanes 0 to 3 at 110 and 890 permille: latency at the ports %0d write, %0d read",
+             write_largest, read_largest);
+    checks_done++;
+    if (write_largest != 13 || read_largest != 15)
+      fail($sformatf("1N port latency %0d write and %0d read, expected 13 and 15 with strobes labelled one edge late",
+                     write_largest, read_largest));
+
+    set_host(0, 0, 4, 1, 3);
+    set_host(0, 3, 2, 3, 6);
+    spacing_reset();
+    mixed_traffic(32, 3);
+    wait_drained();
+  endtask
+
+  // Reads one edge apart with the read FIFOs on the edges software picks.
+  // The second read of each pair is held one cycle, so its latency is 15 at
+  // the ports, and 16 where the falling edge labels its strobe one edge late.
+  // The re-centring that takes up EDGE_MR carries the clear of DISCARDS.
+  // Groups are five edges apart and swap their channel order, so that reads
+  // of one channel stay four edges apart.
+  task automatic held_read_latency();
+    int largest;
+    int run_read_latency;
+    run_read_latency = read_latency[1];
+    recentre_on_picked_edges(1'b1);
+
+    // the re-centring left RL at DRAIN_READ_LATENCY
+    wait_drained();
+    set_latency(1, write_latency[1], run_read_latency);
+    reg_expect(LAT_MR, 32'(write_latency[1] | (run_read_latency << 8)));
+    largest = 0;
+    fork
+      recentre_register_checks();
+      for (int g = 0; g < 16; g++) begin
+        longint c;
+        c = cycle + 4;
+        issue(c, 1'b0, g % 2, 0);
+        issue(c + 1, 1'b0, 1 - g % 2, 0);
+        for (int lane = 0; lane < 8; lane++)
+          for (int held = 0; held < 2; held++) begin
+            int channel;
+            int latency;
+            channel = held ? 1 - g % 2 : g % 2;
+            latency = port_latency(1 + channel, lane, c + held + read_latency[1] - align_delay[1][0][channel][1][lane],
+                                   c + read_latency[1] + 14 + 2 * held);
+            if (latency > largest) largest = latency;
+          end
+        wait_cycles(5);
+      end
+    join
+    wait_drained();
+    $display("MR held reads at RL %0d with the falling edge on lanes 0 to 3 at 110 and 890 permille: latency at the ports up to %0d",
+             read_latency[1], largest);
+    checks_done++;
+    if (largest != 16) fail($sformatf("largest held read latency %0d, expected 16", largest));
   endtask
 
   // Every lane with its own strobe phases, burst start UI and deskew
@@ -1873,8 +2255,8 @@ module mrdb_tb;
   localparam int EDGE_LANE = 1;
   localparam longint EDGE_NEVER = 64'd1 << 40;
 
-  // Release 1.0's checker judges e[n] alone.
-  localparam bit CHECKER_ZERO_RUN = 1'b0;
+  // The checker also counts a UI that ends a run of 31 zeros.
+  localparam bit CHECKER_ZERO_RUN = 1'b1;
 
   // APB requests as the bridge raises them
   //
@@ -1943,6 +2325,32 @@ module mrdb_tb;
     if (error !== 1'b0) fail($sformatf("APB access to lane %0d offset %h ended with pslverr", EDGE_LANE, offset));
   endtask
 
+  // Request watcher on or off
+  task automatic apb_watch(bit on);
+    apb_watching = on;
+    if (on)
+      fork
+        watch_apb_requests();
+      join_none
+  endtask
+
+  // A top register write, and the core edge at which it takes effect: three
+  // edges after the first core edge that sees the request. The request
+  // watcher must be running, and must have seen the bridge idle.
+  task automatic top_write_at(logic [11:0] address, logic [31:0] value, output longint taken);
+    logic [31:0] rdata;
+    logic error;
+    fork
+      begin
+        @(apb_request_raised);
+        core_edge_after(apb_request_time, taken);
+        taken += 3;
+      end
+      apb_access(1'b1, address, value, rdata, error);
+    join
+    if (error !== 1'b0) fail($sformatf("APB write to %h ended with pslverr", address));
+  endtask
+
   // Both lines, booked four cycles ahead of the strobes. Each holds its
   // level, or runs the sequence while its edge_sequence bit is set.
   bit edge_streaming;
@@ -2240,6 +2648,264 @@ module mrdb_tb;
     check_pc_lane[1] = 8'hFF;
   endtask
 
+  // Shaped streams and their reference checker
+
+  function automatic logic shaped_next(int side, int lane);
+    logic value;
+    if (shaped_queue[side][lane].size() > 0) begin
+      value = shaped_queue[side][lane].pop_front();
+      if (shaped_queue[side][lane].size() == 0) shaped_state[side][lane] = shaped_resume[side][lane];
+    end else if (shaped_held[side][lane]) begin
+      value = shaped_level[side][lane];
+    end else begin
+      shaped_state[side][lane] = prbs_advance(shaped_state[side][lane]);
+      value = shaped_state[side][lane][0];
+    end
+    return value;
+  endfunction
+
+  // A judged UI counts one error when y[n] ^ y[n-28] ^ y[n-31] is 1 or when
+  // it ends a run of 31 zeros.
+  function automatic void reference_judge(int side, int lane, int position, logic value);
+    logic [30:0] seen;
+    seen = reference_seen[side][lane];
+    if (reference_armed[side][lane] && ((value ^ seen[27] ^ seen[30]) || (!value && seen[29:0] == '0))) begin
+      if (side == 0) host_err_expected[lane][position]++;
+      else dram_err_expected[lane][position]++;
+    end
+    reference_seen[side][lane] = {seen[29:0], value};
+  endfunction
+
+  // The host checker sees hwck bit k in position k - u.
+  function automatic logic [7:0] shaped_host(int lane);
+    logic [7:0] value;
+    for (int k = 0; k < 8; k++) begin
+      value[k] = shaped_next(0, lane);
+      reference_judge(0, lane, (k + 8 - host_u[track_mr][lane]) % 8, value[k]);
+    end
+    return value;
+  endfunction
+
+  function automatic logic [7:0] shaped_dram(int lane, int width, logic [7:0] value);
+    for (int k = 0; k < width; k++) begin
+      value[k] = shaped_next(1, lane);
+      reference_judge(1, lane, k, value[k]);
+    end
+    return value;
+  endfunction
+
+  // Where the sequence stands once the queue has run out
+  function automatic logic [30:0] shaped_tail(int side, int lane);
+    return shaped_queue[side][lane].size() > 0 ? shaped_resume[side][lane] : shaped_state[side][lane];
+  endfunction
+
+  // Queue count UIs of the sequence after start, with UI flip inverted (-1
+  // for none)
+  function automatic void queue_sequence(int side, int lane, logic [30:0] start, int count, int flip = -1);
+    logic [30:0] state;
+    state = start;
+    for (int k = 0; k < count; k++) begin
+      state = prbs_advance(state);
+      shaped_queue[side][lane].push_back(state[0] ^ (k == flip));
+    end
+    shaped_resume[side][lane] = state;
+  endfunction
+
+  // Queue count UIs at one level. The sequence then goes on from where it
+  // stopped.
+  function automatic void queue_level(int side, int lane, bit level, int count);
+    logic [30:0] state;
+    state = shaped_tail(side, lane);
+    repeat (count) shaped_queue[side][lane].push_back(level);
+    shaped_resume[side][lane] = state;
+  endfunction
+
+  // First UI from index from on that holds level, in bit position of a
+  // cycle of width UIs, or anywhere for position -1
+  function automatic int sequence_find(logic [30:0] start, int from, bit level, int position, int width);
+    logic [30:0] state;
+    state = start;
+    for (int k = 0; k < from + 16 * width; k++) begin
+      state = prbs_advance(state);
+      if (k >= from && state[0] == level && (position < 0 || k % width == position)) return k;
+    end
+    fail("no UI of the level asked for in the sequence searched");
+    return from;
+  endfunction
+
+  // The sequence runs 1 0 0 1, its only run of 30 zeros, 1, 27 zeros and 1
+  // from this state, found by running back 34 UIs from the state that holds
+  // a 1 and then the 30 zeros. Inverting the 1 before the run leaves 33
+  // zeros in a row (UI 3), and the 1 after it leaves 58 (UI 34).
+  function automatic logic [30:0] prbs_before_run();
+    logic [30:0] state;
+    state = 31'h4000_0000;
+    repeat (34) state = {state[0] ^ state[28], state[30:1]};
+    return state;
+  endfunction
+
+  task automatic shaped_settle();
+    for (int lane = 0; lane < 8; lane++)
+      while (shaped_queue[0][lane].size() > 0 || shaped_queue[1][lane].size() > 0) @(tick);
+    wait_cycles(20);
+  endtask
+
+  task automatic expect_shaped_counts(int lane, int width, bit host, string what);
+    logic [31:0] value;
+    for (int k = 0; k < 8; k++)
+      for (int dram = 0; dram < 2; dram++) begin
+        if (dram ? k >= width : !host) continue;
+        reg_read(lane_address(lane, (dram ? 8'h60 : 8'h40) + 4 * k), value);
+        checks_done++;
+        if (value !== 32'(dram ? dram_err_expected[lane][k] : host_err_expected[lane][k]))
+          fail($sformatf("lane %0d %s_ERR_%0d reads %0d, expected %0d (%s)", lane, dram ? "DRAM" : "HOST", k,
+                         value, dram ? dram_err_expected[lane][k] : host_err_expected[lane][k], what));
+      end
+  endtask
+
+  // A clear that meets an error on one core edge wins, and that error is not
+  // counted. The lane's lines are held at 1, which counts an error in every
+  // position on every edge, so the clear always meets one. The bench cannot
+  // see the edge at which an access reaches the lane, but in 1N mode an APB
+  // cycle is exactly eight core edges, so two accesses that each start on an
+  // idle bridge reach the lane as many edges apart as their starts. A write
+  // acts, and a read is launched with the count from before, two edges after
+  // the lane samples the access, so the read must give one less than the
+  // edges between the two starts. The bridge stays busy for about three APB
+  // cycles after an access and holds back a request that comes sooner, so
+  // each timed access waits five.
+  task automatic prbs_clear_meets_error(int lane, bit dram, int position);
+    logic [11:0] address;
+    logic [31:0] value;
+    longint cleared;
+    longint edges;
+    address = lane_address(lane, (dram ? 8'h60 : 8'h40) + 4 * position);
+    repeat (5) @(posedge apb_clk);
+    reg_write(address, 32'h0);
+    cleared = apb_start_edge;
+    repeat (5) @(posedge apb_clk);
+    reg_read(address, value);
+    edges = apb_start_edge - cleared;
+    checks_done++;
+    if (edges % 8 != 0) fail($sformatf("APB accesses %0d core edges apart in 1N mode", edges));
+    if (value !== 32'(edges - 1))
+      fail($sformatf("lane %0d %s_ERR_%0d reads %0d with an error on every edge since a clear %0d edges before, expected %0d",
+                     lane, dram ? "DRAM" : "HOST", position, value, edges, edges - 1));
+  endtask
+
+  // Checker cases on shaped streams, with every count checked by the
+  // reference from the time the checker has surely filled. Lane 0 takes what
+  // release 1.0 already counts: the run of 30 zeros at every alignment, each
+  // restart of the sequence counting its jump, a line held at 1, and single
+  // flips of either kind. Lanes 2 and 6 take the run of 30 zeros at every
+  // alignment too, so that the run test is seen on more lanes than one, at a
+  // cost of one APB read a counter. Lane 5 takes the zero-run rule: a line
+  // held at 0 and the two 1-to-0 flips that leave 58 and 33 zeros in a row.
+  // In 1N mode lane 7 meets clears with errors. Counters are read with the
+  // checkers off, which keeps them. The host counters of both modes are read
+  // once, after the MR cases, since an access costs more than all of a case.
+  task automatic prbs_cases(bit mode_mr);
+    int width;
+    int channel;
+    int cleared;
+    logic [30:0] run_start;
+    int run_lanes [2] = '{2, 6};
+    width = mode_mr ? 4 : 8;
+    channel = mode_mr ? 0 : 1;
+    run_start = prbs_before_run();
+    shaped_channel = channel;
+
+    // valid streams at phases of their own before the checkers start
+    for (int side = 0; side < 2; side++) begin
+      shaped_state[side][0] = 31'($urandom) | 31'd1;
+      shaped_state[side][5] = 31'($urandom) | 31'd1;
+      shaped_on[side][0] = 1'b1;
+      shaped_on[side][5] = 1'b1;
+      shaped_held[side][7] = !mode_mr;
+      shaped_level[side][7] = 1'b1;
+      shaped_on[side][7] = !mode_mr;
+    end
+    foreach (run_lanes[i]) begin
+      for (int side = 0; side < 2; side++) begin
+        shaped_state[side][run_lanes[i]] = 31'($urandom) | 31'd1;
+        shaped_on[side][run_lanes[i]] = 1'b1;
+      end
+    end
+    prbs_control(0, 32'h0A | channel << 4);
+    prbs_control(5, 32'h0A | channel << 4);
+    if (!mode_mr) prbs_control(7, 32'h0A | channel << 4);
+    foreach (run_lanes[i]) prbs_control(run_lanes[i], 32'h0A | channel << 4);
+    wait_cycles(12);
+    for (int side = 0; side < 2; side++) begin
+      reference_armed[side][0] = 1'b1;
+      reference_armed[side][5] = 1'b1;
+      foreach (run_lanes[i]) reference_armed[side][run_lanes[i]] = 1'b1;
+    end
+
+    // run of 30 zeros at each alignment, held at 1, held at 0
+    for (int side = 0; side < 2; side++) begin
+      for (int j = 0; j < (side ? width : 8); j++) queue_sequence(side, 0, run_start, 65);
+      queue_sequence(side, 0, shaped_tail(side, 0), 40);
+      foreach (run_lanes[i]) begin
+        for (int j = 0; j < (side ? width : 8); j++) queue_sequence(side, run_lanes[i], run_start, 65);
+        queue_sequence(side, run_lanes[i], shaped_tail(side, run_lanes[i]), 40);
+      end
+      queue_level(side, 0, 1'b1, 48);
+      queue_level(side, 5, 1'b0, side ? 70 : 64);
+    end
+    fork
+      if (!mode_mr) begin
+        prbs_clear_meets_error(7, 1'b1, 3);
+        prbs_clear_meets_error(7, 1'b0, 6);
+        prbs_control(7, channel << 4);
+      end
+      shaped_settle();
+    join
+    shaped_on[0][7] = 1'b0;
+    shaped_on[1][7] = 1'b0;
+    foreach (run_lanes[i]) begin
+      prbs_control(run_lanes[i], channel << 4);
+      for (int side = 0; side < 2; side++) begin
+        shaped_on[side][run_lanes[i]] = 1'b0;
+        reference_armed[side][run_lanes[i]] = 1'b0;
+      end
+    end
+
+    // clears while the lines are quiet
+    cleared = mode_mr ? 1 : 6;
+    reg_write(lane_address(0, 8'h60 + 4 * cleared), 32'h0);
+    dram_err_expected[0][cleared] = 0;
+    reg_write(lane_address(5, 8'h40 + 4 * (mode_mr ? 3 : 0)), 32'hFFFF);
+    host_err_expected[5][mode_mr ? 3 : 0] = 0;
+
+    // a 0 flipped to 1 in the cleared position, a 1 flipped to 0, and the
+    // flips beside the run of 30 zeros
+    for (int side = 0; side < 2; side++) begin
+      logic [30:0] start;
+      int flip;
+      start = shaped_tail(side, 0);
+      flip = sequence_find(start, 8, 1'b0, side ? cleared : (2 + host_u[mode_mr][0]) % 8, side ? width : 8);
+      queue_sequence(side, 0, start, flip + 40, flip);
+      start = shaped_tail(side, 0);
+      flip = sequence_find(start, 8, 1'b1, -1, side ? width : 8);
+      queue_sequence(side, 0, start, flip + 40, flip);
+      queue_sequence(side, 5, run_start, 100, side == int'(mode_mr) ? 34 : 3);
+    end
+    shaped_settle();
+
+    prbs_control(0, channel << 4);
+    prbs_control(5, channel << 4);
+    for (int side = 0; side < 2; side++) begin
+      shaped_on[side][0] = 1'b0;
+      shaped_on[side][5] = 1'b0;
+      reference_armed[side][0] = 1'b0;
+      reference_armed[side][5] = 1'b0;
+    end
+    expect_shaped_counts(0, width, mode_mr, "run of 30 zeros, held at 1, flips");
+    expect_shaped_counts(5, width, mode_mr, "held at 0, 1-to-0 flips beside the run of 30 zeros");
+    foreach (run_lanes[i]) expect_shaped_counts(run_lanes[i], width, mode_mr, "run of 30 zeros at each alignment");
+  endtask
+
   task automatic run_prbs();
     for (int lane = 0; lane < 8; lane++)
       for (int k = 0; k < 8; k++) begin
@@ -2249,6 +2915,7 @@ module mrdb_tb;
     set_host(0, 0, 5, 1, 0);
     set_host(0, 3, 2, 2, 0);
     prbs_round(1'b0);
+    prbs_cases(1'b0);
 
     // any write clears a counter, whatever its data
     for (int k = 0; k < 8; k++) begin
@@ -2265,12 +2932,23 @@ module mrdb_tb;
     set_host(1, 3, 7, 1, 0);
     switch_finish(1'b1);
     prbs_round(1'b1);
+    prbs_cases(1'b1);
 
     // normal traffic once every generator is off
     mixed_traffic(16, 3);
     wait_drained();
   endtask
 
+  // A lane register read with the core on scan_clk. The lane's answer takes
+  // four core edges after the decode, which on the 10 ns clock is longer than
+  // the APB side's synchronizer, so only an acknowledge that waits for the
+  // answer gives the register's value and not the previous access's.
+  task automatic scan_mode_lane_read();
+    reg_write(lane_address(3, 8'h00), 32'h0000_0325);
+    reg_expect(ID, 32'h4D52_4442);
+    reg_expect(lane_address(3, 8'h00), 32'h0000_0325);
+  endtask
+
   // Each reset alone in mid-traffic, then an access and a command right after
   task automatic run_resets();
     logic [31:0] value;
@@ -2395,6 +3073,8 @@ module mrdb_tb;
       end
     join
     wait_ready(32'h4);
+    wait_core_settled();
+    scan_mode_lane_read();
 
     // scan mode cleared inside a core reset, then both resets: the core
     // comes back as at power-up
@@ -2584,6 +3264,78 @@ module mrdb_tb;
     mixed_traffic(30, 3);
     wait_drained();
     reg_expect(DISCARDS, 32'h0);
+    ready_edge_after_reset();
+  endtask
+
+  // Commands on every edge through a core reset, twice from the same phase
+  // of the 1N clock
+  //
+  // Commands are ignored while the reset is low and at the first three edges
+  // after it rises, then refused and counted until the edge that sets
+  // STATUS.ready, which accepts. The first reset finds that edge as the first
+  // command carried out. After the second reset the core starts from the same
+  // state at the same clock phase, so it must accept from the same edge
+  // again. There the commands from that edge on are booked and their bursts
+  // checked word for word, and the command one edge before must be counted.
+  task automatic ready_edge_after_reset();
+    longint start [2];
+    longint released [2];
+    longint accepted [2];
+    logic [31:0] value;
+    wait_drained();
+
+    for (int pass = 0; pass < 2; pass++) begin
+      longint first;
+      @(tick);
+      start[pass] = cycle;
+      first = cycle + 3;
+      if (pass == 1) accepted[1] = accepted[0] + start[1] - start[0];
+      fork
+        begin
+          core_reset_pulse(200);
+          released[pass] = cycle;
+        end
+        begin
+          // after the pulse has cleared the scoreboard
+          #0.1;
+          if (pass == 0) begin
+            check_pc_lane[0] = 8'h00;
+            check_pc_lane[1] = 8'h00;
+            check_host_lane = 8'h00;
+            command_stream(first, 600);
+            check_pc_lane[0] = 8'hFF;
+            check_pc_lane[1] = 8'hFF;
+            check_host_lane = 8'hFF;
+            accepted[0] = stream_accepted;
+          end else begin
+            stream_first = first;
+            for (longint c = first; c <= accepted[1] + 3; c++) begin
+              while (c > cycle + 3) @(tick);
+              issue(c, stream_write(c), stream_channel(c), 0, c >= accepted[1]);
+            end
+          end
+        end
+      join
+
+      if (pass == 0) begin
+        stream_check_carried();
+      end else begin
+        checks_done++;
+        if (released[1] - start[1] != released[0] - start[0])
+          fail($sformatf("bench: the second reset was released %0d edges after its start, the first %0d",
+                         released[1] - start[1], released[0] - start[0]));
+        wait_drained();
+      end
+      wait_ready(32'h4);
+      wait_core_settled();
+      reg_read(DISCARDS, value);
+      checks_done++;
+      if (value !== 32'(accepted[pass] - released[pass] - 4))
+        fail($sformatf("reset %0d: DISCARDS %0d, expected %0d for the commands after edge %0d + 3 up to the first accepted at %0d",
+                       pass + 1, value, accepted[pass] - released[pass] - 4, released[pass], accepted[pass]));
+      $display("reset %0d: released after edge %0d, first command accepted at edge %0d, DISCARDS %0d",
+               pass + 1, released[pass], accepted[pass], value);
+    end
   endtask
 
   // Interleaver holds and switch requests that meet
