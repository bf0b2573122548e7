// Self-checking top-level testbench of the MRDB core
`timescale 1ns / 1ps

module mrdb_tb;

  // Run selection and clocks

  string test_name;
  real period_ns;
  int period_mr_ps;
  int period_1n_ps;
  int error_count;
  int checks_done;
  int apb_served;
  longint cycle;

  logic core_clk_mr;
  logic core_clk_1n;
  logic apb_clk;
  logic scan_clk;
  logic core_rst_n;
  logic apb_rst_n;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    period_mr_ps = int'(period_ns * 1000.0);
    period_1n_ps = 1250;
  end

  // A PLL clock that the core does not use may be parked low between
  // switches (pll_parked), which roughly halves the run time of the bench.
  bit pll_parked [2];

  localparam int MR_START_PS = 1;
  localparam int ONE_N_START_PS = 317;

  initial begin
    core_clk_mr = 1'b0;
    #(MR_START_PS / 1000.0);
    forever begin
      #((period_mr_ps - period_mr_ps / 2) / 1000.0) core_clk_mr = !pll_parked[1];
      #((period_mr_ps / 2) / 1000.0) core_clk_mr = 1'b0;
    end
  end

  // The two PLL clocks are unrelated, so the 1N clock starts at an odd offset.
  initial begin
    core_clk_1n = 1'b0;
    #(ONE_N_START_PS / 1000.0);
    forever begin
      #((period_1n_ps / 2) / 1000.0) core_clk_1n = !pll_parked[0];
      #((period_1n_ps / 2) / 1000.0) core_clk_1n = 1'b0;
    end
  end

  // apb_clk is asynchronous, so the time of its first rising edge (1 to
  // 10,000 ps) comes from the seed. +apb_phase_ps repeats a run. A run may
  // set apb_stretch_ps while apb_clk is high to lengthen the next low phase
  // once, which moves every later edge.
  int apb_phase_ps;
  int apb_stretch_ps;

  initial begin
    if (!$value$plusargs("apb_phase_ps=%d", apb_phase_ps)) apb_phase_ps = int'($urandom_range(10000, 1));
    apb_clk = 1'b0;
    #(apb_phase_ps / 1000.0);
    forever begin
      #5 apb_clk = ~apb_clk;
      if (!apb_clk && apb_stretch_ps > 0) begin
        #(apb_stretch_ps / 1000.0);
        apb_stretch_ps = 0;
      end
    end
  end

  initial begin
    scan_clk = 1'b0;
    #2.9;
    forever #5 scan_clk = ~scan_clk;
  end

  // Design under test

  logic [15:0] cmd_word;
  logic [63:0] host_wdata;
  logic [63:0] host_rdata;
  logic [7:0] host_rdata_en;
  logic [63:0] pc0_wdata;
  logic [63:0] pc1_wdata;
  logic [7:0] pc0_wdata_en;
  logic [7:0] pc1_wdata_en;
  logic [63:0] pc0_rdata;
  logic [63:0] pc1_rdata;
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_mode;
  logic scan_en;
  logic [167:0] scan_in;
  logic [167:0] scan_out;

  // strobe[0] is hwck, strobe[1] rck0 and strobe[2] rck1, one bit per lane
  logic [7:0] strobe [3];

  mrdb dut (
    .core_clk_mr(core_clk_mr),
    .core_clk_1n(core_clk_1n),
    .cmd_word(cmd_word),
    .host_wdata(host_wdata),
    .hwck_0(strobe[0][0]),
    .hwck_1(strobe[0][1]),
    .hwck_2(strobe[0][2]),
    .hwck_3(strobe[0][3]),
    .hwck_4(strobe[0][4]),
    .hwck_5(strobe[0][5]),
    .hwck_6(strobe[0][6]),
    .hwck_7(strobe[0][7]),
    .host_rdata(host_rdata),
    .host_rdata_en(host_rdata_en),
    .pc0_wdata(pc0_wdata),
    .pc1_wdata(pc1_wdata),
    .pc0_wdata_en(pc0_wdata_en),
    .pc1_wdata_en(pc1_wdata_en),
    .pc0_rdata(pc0_rdata),
    .pc1_rdata(pc1_rdata),
    .rck0_0(strobe[1][0]),
    .rck0_1(strobe[1][1]),
    .rck0_2(strobe[1][2]),
    .rck0_3(strobe[1][3]),
    .rck0_4(strobe[1][4]),
    .rck0_5(strobe[1][5]),
    .rck0_6(strobe[1][6]),
    .rck0_7(strobe[1][7]),
    .rck1_0(strobe[2][0]),
    .rck1_1(strobe[2][1]),
    .rck1_2(strobe[2][2]),
    .rck1_3(strobe[2][3]),
    .rck1_4(strobe[2][4]),
    .rck1_5(strobe[2][5]),
    .rck1_6(strobe[2][6]),
    .rck1_7(strobe[2][7]),
    .apb_clk(apb_clk),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Errors and the verdict

  string first_error;
  int error_limit;
  int trace_lane;

  initial if (!$value$plusargs("trace_lane=%d", trace_lane)) trace_lane = -1;

  initial if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 20;

  function automatic void fail(string text);
    if (error_count == 0) first_error = text;
    if (error_count < error_limit) $display("ERROR %0.3f ns: %s", $realtime, text);
    error_count++;
  endfunction

  task automatic finish_run();
    $display("checks %0d, APB accesses %0d, core edges %0d, errors %0d", checks_done, apb_served, cycle, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first error: %s", first_error);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  int watchdog_us;

  initial begin
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 400;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog after %0d us in test %s", watchdog_us, test_name));
    finish_run();
  end

  // Shadow of the registers that set the port timing

  int host_u [2][8];
  int host_d [2][8];
  int host_h [2][8];
  int align_delay [2][4][2][2][8];
  int align_shift [2][4][2][2][8];
  int write_latency [2];
  int read_latency [2];
  bit [2:0] edge_falling [2][8];
  int expected_discards;

  function automatic void shadow_reset();
    for (int m = 0; m < 2; m++) begin
      write_latency[m] = 8;
      read_latency[m] = 16;
      for (int lane = 0; lane < 8; lane++) begin
        host_u[m][lane] = 0;
        host_d[m][lane] = 0;
        host_h[m][lane] = 0;
        edge_falling[m][lane] = 3'b000;
        for (int r = 0; r < 4; r++)
          for (int ch = 0; ch < 2; ch++)
            for (int dir = 0; dir < 2; dir++) begin
              align_delay[m][r][ch][dir][lane] = 0;
              align_shift[m][r][ch][dir][lane] = 0;
            end
      end
    end
    expected_discards = 0;
  endfunction

  // Core edge count
  //
  // The bench counts the rising edges of the PLL clock that the core uses
  // (track_mr). Outputs launched by edge e are sampled at the falling edge
  // after it, and the command for edge e+1 is driven at the same time.
  //
  // Commands are placed by counting from a tick. In the high phase the count
  // is already one ahead of the command driven, so a task that waited for
  // anything but a tick (an APB access, another clock, a delay) takes the
  // next tick before it counts again.

  bit track_mr;
  realtime core_release_time;
  realtime edge_time;
  event tick;

  // Scoreboard: expected port values keyed by edge or strobe cycle
  //   PC side:   (edge x 16 + channel x 8 + lane)
  //   host side: (edge x 8 + lane)

  logic [7:0] host_drive [longint];
  logic [7:0] dram_drive [longint];
  logic [7:0] host_mask_book [longint];
  logic [7:0] dram_mask_book [longint];
  logic [7:0] pc_expect_data [longint];
  logic [7:0] pc_expect_mask [longint];
  logic [7:0] host_expect_data [longint];
  logic [7:0] host_expect_mask [longint];
  logic [16:0] command_at [longint];
  logic [2:0] issued_kind [longint];
  longint issued_position [longint];
  longint last_expected_edge;
  longint previous_read_start;
  bit have_previous_read;

  bit check_outputs;
  bit check_reset_zero;
  bit [7:0] check_pc_lane [2];
  bit [7:0] check_host_lane;
  longint pc_uis_seen [2];
  longint host_uis_seen;

  function automatic void scoreboard_clear();
    host_drive.delete();
    dram_drive.delete();
    pc_expect_data.delete();
    pc_expect_mask.delete();
    host_expect_data.delete();
    host_expect_mask.delete();
    command_at.delete();
    issued_kind.delete();
    issued_position.delete();
    have_previous_read = 1'b0;
    last_expected_edge = 0;
  endfunction

  function automatic logic [7:0] with_bit(logic [7:0] word, int position, logic value);
    word[position] = value;
    return word;
  endfunction

  function automatic void book_host(longint key, int position, logic value);
    host_drive[key] = with_bit(host_drive.exists(key) ? host_drive[key] : 8'h00, position, value);
    host_mask_book[key] = with_bit(host_mask_book.exists(key) ? host_mask_book[key] : 8'h00, position, 1'b1);
  endfunction

  function automatic void book_dram(longint key, int position, logic value);
    dram_drive[key] = with_bit(dram_drive.exists(key) ? dram_drive[key] : 8'h00, position, value);
    dram_mask_book[key] = with_bit(dram_mask_book.exists(key) ? dram_mask_book[key] : 8'h00, position, 1'b1);
  endfunction

  function automatic void expect_pc(longint key, int position, logic value);
    pc_expect_data[key] = with_bit(pc_expect_data.exists(key) ? pc_expect_data[key] : 8'h00, position, value);
    pc_expect_mask[key] = with_bit(pc_expect_mask.exists(key) ? pc_expect_mask[key] : 8'h00, position, 1'b1);
  endfunction

  function automatic void expect_host(longint key, int position, logic value);
    host_expect_data[key] = with_bit(host_expect_data.exists(key) ? host_expect_data[key] : 8'h00, position, value);
    host_expect_mask[key] = with_bit(host_expect_mask.exists(key) ? host_expect_mask[key] : 8'h00, position, 1'b1);
  endfunction

  // Latency measurement: first launch edge of each burst, per lane

  //
  // Each booked burst queues the strobe cycle of its UI 0, and the next rising
  // enable on that port and lane closes it. Latency runs keep bursts apart,
  // so every burst gives exactly one rising enable.

  bit measure_latency;
  longint write_ui0_cycle [16][$];
  longint read_ui0_cycle [8][$];
  bit previous_pc_enable [16];
  bit previous_host_enable [8];
  int max_write_latency;
  int max_read_latency;
  int min_write_latency;
  int min_read_latency;

  // First MR bursts, UI by UI
  //
  // Slots 0 and 1 hold the first MR writes to PC0 and PC1, slots 2 and 3 the
  // first MR reads from them. Each lane keeps the port position of UI 0
  // (edge x UIs per cycle + bit), the booked UIs and the port bits seen at
  // those 16 positions.
  bit watch_first;
  bit first_booked [4];
  longint first_command [4];
  longint first_start [4][8];
  logic [15:0] first_data [4][8];
  logic [15:0] first_seen [4][8];

  function automatic void first_burst_clear();
    watch_first = 1'b0;
    for (int slot = 0; slot < 4; slot++) first_booked[slot] = 1'b0;
  endfunction

  function automatic void first_burst_book(int slot, longint c, int lane, longint start, logic [15:0] data);
    if (!watch_first || !track_mr || first_booked[slot]) return;
    first_command[slot] = c;
    first_start[slot][lane] = start;
    first_data[slot][lane] = data;
    first_seen[slot][lane] = 'x;
  endfunction

  // Commands and their port timing

  function automatic logic [15:0] command_word(bit write, int channel, int rank);
    return {1'b1, write, channel[0], rank[1:0], 11'($urandom)};
  endfunction

  // A burst is booked when its word is driven, one edge ahead, from the
  // tables and mode of that moment, so bookings follow command order.
  function automatic void book_write(longint c, int channel, int rank);
    int mode;
    int width;
    mode = track_mr;
    width = track_mr ? 4 : 8;
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] data;
      longint first;
      longint base;
      int shift;
      data = 16'($urandom);
      first = (c + write_latency[mode] - host_d[mode][lane]) * 8 + host_u[mode][lane];
      base = c + write_latency[mode] + 12 + align_delay[mode][rank][channel][0][lane];
      shift = align_shift[mode][rank][channel][0][lane] % width;
      for (int j = 0; j < 16; j++) begin
        longint position;
        longint edge_number;
        position = first + j;
        book_host((position >> 3) * 8 + lane, int'(position & 7), data[j]);
        edge_number = base + (shift + j) / width;
        expect_pc(edge_number * 16 + channel * 8 + lane, (shift + j) % width, data[j]);
        if (edge_number > last_expected_edge) last_expected_edge = edge_number;
      end
      first_burst_book(channel, c, lane, base * width + shift, data);
      if (measure_latency) write_ui0_cycle[channel * 8 + lane].push_back(first >> 3);
    end
    if (watch_first && track_mr) first_booked[channel] = 1'b1;
  endfunction

  function automatic void book_read(longint c, int channel, int rank);
    int mode;
    int width;
    longint start;
    mode = track_mr;
    width = track_mr ? 4 : 8;
    start = c + read_latency[mode] + 14;
    if (have_previous_read && start < previous_read_start + 2) start = previous_read_start + 2;
    previous_read_start = start;
    have_previous_read = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      logic [15:0] data;
      longint first;
      int shift;
      data = 16'($urandom);
      first = (c + read_latency[mode] - align_delay[mode][rank][channel][1][lane]) * width
              + align_shift[mode][rank][channel][1][lane] % width;
      shift = host_h[mode][lane];
      for (int j = 0; j < 16; j++) begin
        longint position;
        longint edge_number;
        position = first + j;
        book_dram((position / width) * 16 + channel * 8 + lane, int'(position % width), data[j]);
        edge_number = start + (shift + j) / 8;
        expect_host(edge_number * 8 + lane, (shift + j) % 8, data[j]);
        if (edge_number > last_expected_edge) last_expected_edge = edge_number;
      end
      first_burst_book(2 + channel, c, lane, start * 8 + shift, data);
      if (measure_latency) read_ui0_cycle[lane].push_back(first / width);
    end
    if (watch_first && track_mr) first_booked[2 + channel] = 1'b1;
  endfunction

  // The bench's own commands keep the Spacing rule of the interface, which
  // it checks against every command issued since the last reset: writes two
  // edges apart, and commands of one channel and direction 16 / W edges
  // apart with their first PC port UIs (edge x W + bit, from the tables at
  // issue) 16 apart on every lane. A read one edge after another is allowed
  // and held. Commands meant to be refused are held to the rule as well.
  // A cycle delay moves a burst by up to 92 edges, so commands up to 128
  // edges apart are compared.
  localparam int SPACING_REACH = 128;

  function automatic void check_spacing(longint c, bit write, int channel, int rank);
    int mode;
    int width;
    int dir;
    int sign;
    longint position [8];
    string name;
    mode = track_mr;
    width = track_mr ? 4 : 8;
    dir = write ? 0 : 1;
    sign = write ? 1 : -1;
    name = $sformatf("PC%0d %s", channel, write ? string'("writes") : string'("reads"));
    for (int lane = 0; lane < 8; lane++)
      position[lane] = (c + sign * align_delay[mode][rank][channel][dir][lane]) * width
                       + align_shift[mode][rank][channel][dir][lane] % width;
    for (longint e = c - SPACING_REACH; e <= c + SPACING_REACH; e++) begin
      logic [2:0] kind;
      longint first;
      longint second;
      if (e == c || !issued_kind.exists(e)) continue;
      kind = issued_kind[e];
      first = e < c ? e : c;
      second = e < c ? c : e;
      if (second - first == 1 && write && kind[1])
        fail($sformatf("bench: writes at edges %0d and %0d, one edge apart", first, second));
      if (kind != {mode[0], write, channel[0]}) continue;
      if (second - first < 16 / width)
        fail($sformatf("bench: %s at edges %0d and %0d, %0d edges apart", name, first, second, second - first));
      for (int lane = 0; lane < 8; lane++) begin
        longint first_position;
        longint second_position;
        first_position = e < c ? issued_position[e * 8 + lane] : position[lane];
        second_position = e < c ? position[lane] : issued_position[e * 8 + lane];
        if (second_position < first_position + 16) begin
          fail($sformatf("bench: %s at edges %0d and %0d overlap at the PC port on lane %0d (UI 0 at %0d and %0d)",
                         name, first, second, lane, first_position, second_position));
          break;
        end
      end
    end
    issued_kind[c] = {mode[0], write, channel[0]};
    for (int lane = 0; lane < 8; lane++) issued_position[c * 8 + lane] = position[lane];
  endfunction

  // Issue a command for edge c, at least two edges ahead. With accept clear
  // the core must discard it and count it.
  function automatic void issue(longint c, bit write, int channel, int rank, bit accept = 1'b1);
    if (command_at.exists(c) || c < cycle + 2) fail($sformatf("bench issued a command for edge %0d too late", c));
    check_spacing(c, write, channel, rank);
    command_at[c] = {accept, command_word(write, channel, rank)};
    if (!accept) expected_discards++;
  endfunction

  // Port checks at each core edge

  function automatic void check_edge(longint e);
    if (trace_lane >= 0)
      $display("trace edge %0d cmd %h host %b %h/%h pc0 %b %h/%h pc1 %b %h/%h", e, cmd_word,
               host_rdata_en[trace_lane], host_rdata[8 * trace_lane +: 8],
               host_expect_data.exists(e * 8 + trace_lane) ? host_expect_data[e * 8 + trace_lane] : 8'hxx,
               pc0_wdata_en[trace_lane], pc0_wdata[8 * trace_lane +: 8],
               pc_expect_data.exists(e * 16 + trace_lane) ? pc_expect_data[e * 16 + trace_lane] : 8'hxx,
               pc1_wdata_en[trace_lane], pc1_wdata[8 * trace_lane +: 8],
               pc_expect_data.exists(e * 16 + 8 + trace_lane) ? pc_expect_data[e * 16 + 8 + trace_lane] : 8'hxx);
    for (int channel = 0; channel < 2; channel++) begin
      logic [63:0] data_port;
      logic [7:0] enable_port;
      data_port = channel ? pc1_wdata : pc0_wdata;
      enable_port = channel ? pc1_wdata_en : pc0_wdata_en;
      for (int lane = 0; lane < 8; lane++) begin
        longint key;
        logic [7:0] mask;
        logic [7:0] data;
        key = e * 16 + channel * 8 + lane;
        mask = pc_expect_mask.exists(key) ? pc_expect_mask[key] : 8'h00;
        data = pc_expect_data.exists(key) ? pc_expect_data[key] : 8'h00;
        if (check_pc_lane[channel][lane]) begin
          checks_done++;
          if (enable_port[lane] !== (mask != 0))
            fail($sformatf("edge %0d pc%0d_wdata_en[%0d] = %b, expected %b",
                           e, channel, lane, enable_port[lane], mask != 0));
          if (data_port[8 * lane +: 8] !== data)
            fail($sformatf("edge %0d pc%0d_wdata lane %0d = %h, expected %h (UIs in %h)",
                           e, channel, lane, data_port[8 * lane +: 8], data, mask));
          else if (mask != 0) pc_uis_seen[channel] += $countones(mask);
          if (measure_latency && enable_port[lane] === 1'b1 && !previous_pc_enable[channel * 8 + lane]
              && write_ui0_cycle[channel * 8 + lane].size() > 0) begin
            int latency;
            latency = int'(e - write_ui0_cycle[channel * 8 + lane].pop_front());
            if (latency > max_write_latency) max_write_latency = latency;
            if (latency < min_write_latency) min_write_latency = latency;
          end
          previous_pc_enable[channel * 8 + lane] = enable_port[lane] === 1'b1;
        end
        pc_expect_mask.delete(key);
        pc_expect_data.delete(key);
      end
    end

    for (int lane = 0; lane < 8; lane++) begin
      longint key;
      logic [7:0] mask;
      logic [7:0] data;
      key = e * 8 + lane;
      mask = host_expect_mask.exists(key) ? host_expect_mask[key] : 8'h00;
      data = host_expect_data.exists(key) ? host_expect_data[key] : 8'h00;
      if (check_host_lane[lane]) begin
        checks_done++;
        if (host_rdata_en[lane] !== (mask != 0))
          fail($sformatf("edge %0d host_rdata_en[%0d] = %b, expected %b",
                         e, lane, host_rdata_en[lane], mask != 0));
        if ((host_rdata[8 * lane +: 8] & mask) !== (data & mask))
          fail($sformatf("edge %0d host_rdata lane %0d = %h, expected %h in bits %h",
                         e, lane, host_rdata[8 * lane +: 8], data, mask));
        else if (mask != 0) host_uis_seen += $countones(mask);
        if (check_reset_zero && host_rdata[8 * lane +: 8] !== 8'h00)
          fail($sformatf("edge %0d host_rdata lane %0d = %h in reset", e, lane, host_rdata[8 * lane +: 8]));
        if (measure_latency && host_rdata_en[lane] === 1'b1 && !previous_host_enable[lane]
            && read_ui0_cycle[lane].size() > 0) begin
          int latency;
          latency = int'(e - read_ui0_cycle[lane].pop_front());
          if (latency > max_read_latency) max_read_latency = latency;
          if (latency < min_read_latency) min_read_latency = latency;
        end
        previous_host_enable[lane] = host_rdata_en[lane] === 1'b1;
      end
      host_expect_mask.delete(key);
      host_expect_data.delete(key);
    end
  endfunction

  // Port bits at the positions of the first MR bursts, whatever the lane
  // checks are set to
  function automatic void watch_edge(longint e);
    for (int slot = 0; slot < 4; slot++) begin
      int width;
      if (!first_booked[slot]) continue;
      width = slot < 2 ? 4 : 8;
      for (int lane = 0; lane < 8; lane++)
        for (int k = 0; k < width; k++) begin
          longint index;
          logic value;
          index = e * width + k - first_start[slot][lane];
          if (index < 0 || index > 15) continue;
          case (slot)
            0: value = pc0_wdata[8 * lane + k];
            1: value = pc1_wdata[8 * lane + k];
            default: value = host_rdata[8 * lane + k];
          endcase
          first_seen[slot][lane][index] = value;
        end
    end
  endfunction

  // Core edge process

  initial begin
    cycle = 0;
    track_mr = 1'b0;
    cmd_word = 16'h0000;
    forever begin
      if (track_mr) begin
        @(posedge core_clk_mr);
        cycle++;
        edge_time = $realtime;
        @(negedge core_clk_mr);
      end else begin
        @(posedge core_clk_1n);
        cycle++;
        edge_time = $realtime;
        @(negedge core_clk_1n);
      end
      if (check_outputs) check_edge(cycle);
      if (watch_first) watch_edge(cycle);
      if (command_at.exists(cycle + 1)) begin
        logic [16:0] entry;
        entry = command_at[cycle + 1];
        command_at.delete(cycle + 1);
        cmd_word = entry[15:0];
        if (entry[16] && entry[14]) book_write(cycle + 1, entry[13], entry[12:11]);
        else if (entry[16]) book_read(cycle + 1, entry[13], entry[12:11]);
      end else begin
        // idle words carry noise in every ignored bit
        cmd_word = {1'b0, 15'($urandom)};
      end
      -> tick;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // Wait until every booked burst has left its port
  task automatic wait_drained();
    while (cycle <= last_expected_edge + 1) @(tick);
  endtask

  // Strobes and the PHY models
  //
  // Each strobe runs at the rate that strobe_mr selects, locked to the PLL
  // clock of that rate with its own phase (permille of a period after the
  // clock's rising edge) and optional jitter. Data for strobe cycle n+1 is
  // driven at the falling edge of cycle n, the centre of the eye.

  bit strobe_mr [3];
  int phase_permille [3][8];
  int trained_permille [3][8];
  int jitter_ps [3][8];
  int strobe_skip [3][8];
  bit [7:0] relock [3];

  // PRBS sources in the bench, for the lanes' checkers
  bit [7:0] host_drive_prbs;
  bit [7:0] dram_drive_prbs [2];
  logic [30:0] host_source [8];
  logic [30:0] dram_source [2][8];
  bit [7:0] host_inject;
  bit [7:0] dram_inject [2];
  int inject_bit;

  // x[n] = x[n-31] ^ x[n-28]; history[0] is the newest UI
  function automatic logic [30:0] prbs_advance(logic [30:0] history);
    return {history[29:0], history[30] ^ history[27]};
  endfunction

  function automatic logic [7:0] host_value(int lane, longint n);
    logic [7:0] value;
    longint key;
    key = n * 8 + lane;
    value = 8'($urandom);
    if (host_drive_prbs[lane]) begin
      for (int k = 0; k < 8; k++) begin
        host_source[lane] = prbs_advance(host_source[lane]);
        value[k] = host_source[lane][0];
      end
      if (host_inject[lane]) begin
        value[inject_bit] = ~value[inject_bit];
        host_inject[lane] = 1'b0;
      end
    end else if (host_drive.exists(key)) begin
      value = host_drive[key] | (value & ~host_mask_book[key]);
      host_drive.delete(key);
      host_mask_book.delete(key);
    end
    return value;
  endfunction

  // In MR mode bits 7:4 carry noise, which the lane must ignore.
  function automatic logic [7:0] dram_value(int channel, int lane, longint n);
    logic [7:0] value;
    longint key;
    int width;
    key = n * 16 + channel * 8 + lane;
    width = strobe_mr[channel + 1] ? 4 : 8;
    value = 8'($urandom);
    if (dram_drive_prbs[channel][lane]) begin
      for (int k = 0; k < width; k++) begin
        dram_source[channel][lane] = prbs_advance(dram_source[channel][lane]);
        value[k] = dram_source[channel][lane][0];
      end
      if (dram_inject[channel][lane]) begin
        value[inject_bit] = ~value[inject_bit];
        dram_inject[channel][lane] = 1'b0;
      end
    end else if (dram_drive.exists(key)) begin
      value = dram_drive[key] | (value & ~dram_mask_book[key]);
      dram_drive.delete(key);
      dram_mask_book.delete(key);
    end
    return value;
  endfunction

  // A PHY launches its data on its own strobe pulses. Where an MR strobe
  // runs at another phase than its tables were trained for (trained_permille,
  // -1 for none), each pulse keeps the label it had at the trained phase as
  // long as the edge moved by less than half a period. The PHY then drives
  // label n + shift on the pulse that the core labels n.
  function automatic int pulse_shift(int trained, int phase);
    if (trained < 0) return 0;
    if (phase - trained > 500) return 1;
    if (trained - phase > 500) return -1;
    return 0;
  endfunction

  // With the falling crossing edge the core labels a pulse that rises in the
  // low phase one cycle later than the rising edge does, so the PHY drives
  // the data booked for that later label on it. The phase that decides is
  // the one the tables were trained for, where there is one.
  function automatic int edge_label_step(int kind, int lane, bit rate);
    int reference;
    if (!edge_falling[rate][lane][kind]) return 0;
    reference = rate && trained_permille[kind][lane] >= 0 ? trained_permille[kind][lane]
                                                          : phase_permille[kind][lane];
    return reference >= 500 ? 1 : 0;
  endfunction

  // A skipped pulse leaves the strobe low
  function automatic void pulse_rise(int kind, int lane);
    if (strobe_skip[kind][lane] > 0) strobe_skip[kind][lane]--;
    else strobe[kind][lane] = 1'b1;
  endfunction

  // Every delay here is relative and in whole picoseconds: Verilator reads
  // $realtime in expressions only to the nanosecond, so the generator never
  // looks at the time. It waits from one period to the next at the nominal
  // rise minus the largest jitter.
  //
  // A phase below one half is high for the shorter half of an odd period,
  // like the core clock, and a phase p from one half on rises on the falling
  // edge of phase p - 500 and is high for the longer half. The strobes of
  // such a pair, and the default phase with the core clock, then share
  // their edge times exactly.
  task automatic run_strobe(int kind, int lane);
    int period_ps;
    int offset_ps;
    int high_ps;
    int margin_ps;
    int phase;
    int shift;
    bit rate;
    forever begin
      rate = strobe_mr[kind];
      relock[kind][lane] = 1'b0;
      if (rate) @(posedge core_clk_mr);
      else @(posedge core_clk_1n);
      period_ps = rate ? period_mr_ps : period_1n_ps;
      phase = phase_permille[kind][lane];
      shift = rate ? pulse_shift(trained_permille[kind][lane], phase) : 0;
      shift += edge_label_step(kind, lane, rate);
      if (phase < 500) begin
        offset_ps = period_ps * phase / 1000;
        high_ps = period_ps / 2;
      end else begin
        offset_ps = period_ps * (phase - 500) / 1000 + period_ps / 2;
        high_ps = period_ps - period_ps / 2;
      end
      margin_ps = jitter_ps[kind][lane];
      offset_ps -= margin_ps;
      if (offset_ps < 0) offset_ps += period_ps;
      if (offset_ps > 0) #(offset_ps / 1000.0);
      while (strobe_mr[kind] == rate && !relock[kind][lane]) begin
        int jitter;
        longint n;
        // Jitter moves the rising edges only, by an amount drawn from the
        // core edge count, so that all jittered strobes of a cycle rise
        // together and add one edge time, not six.
        jitter = margin_ps == 0 ? 0 : int'(((cycle * 64'd2654435761) >> 13) % (2 * margin_ps + 1)) - margin_ps;

        // The PHY numbers a pulse at its nominal rise, as it counts its own
        // pulses. Taken at the jittered rise, a strobe within its jitter of a
        // core edge would drive another cycle's data on some pulses.
        if (jitter < 0) begin
          if (margin_ps + jitter > 0) #((margin_ps + jitter) / 1000.0);
          pulse_rise(kind, lane);
          #(-jitter / 1000.0);
          n = cycle;
          #(high_ps / 1000.0);
        end else begin
          if (margin_ps > 0) #(margin_ps / 1000.0);
          n = cycle;
          if (jitter > 0) #(jitter / 1000.0);
          pulse_rise(kind, lane);
          #((high_ps - jitter) / 1000.0);
        end
        strobe[kind][lane] = 1'b0;
        if (kind == 0) host_wdata[8 * lane +: 8] = host_value(lane, n + 1 + shift);
        else if (kind == 1) pc0_rdata[8 * lane +: 8] = dram_value(0, lane, n + 1 + shift);
        else pc1_rdata[8 * lane +: 8] = dram_value(1, lane, n + 1 + shift);
        #((period_ps - high_ps - margin_ps) / 1000.0);
      end
    end
  endtask

  for (genvar kind = 0; kind < 3; kind++) begin : g_strobe_kind
    for (genvar lane = 0; lane < 8; lane++) begin : g_strobe_lane
      initial begin
        strobe[kind][lane] = 1'b0;
        #0.002;
        run_strobe(kind, lane);
      end
    end
  end

  // PRBS checkers on the outputs
  //
  // A checker arms when the bench sets its bit and starts at the first cycle
  // with the enable high. From then on the enable must stay high.

  bit [7:0] host_prbs_check;
  bit [7:0] pc_prbs_check [2];
  bit [7:0] host_prbs_started;
  bit [7:0] pc_prbs_started [2];
  logic [30:0] host_seen [8];
  logic [30:0] pc_seen [2][8];
  int host_seen_count [8];
  int pc_seen_count [2][8];
  int host_prbs_errors [8][8];
  int pc_prbs_errors [2][8][8];
  int prbs_start_errors;

  always @(tick) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (!host_prbs_check[lane]) host_prbs_started[lane] = 1'b0;
      else begin
        if (host_rdata_en[lane] === 1'b1) host_prbs_started[lane] = 1'b1;
        if (host_prbs_started[lane]) begin
          if (host_rdata_en[lane] !== 1'b1) fail($sformatf("host_rdata_en[%0d] low with the generator on", lane));
          for (int k = 0; k < 8; k++) begin
            logic value;
            value = host_rdata[8 * lane + k];
            if (host_seen_count[lane] >= 31 && (value ^ host_seen[lane][27] ^ host_seen[lane][30]) !== 1'b0)
              host_prbs_errors[lane][k]++;
            host_seen[lane] = {host_seen[lane][29:0], value};
            host_seen_count[lane]++;
          end
          // a generator starts with 28 zeros, then three ones
          if (host_seen_count[lane] == 32 && (host_seen[lane][3:1] !== 3'b111 || host_seen[lane][30:4] !== '0))
            prbs_start_errors++;
        end
      end
      for (int channel = 0; channel < 2; channel++) begin
        logic [63:0] data_port;
        logic [7:0] enable_port;
        int width;
        data_port = channel ? pc1_wdata : pc0_wdata;
        enable_port = channel ? pc1_wdata_en : pc0_wdata_en;
        width = track_mr ? 4 : 8;
        if (!pc_prbs_check[channel][lane]) pc_prbs_started[channel][lane] = 1'b0;
        else begin
          if (enable_port[lane] === 1'b1) pc_prbs_started[channel][lane] = 1'b1;
          if (pc_prbs_started[channel][lane]) begin
            if (enable_port[lane] !== 1'b1)
              fail($sformatf("pc%0d_wdata_en[%0d] low with the generator on", channel, lane));
            for (int k = 0; k < width; k++) begin
              logic value;
              value = data_port[8 * lane + k];
              if (pc_seen_count[channel][lane] >= 31
                  && (value ^ pc_seen[channel][lane][27] ^ pc_seen[channel][lane][30]) !== 1'b0)
                pc_prbs_errors[channel][lane][k]++;
              pc_seen[channel][lane] = {pc_seen[channel][lane][29:0], value};
              pc_seen_count[channel][lane]++;
            end
            if (pc_seen_count[channel][lane] == 32
                && (pc_seen[channel][lane][3:1] !== 3'b111 || pc_seen[channel][lane][30:4] !== '0))
              prbs_start_errors++;
          end
        end
      end
    end
  end

  // APB requester
  //
  // One process drives the bus. Callers fill in a request, take a ticket
  // and wait until the requester has served it.

  bit apb_abort;
  int apb_tickets;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  logic [31:0] response_data;
  logic response_error;

  initial begin
    apb_tickets = 0;
    apb_served = 0;
    forever begin
      int waits;
      wait (apb_tickets != apb_served);
      waits = 0;
      response_data = 32'h0;
      response_error = 1'b0;
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = request_write;
      apb_paddr = request_address;
      apb_pwdata = request_write ? request_wdata : 32'($urandom);
      @(negedge apb_clk);
      apb_penable = 1'b1;
      #1;
      while (apb_pready !== 1'b1 && !apb_abort) begin
        @(negedge apb_clk);
        #1;
        waits++;
        if (waits == 400) begin
          fail($sformatf("APB access to %h never completed", request_address));
          apb_abort = 1'b1;
        end
      end
      if (!apb_abort) begin
        response_data = apb_prdata;
        response_error = apb_pslverr;
        if ($isunknown(response_error) || (!request_write && $isunknown(response_data)))
          fail($sformatf("APB access to %h ended with an unknown response", request_address));
        @(posedge apb_clk);
        #1;
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'($urandom);
      apb_pwdata = 32'($urandom);
      apb_served++;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int ticket;
    wait (apb_tickets == apb_served);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    apb_tickets++;
    ticket = apb_tickets;
    wait (apb_served == ticket);
    rdata = response_data;
    error = response_error;
    @(tick);
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, value, rdata, error);
    if (error !== 1'b0) fail($sformatf("APB write to %h ended with pslverr", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, 32'h0, value, error);
    if (error !== 1'b0) fail($sformatf("APB read of %h ended with pslverr", address));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    reg_read(address, value);
    checks_done++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  // Register addresses

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CLK_CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LAT_1N = 12'h010;
  localparam logic [11:0] LAT_MR = 12'h014;
  localparam logic [11:0] DISCARDS = 12'h018;
  localparam logic [7:0] LANE_PHASE = 8'h18;

  function automatic logic [11:0] lane_address(int lane, int offset);
    return 12'(12'h400 + lane * 12'h100 + offset);
  endfunction

  function automatic int table_offset(int mode, int rank, int channel, int dir);
    return 8'h80 + 8'h40 * mode + 8'h10 * rank + 8 * channel + 4 * dir;
  endfunction

  task automatic set_host(int mode, int lane, int u, int d, int h);
    reg_write(lane_address(lane, 4 * mode), 32'(u | (d << 4) | (h << 8)));
    host_u[mode][lane] = u;
    host_d[mode][lane] = d;
    host_h[mode][lane] = h;
  endtask

  task automatic set_align(int mode, int rank, int channel, int dir, int lane, int delay, int shift);
    reg_write(lane_address(lane, table_offset(mode, rank, channel, dir)), 32'(delay | (shift << 8)));
    align_delay[mode][rank][channel][dir][lane] = delay;
    align_shift[mode][rank][channel][dir][lane] = shift;
  endtask

  task automatic set_edges(int mode, int lane, bit [2:0] falling);
    reg_write(lane_address(lane, mode ? 8'h14 : 8'h10), 32'(falling));
    edge_falling[mode][lane] = falling;
  endtask

  task automatic set_latency(int mode, int wl, int rl);
    reg_write(mode ? LAT_MR : LAT_1N, 32'(wl | (rl << 8)));
    write_latency[mode] = wl;
    read_latency[mode] = rl;
  endtask

  // Ready, resets and clock switches

  // Accesses that start later than 100 ns after a core reset must complete
  task automatic wait_core_settled();
    while ($realtime < core_release_time + 100.0) @(tick);
  endtask

  // Poll STATUS until ready, then compare its low four bits when asked. A
  // read that starts within 100 ns of the end of a core reset may end with
  // pslverr, and is then repeated.
  task automatic wait_ready(int expected_status = -1, int limit_ns = 4000);
    logic [31:0] value;
    logic error;
    realtime start;
    realtime issued;
    start = $realtime;
    value = 32'h0;
    while (value[2] !== 1'b1 || value[1] !== 1'b0) begin
      issued = $realtime;
      apb_access(1'b0, STATUS, 32'h0, value, error);
      if (error !== 1'b0) begin
        if (issued - core_release_time >= 100.0) fail("APB read of STATUS ended with pslverr");
        value = 32'h0;
      end
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS.ready not set within %0d ns (STATUS %h)", limit_ns, value));
        return;
      end
    end
    if (expected_status >= 0) begin
      checks_done++;
      if (value[3:0] !== expected_status[3:0])
        fail($sformatf("STATUS reads %h once ready, expected %h", value[3:0], expected_status[3:0]));
    end
  endtask

  task automatic set_strobes(bit rate_mr);
    for (int kind = 0; kind < 3; kind++) strobe_mr[kind] = rate_mr;
  endtask

  // Spacing state of the traffic generators, forgotten at a reset or switch
  longint last_command [2][2];
  int last_rank [2][2];
  longint last_write;

  function automatic void spacing_reset();
    for (int channel = 0; channel < 2; channel++)
      for (int dir = 0; dir < 2; dir++) begin
        last_command[channel][dir] = -1000;
        last_rank[channel][dir] = 0;
      end
    last_write = -1000;
    have_previous_read = 1'b0;
  endfunction

  task automatic core_reset_pulse(int length_ns);
    check_outputs = 1'b0;
    core_rst_n = 1'b0;
    pll_parked = '{1'b0, 1'b0};
    scoreboard_clear();
    shadow_reset();
    spacing_reset();
    track_mr = 1'b0;
    set_strobes(1'b0);
    fork
      begin
        wait_cycles(2);
        check_outputs = 1'b1;
        check_reset_zero = 1'b1;
      end
    join_none
    #(length_ns + 0.213);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    fork
      begin
        wait_cycles(3);
        check_reset_zero = 1'b0;
      end
    join_none
  endtask

  // Start of every run: both resets at their minimum lengths
  task automatic power_up();
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'h0;
    apb_pwdata = 32'h0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    host_wdata = '0;
    pc0_rdata = '0;
    pc1_rdata = '0;
    check_outputs = 1'b0;
    check_reset_zero = 1'b0;
    check_pc_lane[0] = 8'hFF;
    check_pc_lane[1] = 8'hFF;
    check_host_lane = 8'hFF;
    shadow_reset();
    scoreboard_clear();
    spacing_reset();
    #100 apb_rst_n = 1'b1;
    #90;
    // judge outputs only once the reset has acted on them
    check_outputs = 1'b1;
    check_reset_zero = 1'b1;
    #10.07 core_rst_n = 1'b1;
    core_release_time = $realtime;
    wait_cycles(3);
    check_reset_zero = 1'b0;
    wait_ready(32'h4);
    wait_core_settled();
    pll_parked[1] = 1'b1;
  endtask

  // A switch with the command bus idle. The strobes change rate well after
  // the mux, and the given number of commands arrive before ready. Callers
  // may load registers between switch_start and switch_finish, while the
  // core drains and the mux moves.
  realtime switch_written;

  task automatic switch_start(bit to_mr);
    wait_drained();
    pll_parked = '{1'b0, 1'b0};
    wait_cycles(4);
    reg_write(CLK_CTRL, 32'(to_mr));
    switch_written = $realtime;
  endtask

  task automatic switch_finish(bit to_mr, int strobe_delay_ns = 150, int early_commands = 0);
    if ($realtime < switch_written + strobe_delay_ns) begin
      #(switch_written + strobe_delay_ns - $realtime);
      @(tick);
    end
    track_mr = to_mr;
    for (int k = 0; k < early_commands; k++) issue(cycle + 3 + k, k[0], k[1], 0, 1'b0);
    set_strobes(to_mr);
    wait_ready(32'(to_mr) | 32'h4);
    spacing_reset();
    pll_parked[!to_mr] = 1'b1;
  endtask

  task automatic switch_mode(bit to_mr, int strobe_delay_ns = 150, int early_commands = 0);
    switch_start(to_mr);
    switch_finish(to_mr, strobe_delay_ns, early_commands);
  endtask

  // Lane PRBS control
  task automatic prbs_control(int lane, int value);
    reg_write(lane_address(lane, 8'h08), 32'(value));
  endtask

  // Switch with the mux located at the ports: lane 7 runs its host generator,
  // so host_rdata lane 7 changes on nearly every core edge. Each change is
  // tagged with the number of rising edges of both PLL clocks so far. The new
  // clock has taken over once three changes in a row each follow exactly one
  // edge of it, with the old clock missing an edge in between. Two changes
  // with no PLL edge between them would be a glitch of the core clock.
  longint pll_edges [2];
  longint host7_edges [2][$];
  bit watch_host7;

  // Pause of the core clock at a switch. Each change of host_rdata lane 7
  // that falls on a rising edge of only one PLL clock belongs to that clock.
  // Where the clock of a change differs from that of the change before, the
  // time between them spans the pause, from the old clock's last rising edge
  // to the new clock's first. The new branch synchronizer takes two rising
  // edges of its clock after the old enable falls, and the new gate opens on
  // the third, so the pause is more than two new periods. A change that the
  // data leaves out only lengthens the time seen, so no upper bound is
  // judged. The pause is watched from the CLK_CTRL write to the strobe
  // change of each located switch.
  realtime pll_rise [2];
  realtime host7_last;
  int host7_clock;
  bit watch_pause;

  always @(posedge core_clk_1n) begin
    pll_edges[0]++;
    pll_rise[0] = $realtime;
  end
  always @(posedge core_clk_mr) begin
    pll_edges[1]++;
    pll_rise[1] = $realtime;
  end

  always @(host_rdata[63:56]) begin
    int clock;
    realtime new_period;
    if (watch_host7) begin
      host7_edges[0].push_back(pll_edges[0]);
      host7_edges[1].push_back(pll_edges[1]);
    end
    clock = -1;
    if (pll_rise[0] == $realtime && pll_rise[1] != $realtime) clock = 0;
    if (pll_rise[1] == $realtime && pll_rise[0] != $realtime) clock = 1;
    if (watch_pause && clock >= 0) begin
      if (host7_clock >= 0 && clock != host7_clock) begin
        new_period = (clock == 1 ? period_mr_ps : period_1n_ps) / 1000.0;
        $display("switch to %s: core clock paused at least %0.3f ns", clock == 1 ? "MR" : "1N",
                 $realtime - host7_last);
        if ($realtime - host7_last < 2.0 * new_period - 0.001)
          fail($sformatf("core clock paused %0.3f ns at the switch, less than two new periods (%0.3f ns)",
                         $realtime - host7_last, new_period));
      end
      host7_clock = clock;
      host7_last = $realtime;
    end
  end

  // Place apb_clk against the PLL clocks before a switch to 1N. The APB
  // period is exactly eight 1N periods, so without this every CLK_CTRL write
  // of a run meets core_clk_1n at the same phase. The MR enable falls a fixed
  // number of MR edges after the first MR edge that follows the request's
  // apb_clk edge. We stretch apb_clk once so that its rising edges come a
  // quarter MR period before one of the next sixteen MR edges, the one whose
  // 1N phase (time after a rising edge of core_clk_1n) lies farthest from
  // those of the run's earlier placements. Call it with the bus idle.
  int placed_1n_phases [$];

  function automatic int phase_distance(longint a_ps, longint b_ps);
    int distance;
    distance = int'((a_ps - b_ps) % period_1n_ps);
    if (distance < 0) distance += period_1n_ps;
    return distance > period_1n_ps / 2 ? period_1n_ps - distance : distance;
  endfunction

  task automatic place_apb_for_1n();
    longint rise_ps;
    longint lead_ps;
    longint mr_edge_ps;
    longint best_edge_ps;
    int best_distance;
    int best_phase;
    int stretch_ps;
    realtime now;
    @(posedge apb_clk);
    now = $realtime;
    rise_ps = longint'(now * 1000.0) + 10000;
    lead_ps = period_mr_ps / 4;
    mr_edge_ps = MR_START_PS + (period_mr_ps - period_mr_ps / 2);
    if (mr_edge_ps < rise_ps + lead_ps)
      mr_edge_ps += (rise_ps + lead_ps - mr_edge_ps + period_mr_ps - 1) / period_mr_ps * period_mr_ps;
    best_distance = -1;
    best_edge_ps = mr_edge_ps;
    for (int k = 0; k < 16; k++) begin
      int distance;
      distance = period_1n_ps;
      foreach (placed_1n_phases[i]) begin
        int to_placed;
        to_placed = phase_distance(mr_edge_ps - ONE_N_START_PS - period_1n_ps / 2, placed_1n_phases[i]);
        if (to_placed < distance) distance = to_placed;
      end
      if (distance > best_distance) begin
        best_distance = distance;
        best_edge_ps = mr_edge_ps;
      end
      mr_edge_ps += period_mr_ps;
    end
    best_phase = int'((best_edge_ps - ONE_N_START_PS - period_1n_ps / 2) % period_1n_ps);
    placed_1n_phases.push_back(best_phase);
    stretch_ps = int'(best_edge_ps - lead_ps - rise_ps);
    apb_stretch_ps = stretch_ps;
    @(posedge apb_clk);
    now = $realtime;
    if (longint'(now * 1000.0) != best_edge_ps - lead_ps)
      fail($sformatf("apb_clk rose at %0.3f ns, not %0d ps before the chosen MR edge", now, lead_ps));
    $display("apb_clk stretched %0d ps: its edges lead an MR edge at 1N phase %0d ps by %0d ps", stretch_ps,
             best_phase, lead_ps);
  endtask

  task automatic switch_located(bit to_mr, int strobe_delay_ns);
    int new_clock;
    int old_clock;
    int waited;
    bit found;
    new_clock = to_mr ? 1 : 0;
    old_clock = 1 - new_clock;
    pll_parked = '{1'b0, 1'b0};
    host7_edges[0].delete();
    host7_edges[1].delete();
    host7_clock = -1;
    watch_pause = 1'b1;
    watch_host7 = 1'b1;
    reg_write(CLK_CTRL, 32'(to_mr));
    found = 1'b0;
    waited = 0;
    while (!found && waited < 2000) begin
      #1;
      waited++;
      while (host7_edges[0].size() >= 4 && !found) begin
        bit steady;
        bit old_missing;
        steady = 1'b1;
        old_missing = 1'b0;
        for (int k = 1; k < 4; k++) begin
          if (host7_edges[new_clock][k] - host7_edges[new_clock][k - 1] != 1) steady = 1'b0;
          if (host7_edges[old_clock][k] - host7_edges[old_clock][k - 1] != 1) old_missing = 1'b1;
          if (host7_edges[0][k] == host7_edges[0][k - 1] && host7_edges[1][k] == host7_edges[1][k - 1])
            fail("two core edges within one PLL clock period during the switch");
        end
        if (steady && old_missing) found = 1'b1;
        else begin
          void'(host7_edges[0].pop_front());
          void'(host7_edges[1].pop_front());
        end
      end
    end
    watch_host7 = 1'b0;
    if (!found) fail("new core clock not seen at host_rdata lane 7 within 2 us");
    track_mr = to_mr;
    #(strobe_delay_ns);
    set_strobes(to_mr);
    watch_pause = 1'b0;
    $display("switch to %s: strobes change %0d ns after the new clock was seen at %0.3f ns",
             to_mr ? "MR" : "1N", strobe_delay_ns, $realtime - strobe_delay_ns);
    @(tick);
  endtask

  // Traffic

  // Earliest legal edge from c on for a burst: commands of one channel and
  // direction keep their PC port UIs apart, host write bursts never overlap,
  // and no two commands share an edge.
  function automatic bit spacing_ok(int channel, int dir, int rank, longint c);
    int mode;
    int width;
    longint previous;
    mode = track_mr;
    width = track_mr ? 4 : 8;
    previous = last_command[channel][dir];
    if (dir == 0 && c < last_write + 2) return 1'b0;
    if (command_at.exists(c)) return 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      longint p_a;
      longint p_b;
      int sign;
      sign = dir == 0 ? 1 : -1;
      p_a = (previous + sign * align_delay[mode][last_rank[channel][dir]][channel][dir][lane]) * width
            + align_shift[mode][last_rank[channel][dir]][channel][dir][lane] % width;
      p_b = (c + sign * align_delay[mode][rank][channel][dir][lane]) * width
            + align_shift[mode][rank][channel][dir][lane] % width;
      if (p_b < p_a + 16) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic issue_spaced(longint earliest, bit write, int channel, int rank);
    longint c;
    int dir;
    dir = write ? 0 : 1;
    c = earliest;
    if (c < cycle + 3) c = cycle + 3;
    while (!spacing_ok(channel, dir, rank, c)) c++;
    issue(c, write, channel, rank);
    last_command[channel][dir] = c;
    last_rank[channel][dir] = rank;
    if (write) last_write = c;
    while (cycle + 6 < c) @(tick);
  endtask

  // Full rate: write PC0, read PC0, write PC1, read PC1 on consecutive edges
  task automatic full_rate(longint start, int groups);
    for (int g = 0; g < groups; g++) begin
      longint c;
      c = start + 4 * g;
      issue(c, 1'b1, 0, 0);
      issue(c + 1, 1'b0, 0, 0);
      issue(c + 2, 1'b1, 1, 0);
      issue(c + 3, 1'b0, 1, 0);
      while (cycle + 8 < c) @(tick);
    end
  endtask

  // Mixed reads and writes on both channels, each as early as the rules allow
  bit traffic_stop;
  bit loads_done;

  int traffic_bursts;
  int traffic_rank_mask;
  bit traffic_busy;

  initial begin
    traffic_bursts = 0;
    traffic_busy = 1'b0;
    forever begin
      longint c;
      wait (traffic_bursts > 0);
      traffic_busy = 1'b1;
      c = cycle + 4;
      for (int b = 0; b < traffic_bursts && !traffic_stop; b++) begin
        issue_spaced(c, b[0], b[1], int'($urandom) & traffic_rank_mask);
        c += track_mr ? 1 : 2;
      end
      traffic_bursts = 0;
      traffic_busy = 1'b0;
    end
  end

  task automatic mixed_traffic(int bursts, int rank_mask = 3);
    wait (!traffic_busy && traffic_bursts == 0);
    traffic_rank_mask = rank_mask;
    traffic_bursts = bursts;
    #0.001;
    wait (!traffic_busy && traffic_bursts == 0);
  endtask

  task automatic print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endtask

  // Strobe phases of each run, set before the first centring
  //
  // Every distinct strobe edge time costs the simulator a pass over the
  // whole design, so phases come in pairs half a period apart: the rising
  // edge of one falls on the falling edge of the other. Strobes rise on the
  // falling core edge by default, which adds no edge time at all.
  localparam int PAIRED_PHASES [8] = '{110, 610, 220, 720, 280, 780, 390, 890};
  localparam int LATENCY_PHASES [4] = '{110, 390, 610, 890};

  // A run that needs its phases in MR mode only sets them before the
  // switch, and the strobes take them up when they change rate.
  function automatic void configure_phases();
    for (int kind = 0; kind < 3; kind++)
      for (int lane = 0; lane < 8; lane++) begin
        phase_permille[kind][lane] = 500;
        trained_permille[kind][lane] = -1;
        jitter_ps[kind][lane] = 0;
        strobe_skip[kind][lane] = 0;
      end
    if (test_name == "latency_1n") latency_phases();
    if (test_name == "retrain_miss") retrain_phases(1'b0);
  endfunction

  // four phases near both ends and inside the legal range, 10% to 90% of a
  // period after the core edge, on every strobe kind
  function automatic void latency_phases();
    for (int lane = 0; lane < 8; lane++)
      for (int kind = 0; kind < 3; kind++) phase_permille[kind][lane] = LATENCY_PHASES[(lane + kind) % 4];
  endfunction

  // Runs

  task automatic run_workload();
    longint start;
    int window;
    longint pc_before;
    longint host_before;
    switch_mode(1'b1);
    start = cycle + 8;
    window = 1000;
    fork
      full_rate(start, 310);
      begin
        // windows of whole bursts in the steady part, 50 groups in
        while (cycle < start + 200 + 8 + 12) @(tick);
        pc_before = pc_uis_seen[0] + pc_uis_seen[1];
        while (cycle < start + 200 + 8 + 12 + window) @(tick);
        print_figure("write_words_per_kcycle", (pc_uis_seen[0] + pc_uis_seen[1] - pc_before) * 1000 / 64 / window);
      end
      begin
        while (cycle < start + 201 + 16 + 14) @(tick);
        host_before = host_uis_seen;
        while (cycle < start + 201 + 16 + 14 + window) @(tick);
        print_figure("read_words_per_kcycle", (host_uis_seen - host_before) * 1000 / 64 / window);
      end
    join
    wait_drained();
  endtask

  // Latency at zero alignment. Lanes 0 to 3 take the latest burst start UI
  // and meet each of the four strobe phases on every strobe kind, and lanes
  // 4 to 7 start on UI 0, so that the latency must not vary with either.
  task automatic run_latency(bit mode_mr);
    int width;
    width = mode_mr ? 4 : 8;
    for (int lane = 0; lane < 4; lane++) begin
      set_host(mode_mr, lane, 7, 0, 0);
      for (int channel = 0; channel < 2; channel++)
        set_align(mode_mr, 0, channel, 1, lane, 0, width - 1);
    end
    if (mode_mr) begin
      latency_phases();
      switch_mode(1'b1);
    end
    measure_latency = 1'b1;
    max_write_latency = 0;
    max_read_latency = 0;
    min_write_latency = 1000;
    min_read_latency = 1000;
    for (int b = 0; b < 16; b++) begin
      issue(cycle + 4, b[0], b[1], 0);
      wait_cycles(6);
    end
    wait_drained();
    measure_latency = 1'b0;
    print_figure("write_latency_cycles", max_write_latency);
    print_figure("read_latency_cycles", max_read_latency);
    if (min_write_latency != max_write_latency || min_read_latency != max_read_latency)
      fail($sformatf("latency varies over lanes: write %0d to %0d, read %0d to %0d",
                     min_write_latency, max_write_latency, min_read_latency, max_read_latency));
  endtask

  // Every lane with its own strobe phases, burst start UI and deskew
  task automatic run_lane_skew();
    for (int lane = 0; lane < 8; lane++) set_host(1, lane, (lane * 3 + 1) % 8, lane % 4, (lane * 5) % 8);

    // eight MR phases, each strobe kind a different permutation of them
    for (int lane = 0; lane < 8; lane++) begin
      phase_permille[0][lane] = PAIRED_PHASES[lane];
      phase_permille[1][lane] = PAIRED_PHASES[(lane * 3 + 2) % 8];
      phase_permille[2][lane] = PAIRED_PHASES[(lane * 5 + 1) % 8];
    end

    // MR crossing edges as software picks them: the falling edge within a
    // quarter period of the rising decision point. Half of the falling FIFOs
    // see their strobe in the high phase and half in the low phase.
    for (int lane = 0; lane < 8; lane++) begin
      bit [2:0] falling;
      for (int kind = 0; kind < 3; kind++) falling[kind] = edge_for(phase_permille[kind][lane]);
      set_edges(1, lane, falling);
    end
    switch_mode(1'b1);

    // writes to both channels on every other edge, then mixed traffic, while
    // the half bit of every FIFO is read back
    fork
      begin
        for (int g = 0; g < 32; g++) begin
          issue(cycle + 4, 1'b1, g % 2, 0);
          wait_cycles(2);
        end
        wait_drained();
        spacing_reset();
        mixed_traffic(40, 0);
        wait_drained();
      end
      for (int lane = 0; lane < 8; lane++) begin
        logic [2:0] half;
        for (int kind = 0; kind < 3; kind++) half[kind] = phase_permille[kind][lane] >= 500;
        reg_expect(lane_address(lane, LANE_PHASE), {29'd0, half}, 32'h7);
      end
    join
  endtask

  // One channel only: a strictly alternating return would hold these
  task automatic one_channel_reads(int channel, int spacing, int bursts);
    longint c;
    c = cycle + 4;
    for (int b = 0; b < bursts; b++) begin
      issue(c, 1'b0, channel, b % 4);
      c += spacing;
      while (cycle + 6 < c) @(tick);
    end
    wait_drained();
  endtask

  task automatic run_one_channel();
    one_channel_reads(0, 2, 24);
    one_channel_reads(1, 2, 24);
    switch_mode(1'b1);
    one_channel_reads(0, 4, 24);
    one_channel_reads(1, 4, 24);
  endtask

  // Rank switching on every burst with distinct tables for every rank
  task automatic rank_switch_traffic(int groups);
    for (int g = 0; g < groups; g++)
      for (int slot = 0; slot < 4; slot++) begin
        int channel;
        int dir;
        channel = slot / 2;
        dir = slot % 2;
        issue_spaced(cycle + 3, dir == 0, channel, (last_rank[channel][dir] + 1 + g % 3) % 4);
      end
    wait_drained();
  endtask

  task automatic run_rank_switch();
    // 1N set: ranks 3 and 1 of the PC1 write line on every lane, and one
    // rank of each other line on lane 0. Rank 3 is written first, so that
    // the later write carries other data.
    for (int lane = 0; lane < 8; lane++) begin
      set_align(0, 3, 1, 0, lane, (lane + 1) % 4 + 1, (2 * lane + 3) % 8);
      set_align(0, 1, 1, 0, lane, lane % 3 + 1, (lane + 1) % 8);
    end
    set_align(0, 2, 0, 0, 0, 3, 6);
    set_align(0, 1, 0, 1, 0, 2, 5);
    set_align(0, 3, 1, 1, 0, 4, 3);

    // MR set, loaded under that traffic: lanes 0 and 7 get a table of their
    // own for every rank and line, lane 3 for the PC1 lines
    loads_done = 1'b0;
    fork
      while (!loads_done) rank_switch_traffic(2);
      begin
        for (int lane = 0; lane < 8; lane += lane == 0 ? 3 : 4)
          for (int rank = 1; rank < 4; rank++)
            for (int channel = lane == 3 ? 1 : 0; channel < 2; channel++) begin
              set_align(1, rank, channel, 0, lane, (rank + lane + channel) % 3, (rank + lane) % 4);
              set_align(1, rank, channel, 1, lane, (2 * rank + lane + channel) % 5, (rank + 2 * lane + 1) % 4);
            end
        loads_done = 1'b1;
      end
    join
    switch_mode(1'b1);
    rank_switch_traffic(24);

    // back-to-back writes at the minimum spacing to ranks with different UI shifts
    for (int lane = 0; lane < 8; lane += 7) begin
      set_align(1, 0, 0, 0, lane, 1, 1);
      set_align(1, 1, 0, 0, lane, 1, 3);
      set_align(1, 2, 0, 0, lane, 2, 0);
    end
    spacing_reset();
    for (int b = 0; b < 12; b++) issue_spaced(cycle + 3, 1'b1, 0, b % 3);
    wait_drained();
  endtask

  // Live 1N to MR switch and back under traffic

  task automatic run_clock_switch();

    // 1N tables, with a 60-cycle read alignment on rank 3 of PC0, and on
    // lane 0 one of 45 cycles on rank 0 of PC1
    set_latency(0, 6, 62);
    for (int lane = 0; lane < 7; lane += 3) begin
      set_host(0, lane, lane, lane % 3, 7 - lane);
      set_align(0, 1, 1, 0, lane, 3, lane);
      set_align(0, 3, 0, 1, lane, 60, lane);
    end
    set_align(0, 0, 1, 1, 0, 45, 2);
    check_host_lane[7] = 1'b0;
    check_pc_lane[0][7] = 1'b0;
    check_pc_lane[1][7] = 1'b0;
    prbs_control(7, 1);
    loads_done = 1'b0;
    fork
      while (!loads_done) mixed_traffic(8, 1);
      begin
        // MR tables loaded under 1N traffic
        set_latency(1, 7, 17);
        for (int lane = 1; lane < 7; lane += 4) begin
          set_host(1, lane, 7 - lane, (lane + 2) % 4, lane);
          set_align(1, 1, 0, 0, lane, 2, lane % 4);
          set_align(1, 2, 1, 1, lane, 5, (lane + 1) % 4);
        end
        loads_done = 1'b1;
      end
    join
    wait_drained();

    // a long read still in flight when the switch is requested
    spacing_reset();
    issue(cycle + 4, 1'b0, 0, 3);
    issue(cycle + 6, 1'b0, 1, 0);
    wait_cycles(8);
    for (int lane = 0; lane < 7; lane++)
      for (int kind = 0; kind < 3; kind++) phase_permille[kind][lane] = PAIRED_PHASES[2 + (lane + kind) % 4];
    // lane 7 strobes ride on the core edge with 20 ps of jitter
    for (int kind = 0; kind < 3; kind++) begin
      phase_permille[kind][7] = 0;
      jitter_ps[kind][7] = 20;
    end
    switch_located(1'b1, 20);
    issue(cycle + 3, 1'b1, 0, 1, 1'b0);
    issue(cycle + 5, 1'b0, 1, 2, 1'b0);
    wait_ready(32'h5);
    pll_parked[0] = 1'b1;
    reg_expect(DISCARDS, 32'(expected_discards), 32'hFFFF);
    spacing_reset();
    mixed_traffic(28, 3);
    wait_drained();
    reg_expect(lane_address(7, 8'h0C), 32'h7, 32'h77);
    reg_expect(STATUS, 32'h5, 32'hF);

    // back to 1N, strobes 100 ns after the core clock
    for (int kind = 0; kind < 3; kind++) begin
      phase_permille[kind][7] = 500;
      jitter_ps[kind][7] = 0;
    end
    placed_1n_phases.delete();
    place_apb_for_1n();
    switch_located(1'b0, 100);
    wait_ready(32'h4);
    pll_parked[1] = 1'b1;
    spacing_reset();
    mixed_traffic(20, 3);
    wait_drained();

    // three more round trips, the writes to 1N spread over the 1N period
    // A 1N synchronizer on the wrong edge opens the gate early only where the
    // MR enable falls in the 1N high phase. At 0.909 ns four writes leave
    // gaps of at most about 400 ps between their 1N phases.
    for (int trip = 0; trip < 3; trip++) begin
      switch_located(1'b1, 0);
      wait_ready(32'h5);
      pll_parked[0] = 1'b1;
      place_apb_for_1n();
      switch_located(1'b0, 100);
      wait_ready(32'h4);
      pll_parked[1] = 1'b1;
    end

    // and to MR again with the strobes on the same edge as the core clock
    switch_located(1'b1, 0);
    wait_ready(32'h5);
    pll_parked[0] = 1'b1;
    spacing_reset();
    loads_done = 1'b0;
    fork
      while (!loads_done) mixed_traffic(8, 3);
      begin
        for (int lane = 0; lane < 8; lane++) reg_expect(lane_address(lane, 8'h0C), 32'h7, 32'h77);
        loads_done = 1'b1;
      end
    join
    wait_drained();
    prbs_control(7, 0);
    switch_combined();
  endtask

  // Mode change and re-centring in one write
  // The strobes change rate 1 us after the write, so the switch waits in its
  // centring while lane 0 gets a new EDGE_MR. A second, same-mode centring
  // would hold that edge, and exactly one switch keeps the old one.
  task automatic switch_combined();
    logic [31:0] status;
    switch_mode(1'b0);
    reg_write(STATUS, 32'h18);
    wait_drained();
    pll_parked = '{1'b0, 1'b0};
    wait_cycles(4);
    reg_write(CLK_CTRL, 32'h3);
    switch_written = $realtime;
    status = 32'h0;
    while (status[0] !== 1'b1) reg_read(STATUS, status);
    reg_write(lane_address(0, 8'h14), 32'h7);
    switch_finish(1'b1, 1000);
    reg_expect(STATUS, 32'h15, 32'h1F);
    reg_expect(lane_address(0, 8'h0C), 32'h007, 32'h777);

    // a re-centring alone then takes the new edge
    reg_write(STATUS, 32'h10);
    reg_write(CLK_CTRL, 32'h3);
    wait_ready(32'h5);
    reg_expect(STATUS, 32'h15, 32'h1F);
    reg_expect(lane_address(0, 8'h0C), 32'h707, 32'h777);
  endtask

  // Registers: reset values, access types, unmapped offsets
  task automatic lane_register_check(int lane, int offset, bit write, logic [31:0] pattern,
                                     logic [31:0] reset_value, logic [31:0] after_write = 32'h0,
                                     bit read_back = 1'b1);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, lane_address(lane, offset), 32'h0, value, error);
    checks_done++;
    if (error !== 1'b0 || value !== reset_value)
      fail($sformatf("lane %0d offset %h reads %h (pslverr %b), expected %h", lane, offset, value, error, reset_value));
    if (!write) return;
    reg_write(lane_address(lane, offset), pattern);
    if (read_back) reg_expect(lane_address(lane, offset), after_write);
  endtask

  task automatic expect_unmapped(logic [11:0] address, bit write);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, 32'h0, value, error);
    checks_done++;
    if (error !== 1'b1 || value !== 32'h0)
      fail($sformatf("offset %h reads %h with pslverr %b, expected an error", address, value, error));
    if (!write) return;
    apb_access(1'b1, address, 32'hFFFF_FFFF, value, error);
    checks_done++;
    if (error !== 1'b1) fail($sformatf("write to offset %h without pslverr", address));
  endtask

  task automatic run_registers();

    // top registers
    reg_expect(ID, 32'h4D52_4442);
    reg_expect(CLK_CTRL, 32'h0);
    reg_expect(LAT_1N, 32'h1008);
    reg_expect(LAT_MR, 32'h1008);
    reg_expect(DISCARDS, 32'h0);
    reg_write(ID, 32'h0);
    reg_expect(ID, 32'h4D52_4442);
    reg_write(LAT_1N, 32'hFFFF_FFFF);
    reg_expect(LAT_1N, 32'h3F3F);
    write_latency[0] = 63;
    read_latency[0] = 63;
    reg_write(LAT_MR, 32'hFFFF_EA95);
    reg_expect(LAT_MR, 32'h2A15);
    write_latency[1] = 21;
    read_latency[1] = 42;

    // a write of the mode in use starts no switch, and RO bits ignore writes
    reg_write(CLK_CTRL, 32'h0);
    reg_write(STATUS, 32'hFFFF_FFF7);
    reg_expect(STATUS, 32'h4);

    // byte address bits 1:0 are ignored
    reg_expect(12'h003, 32'h4D52_4442);
    reg_expect(12'h012, 32'h3F3F);

    // lane 0 host deskew of the mode in use, before traffic starts
    lane_register_check(0, 8'h00, 1'b1, 32'hFFFF_FADA, 32'h0, 32'h0212);
    host_u[0][0] = 2;
    host_d[0][0] = 1;
    host_h[0][0] = 2;

    // Lane windows under rank 0 traffic: every kind of register on lane 0,
    // a sample on lane 7. The tables written are of the other mode or of
    // ranks that the traffic does not use.
    loads_done = 1'b0;
    fork
      while (!loads_done) mixed_traffic(8, 0);
      begin
        // MR deskew, used after the switch
        lane_register_check(0, 8'h04, 1'b1, 32'hFFFF_FFFF, 32'h0, 32'h0737);
        host_u[1][0] = 7;
        host_d[1][0] = 3;
        host_h[1][0] = 7;
        // generators and checkers stay off, since they would drive the
        // ports or count noise; the inject pulses read as 0
        lane_register_check(0, 8'h08, 1'b1, 32'h0000_0310, 32'h0, 32'h0010);
        lane_register_check(0, 8'h0C, 1'b1, 32'hFFFF_FFFF, 32'h7, 32'h7);
        // 1N crossing edges, which only a centring in 1N mode takes, and
        // this run makes none
        lane_register_check(0, 8'h10, 1'b1, 32'hFFFF_FFFF, 32'h0, 32'h7);
        expect_unmapped(lane_address(0, 8'h1C), 1'b1);
        expect_unmapped(lane_address(0, 8'h3C), 1'b1);
        lane_register_check(0, 8'h40, 1'b1, 32'hFFFF_FFFF, 32'h0, 32'h0, 1'b0);
        lane_register_check(0, 8'h5C, 1'b0, 32'h0, 32'h0, 32'h0, 1'b0);
        lane_register_check(0, 8'h60, 1'b1, 32'hFFFF_FFFF, 32'h0, 32'h0, 1'b0);
        lane_register_check(0, 8'h7C, 1'b0, 32'h0, 32'h0, 32'h0, 1'b0);
        // 1N rank 1 of PC0 write, and rank 3 of PC0 read
        lane_register_check(0, 8'h90, 1'b1, 32'hFFFF_FFFF, 32'h0, 32'h077F);
        lane_register_check(0, 8'hB4, 1'b1, 32'h0000_0255, 32'h0, 32'h0255);
        // MR rank 3 of PC1 read, used after the switch
        lane_register_check(0, 8'hFC, 1'b1, 32'hFFFF_FD8B, 32'h0, 32'h050B);
        align_delay[1][3][1][1][0] = 11;
        align_shift[1][3][1][1][0] = 5;
        lane_register_check(7, 8'h04, 1'b0, 32'h0, 32'h0, 32'h0, 1'b0);
        // MR rank 2 of PC1 write
        lane_register_check(7, 8'hE8, 1'b1, 32'h0000_0306, 32'h0, 32'h0306);
        align_delay[1][2][1][0][7] = 6;
        align_shift[1][2][1][0][7] = 3;
        expect_unmapped(lane_address(7, 8'h2C), 1'b0);
        loads_done = 1'b1;
      end
    join
    wait_drained();

    // unmapped top offsets, and the edges of the lane windows
    expect_unmapped(12'h00C, 1'b0);
    expect_unmapped(12'h01C, 1'b1);
    expect_unmapped(12'h100, 1'b0);
    expect_unmapped(12'h3FC, 1'b0);
    expect_unmapped(12'hC00, 1'b1);
    expect_unmapped(12'hFFC, 1'b0);

    // Lane 0 loses 17 cycles of hwck, 16 of rck0 and 18 of rck1. Every FIFO
    // there slips on the way, and its data stays wrong until the next
    // centring. rck0 then sits at its centred distance again, while hwck
    // stays one entry off (near) and rck1 two entries off (slip).
    strobe_skip[0][0] = 17;
    strobe_skip[1][0] = 16;
    strobe_skip[2][0] = 18;
    check_pc_lane[0][0] = 1'b0;
    check_pc_lane[1][0] = 1'b0;
    check_host_lane[0] = 1'b0;
    wait_cycles(40);
    reg_expect(STATUS, 32'h8, 32'h8);
    reg_expect(lane_address(0, 8'h0C), 32'h70, 32'h70);
    reg_expect(lane_address(2, 8'h0C), 32'h07, 32'h77);

    // A written 0 keeps the flags and a written 1 clears them, but the event
    // wins over the clear: a FIFO still off sets its flag again at once, and
    // STATUS.slip stays while a lane's slip flag is set.
    reg_write(lane_address(0, 8'h0C), 32'h0);
    reg_write(lane_address(0, 8'h0C), 32'h50);
    reg_expect(lane_address(0, 8'h0C), 32'h60, 32'h70);
    reg_write(lane_address(0, 8'h0C), 32'h20);
    reg_expect(lane_address(0, 8'h0C), 32'h40, 32'h70);
    reg_write(lane_address(0, LANE_PHASE), 32'h0770);
    reg_expect(lane_address(0, LANE_PHASE), 32'h10, 32'h70);
    reg_write(STATUS, 32'h8);
    reg_expect(STATUS, 32'h8, 32'h8);

    // seven more hwck cycles and six more rck1 cycles lost bring both back
    // to their centred distance, and the flags clear
    strobe_skip[0][0] = 7;
    strobe_skip[2][0] = 6;
    wait_cycles(20);
    reg_write(lane_address(0, 8'h0C), 32'h70);
    reg_expect(lane_address(0, 8'h0C), 32'h00, 32'h70);
    reg_write(lane_address(0, LANE_PHASE), 32'h0770);
    reg_expect(lane_address(0, LANE_PHASE), 32'h00, 32'h70);
    reg_write(STATUS, 32'h0);
    reg_expect(STATUS, 32'h8, 32'h8);
    reg_write(STATUS, 32'h8);
    reg_expect(STATUS, 32'h0, 32'h8);

    // a switch centres again, and commands before ready are counted
    switch_mode(1'b1, 150, 3);
    check_pc_lane[0] = 8'hFF;
    check_pc_lane[1] = 8'hFF;
    check_host_lane = 8'hFF;
    reg_expect(DISCARDS, 32'(expected_discards));
    reg_write(DISCARDS, 32'h1234);
    reg_expect(DISCARDS, 32'h0);
    expected_discards = 0;
    reg_expect(CLK_CTRL, 32'h1);
    reg_expect(LAT_1N, 32'h3F3F);

    // every rank on every lane, with the values written in the sweep
    mixed_traffic(24, 3);
    wait_drained();
    reg_expect(lane_address(0, 8'h0C), 32'h7);
  endtask

  // PRBS generators and checkers with injected errors
  localparam int INJECTIONS = 3;

  // Counters keep their counts from one round to the next unless written
  int host_err_expected [8][8];
  int dram_err_expected [8][8];

  // A checker judges UI n by UIs n-28 and n-31, so one flipped UI at stream
  // position p counts in positions p, p+28 and p+31, modulo the UIs per cycle.
  function automatic int flip_errors(int position, int ui, int width);
    return int'(ui == position % width) + int'(ui == (position + 28) % width) + int'(ui == (position + 31) % width);
  endfunction

  task automatic expect_error_count(int lane, bit dram, int ui);
    reg_expect(lane_address(lane, (dram ? 8'h60 : 8'h40) + 4 * ui),
               32'(dram ? dram_err_expected[lane][ui] : host_err_expected[lane][ui]));
  endtask

  // Checker timing at known core edges
  //
  // Lane 1 switches both checkers on, reads and clears their counters, and
  // switches them off, each access at a core edge that the bench works out
  // from the apb_clk edge that raised its request. The bench books both lines
  // UI by UI and judges every UI itself, so every count read is exact. A count
  // only shows the edges if the line changes between counting and quiet at a
  // known place. So one line holds a level from before switch-on and runs the
  // sequence from soon after it, which fixes the first counting edge. The
  // other runs the sequence first and holds a level from then on, through the
  // reads, the clear and the switch-off.
  localparam int EDGE_LANE = 1;
  localparam longint EDGE_NEVER = 64'd1 << 40;

  // Release 1.0's checker judges e[n] alone.
  localparam bit CHECKER_ZERO_RUN = 1'b0;

  // APB requests as the bridge raises them
  //
  // The bridge raises its request on the first apb_clk edge that samples
  // psel high, but no earlier than the fourth edge after the one that
  // completed the previous access. The bench looks 1 ns after each falling
  // edge, where the requester has set up what the next rising edge samples.
  // That adds a time step to every APB cycle, so it runs only while
  // apb_watching is set, and is started with no access in flight.
  bit apb_watching;
  longint apb_edge_number;
  longint apb_completed_edge;
  bit apb_request_up;
  realtime apb_request_time;
  event apb_request_raised;

  task automatic watch_apb_requests();
    apb_edge_number = 0;
    apb_completed_edge = -4;
    apb_request_up = 1'b0;
    while (apb_watching) begin
      bit selected;
      bit completes;
      @(negedge apb_clk);
      #1;
      selected = apb_psel === 1'b1;
      completes = selected && apb_penable === 1'b1 && apb_pready === 1'b1;
      @(posedge apb_clk);
      apb_edge_number++;
      if (completes) begin
        apb_completed_edge = apb_edge_number;
        apb_request_up = 1'b0;
      end else if (!selected) begin
        apb_request_up = 1'b0;
      end else if (!apb_request_up && apb_edge_number >= apb_completed_edge + 4) begin
        apb_request_up = 1'b1;
        apb_request_time = $realtime;
        -> apb_request_raised;
      end
    end
  endtask

  // First core edge after a moment. An edge at the same time falls within
  // the setup time of the synchronizer's first flop, which is 0 in RTL. The
  // edges come from the bench's edge count and the PLL rise times, since a
  // wait on the PLL clocks here would cost every run about 2%.
  task automatic core_edge_after(realtime moment, output longint first);
    do wait_cycles(1);
    while (pll_rise[track_mr] <= moment);
    first = cycle;
  endtask

  // A lane register access, and the core edge at which the lane samples its
  // cfg_sel: four edges after the first core edge that sees the request.
  task automatic lane_access_at(bit write, logic [7:0] offset, logic [31:0] wdata, output logic [31:0] rdata,
                                output longint sampled);
    logic error;
    fork
      begin
        @(apb_request_raised);
        core_edge_after(apb_request_time, sampled);
        sampled += 4;
      end
      apb_access(write, lane_address(EDGE_LANE, offset), wdata, rdata, error);
    join
    if (error !== 1'b0) fail($sformatf("APB access to lane %0d offset %h ended with pslverr", EDGE_LANE, offset));
  endtask

  // Both lines, booked four cycles ahead of the strobes. Each holds its
  // level, or runs the sequence while its edge_sequence bit is set.
  bit edge_streaming;
  bit edge_sequence [2];
  bit edge_level [2];
  logic [30:0] edge_state [2];
  bit edge_ui [2][longint];

  task automatic edge_streams(int channel, int width);
    while (edge_streaming) begin
      longint n;
      n = cycle + 4;
      for (int side = 0; side < 2; side++) begin
        int uis;
        uis = side ? width : 8;
        for (int b = 0; b < uis; b++) begin
          logic value;
          value = edge_level[side];
          if (edge_sequence[side]) begin
            edge_state[side] = prbs_advance(edge_state[side]);
            value = edge_state[side][0];
          end
          edge_ui[side][n * uis + b] = value;
          if (side) book_dram(n * 16 + channel * 8 + EDGE_LANE, b, value);
          else book_host(n * 8 + EDGE_LANE, b, value);
        end
      end
      wait_cycles(1);
    end
  endtask

  // Reference checker. UI i after switch-on is in checker word i / W, which
  // is taken after edge on + i / W and counts on edge on + 2 + i / W. On the
  // host side it is stream position 8(on - 5 - d) + u + i, on the DRAM side
  // UI i from the start of rck cycle on - 3.
  longint edge_on;
  longint edge_off;
  longint edge_clear [2][8];
  int edge_base [2][8];

  function automatic logic edge_stream_ui(int side, longint i, int width);
    longint position;
    if (side) position = (edge_on - 3) * width + i;
    else position = 8 * (edge_on - 5 - host_d[track_mr][EDGE_LANE]) + host_u[track_mr][EDGE_LANE] + i;
    if (!edge_ui[side].exists(position)) begin
      fail($sformatf("bench: %s UI %0d after switch-on was not booked", side ? "DRAM" : "host", i));
      return 1'b0;
    end
    return edge_ui[side][position];
  endfunction

  // A counter as it stands after edge last
  function automatic int edge_expected(int side, int position, longint last, int width);
    int uis;
    int count;
    uis = side ? width : 8;
    count = edge_clear[side][position] < 0 ? edge_base[side][position] : 0;
    if (last > edge_off + 1) last = edge_off + 1;
    for (longint j = 0; edge_on + 2 + j <= last; j++) begin
      longint i;
      logic error;
      logic zeros;
      i = j * uis + position;
      if (i < 31 || edge_on + 2 + j <= edge_clear[side][position]) continue;
      error = edge_stream_ui(side, i, width) ^ edge_stream_ui(side, i - 28, width) ^ edge_stream_ui(side, i - 31, width);
      zeros = CHECKER_ZERO_RUN;
      for (int m = 0; m < 31 && zeros; m++) zeros = !edge_stream_ui(side, i - m, width);
      if (error || zeros) count++;
    end
    return count;
  endfunction

  function automatic logic [7:0] error_offset(int side, int position);
    return (side ? 8'h60 : 8'h40) + 8'(4 * position);
  endfunction

  task automatic edge_read(int side, int position, int width);
    logic [31:0] value;
    longint sampled;
    int expected;
    lane_access_at(1'b0, error_offset(side, position), 32'h0, value, sampled);
    expected = edge_expected(side, position, sampled + 1, width);
    checks_done++;
    $display("lane %0d %s_ERR_%0d sampled at edge %0d reads %0d, expected %0d", EDGE_LANE, side ? "DRAM" : "HOST",
             position, sampled, value, expected);
    if (value !== 32'(expected))
      fail($sformatf("lane %0d %s_ERR_%0d sampled at edge %0d reads %0d, expected %0d (checkers on at edge %0d)",
                     EDGE_LANE, side ? "DRAM" : "HOST", position, sampled, value, expected, edge_on));
  endtask

  task automatic edge_clear_counter(int side, int position);
    logic [31:0] value;
    longint sampled;
    lane_access_at(1'b1, error_offset(side, position), 32'h0, value, sampled);
    edge_clear[side][position] = sampled + 2;
  endtask

  // In 1N mode the host line counts from switch-on, held at 0 as in the
  // interface's example, and the DRAM line counts later at 1. In MR mode the
  // DRAM line counts from switch-on and the host line later, both at 1.
  task automatic prbs_edges(bit mode_mr);
    int width;
    int channel;
    int early;
    int late;
    logic [31:0] value;
    longint sampled;
    width = mode_mr ? 4 : 8;
    channel = mode_mr ? 0 : 1;
    early = mode_mr;
    late = 1 - early;

    apb_watching = 1'b1;
    fork
      watch_apb_requests();
    join_none

    // a host deskew of the lane's own, so that framing moves the host line
    set_host(mode_mr, EDGE_LANE, mode_mr ? 6 : 3, mode_mr ? 1 : 2, 0);

    // lines as switch-on finds them, and counters as earlier rounds left them
    for (int side = 0; side < 2; side++) begin
      edge_ui[side].delete();
      edge_level[side] = mode_mr || side == 1;
      edge_sequence[side] = side == late;
      edge_state[side] = 31'($urandom) | 31'd1;
      for (int k = 0; k < 8; k++) begin
        edge_base[side][k] = side ? dram_err_expected[EDGE_LANE][k] : host_err_expected[EDGE_LANE][k];
        edge_clear[side][k] = -1;
      end
    end
    edge_off = EDGE_NEVER;
    edge_streaming = 1'b1;
    fork
      edge_streams(channel, width);
    join_none

    // both checkers on in one write, on an idle bridge
    repeat (5) @(posedge apb_clk);
    lane_access_at(1'b1, 8'h08, 32'h0A | channel << 4, value, sampled);
    edge_on = sampled + 2;
    edge_sequence[early] = 1'b1;
    edge_sequence[late] = 1'b0;

    // The early line's first judged position, right behind the write. The
    // late line is read on an idle bridge, then cleared with a read right
    // behind, and the checkers go off while it still counts.
    edge_read(early, early ? width - 1 : 7, width);
    repeat (5) @(posedge apb_clk);
    edge_read(late, 2, width);
    edge_clear_counter(late, 3);
    edge_read(late, 3, width);
    lane_access_at(1'b1, 8'h08, channel << 4, value, sampled);
    edge_off = sampled + 2;
    wait_cycles(8);
    edge_streaming = 1'b0;
    apb_watching = 1'b0;
    $display("lane %0d checkers on at edge %0d and off at edge %0d in %s mode", EDGE_LANE, edge_on, edge_off,
             mode_mr ? "MR" : "1N");

    // final counts, two of them read back
    for (int k = 0; k < 8; k++) begin
      host_err_expected[EDGE_LANE][k] = edge_expected(0, k, EDGE_NEVER, width);
      if (k < width) dram_err_expected[EDGE_LANE][k] = edge_expected(1, k, EDGE_NEVER, width);
    end
    expect_error_count(EDGE_LANE, 1'b0, 5);
    expect_error_count(EDGE_LANE, 1'b1, 0);
  endtask

  // One round per mode. Lane 0 runs all four units. Its DRAM side and
  // lane 4 generate on the round's channel, and lane 6 generates on the host
  // side. Lanes 0 and 3 check the host stream. DRAM checkers run on every
  // lane in 1N mode and on lanes 0, 3, 4 and 6 in MR mode. Each checker is
  // switched on in the same write that moves it from the other channel's
  // noise to the round's PRBS, so it must not judge its first 31 UIs.
  task automatic prbs_round(bit mode_mr);
    int width;
    int channel;
    int control [8];
    bit [7:0] dram_checked;
    width = mode_mr ? 4 : 8;
    channel = mode_mr ? 0 : 1;
    dram_checked = mode_mr ? 8'b0101_1001 : 8'hFF;
    for (int lane = 0; lane < 8; lane++)
      control[lane] = (dram_checked[lane] ? 32'h08 : 32'h00) | (channel << 4);
    control[0] |= 32'h07;
    control[3] |= 32'h02;
    control[4] |= 32'h04;
    control[6] |= 32'h01;

    // checker timing on lane 1 before the round proper
    prbs_edges(mode_mr);

    // bench sources for the checkers, already running
    for (int lane = 0; lane < 8; lane++) begin
      dram_drive_prbs[channel][lane] = dram_checked[lane];
      dram_source[channel][lane] = '1;
    end
    host_drive_prbs[0] = 1'b1;
    host_drive_prbs[3] = 1'b1;
    host_source[0] = '1;
    host_source[3] = '1;

    // bench checkers for the generators
    check_host_lane[0] = 1'b0;
    check_host_lane[6] = 1'b0;
    check_pc_lane[channel][0] = 1'b0;
    check_pc_lane[channel][4] = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      host_seen_count[lane] = 0;
      pc_seen_count[channel][lane] = 0;
      for (int k = 0; k < 8; k++) begin
        host_prbs_errors[lane][k] = 0;
        pc_prbs_errors[channel][lane][k] = 0;
      end
    end
    prbs_start_errors = 0;
    host_prbs_check[0] = 1'b1;
    host_prbs_check[6] = 1'b1;
    pc_prbs_check[channel][0] = 1'b1;
    pc_prbs_check[channel][4] = 1'b1;
    wait_cycles(4);
    for (int lane = 0; lane < 8; lane++)
      if (control[lane] & 32'h0F) prbs_control(lane, control[lane]);
    wait_cycles(40);

    // generator errors over APB, checker errors flipped by the bench
    fork
      begin
        for (int k = 0; k < INJECTIONS; k++) prbs_control(0, control[0] | 32'h300);
        prbs_control(4, control[4] | 32'h200);
        prbs_control(6, control[6] | 32'h100);
      end
      for (int k = 0; k < 4; k++) begin
        inject_bit = k;
        host_inject[0] = 1'b1;
        host_inject[3] = 1'b1;
        dram_inject[channel] = dram_checked;
        for (int lane = 0; lane < 8; lane++)
          for (int ui = 0; ui < 8; ui++) begin
            if (lane == 0 || lane == 3)
              host_err_expected[lane][ui] += flip_errors(k + 8 - host_u[mode_mr][lane], ui, 8);
            if (dram_checked[lane]) dram_err_expected[lane][ui] += flip_errors(k, ui, width);
          end
        wait_cycles(12);
      end
    join
    wait_cycles(8);
    host_prbs_check = '0;
    pc_prbs_check[channel] = '0;

    for (int k = 0; k < 8; k++) begin
      int expected_host;
      int expected_pc;
      expected_host = flip_errors(0, k, 8);
      expected_pc = k < width ? flip_errors(0, k, width) : 0;
      checks_done++;
      if (host_prbs_errors[0][k] != INJECTIONS * expected_host || host_prbs_errors[6][k] != expected_host)
        fail($sformatf("host generator errors in UI %0d: lane 0 %0d, lane 6 %0d, expected %0d per injection",
                       k, host_prbs_errors[0][k], host_prbs_errors[6][k], expected_host));
      if (pc_prbs_errors[channel][0][k] != INJECTIONS * expected_pc || pc_prbs_errors[channel][4][k] != expected_pc)
        fail($sformatf("DRAM generator errors in UI %0d: PC%0d lane 0 %0d, lane 4 %0d, expected %0d per injection",
                       k, channel, pc_prbs_errors[channel][0][k], pc_prbs_errors[channel][4][k], expected_pc));
    end
    if (prbs_start_errors != 0) fail("a generator did not start with 28 zeros and then ones");
    if (host_seen_count[6] < 100 || pc_seen_count[channel][4] < 100) fail("a generator never drove its port");

    // Counters: every UI on lane 0, two a lane elsewhere. In MR mode lane 0
    // also shows the DRAM counts of UIs 4 to 7 cleared in the 1N round.
    for (int k = 0; k < 8; k++) begin
      expect_error_count(0, 1'b0, k);
      expect_error_count(0, 1'b1, k);
    end
    for (int lane = 1; lane < 8; lane++) begin
      if (lane == 3) begin
        expect_error_count(3, 1'b0, 1);
        expect_error_count(3, 1'b0, 6);
      end
      if (dram_checked[lane]) begin
        int first;
        first = lane % 2 ? 0 : 2;
        expect_error_count(lane, 1'b1, first);
        expect_error_count(lane, 1'b1, (first + width / 2) % width);
      end
    end

    // off, with the round's channel still selected, so that the next round
    // moves every checker from one channel to the other
    for (int lane = 0; lane < 8; lane++)
      if (control[lane] & 32'h0F) prbs_control(lane, channel << 4);
    host_drive_prbs = '0;
    dram_drive_prbs[channel] = '0;
    check_host_lane = 8'hFF;
    check_pc_lane[0] = 8'hFF;
    check_pc_lane[1] = 8'hFF;
  endtask

  task automatic run_prbs();
    for (int lane = 0; lane < 8; lane++)
      for (int k = 0; k < 8; k++) begin
        host_err_expected[lane][k] = 0;
        dram_err_expected[lane][k] = 0;
      end
    set_host(0, 0, 5, 1, 0);
    set_host(0, 3, 2, 2, 0);
    prbs_round(1'b0);

    // any write clears a counter, whatever its data
    for (int k = 0; k < 8; k++) begin
      reg_write(lane_address(0, 8'h60 + 4 * k), k[0] ? 32'hFFFF : 32'h0);
      dram_err_expected[0][k] = 0;
    end
    reg_write(lane_address(0, 8'h48), 32'h0);
    reg_write(lane_address(0, 8'h54), 32'hFFFF);
    host_err_expected[0][2] = 0;
    host_err_expected[0][5] = 0;

    switch_start(1'b1);
    set_host(1, 0, 2, 0, 0);
    set_host(1, 3, 7, 1, 0);
    switch_finish(1'b1);
    prbs_round(1'b1);

    // normal traffic once every generator is off
    mixed_traffic(16, 3);
    wait_drained();
  endtask

  // Each reset alone in mid-traffic, then an access and a command right after
  task automatic run_resets();
    logic [31:0] value;
    logic error;
    int low_ps;
    int high_ps;
    longint first_release;
    longint second_release;
    logic [31:0] swap_discards [2];
    logic [31:0] early_discards;
    int stream_counted;
    set_latency(0, 10, 20);
    set_latency(1, 11, 21);

    // APB reset alone: traffic carries on and registers keep their values
    fork
      mixed_traffic(60, 3);
      begin
        wait_cycles(50);
        #0.37 apb_rst_n = 1'b0;
        #100.2 apb_rst_n = 1'b1;
        apb_access(1'b0, LAT_1N, 32'h0, value, error);
        checks_done++;
        if (error !== 1'b0 || value !== 32'h140A)
          fail($sformatf("first read after apb_rst_n gives %h (pslverr %b)", value, error));
      end
    join
    wait_drained();
    reg_expect(LAT_MR, 32'h150B);

    // core reset alone in mid-traffic
    traffic_stop = 1'b0;
    fork
      mixed_traffic(80, 3);
      begin
        wait_cycles(60);
        traffic_stop = 1'b1;
        fork
          core_reset_pulse(200);
          begin
            #30;
            apb_access(1'b0, LAT_1N, 32'h0, value, error);
            checks_done++;
            if (error !== 1'b1 || value !== 32'h0)
              fail($sformatf("read during core reset gives %h, pslverr %b", value, error));
          end
        join
      end
    join
    traffic_stop = 1'b0;

    // in the first cycles after the release commands are ignored and not counted
    issue(cycle + 2, 1'b1, 0, 0, 1'b0);
    expected_discards = 0;
    apb_access(1'b1, LAT_MR, 32'h0000_0C06, value, error);
    wait_ready();
    wait_core_settled();
    reg_expect(LAT_MR, error ? 32'h1008 : 32'h0C06);
    reg_expect(LAT_1N, 32'h1008);
    reg_expect(DISCARDS, 32'h0);
    reg_expect(STATUS, 32'h4);
    write_latency[1] = error ? 8 : 6;
    read_latency[1] = error ? 16 : 12;

    // the first command after ready is carried out
    issue(cycle + 3, 1'b0, 1, 2);
    mixed_traffic(20, 3);
    wait_drained();

    // Strobes at the MR rate through a core reset, with rck0 and rck1 back at
    // the 1N rate at different times after the release. The two read FIFOs
    // of a lane are alike, so swapping their times must leave ready on the
    // same edge and DISCARDS at the same count. The second release comes a
    // whole number of common periods of the PLL clocks after the first, so
    // both resets see the same strobe edges.
    //
    // The return times are in MR periods, where the first window's count
    // moves least with the period. At 21 periods a FIFO counts 15 or 16
    // entries and at 23 periods 16 or 17, from 0.833 to 0.909 ns, so every
    // FIFO centres in the first window. A strobe domain that leaves reset two
    // strobe edges early then counts 18 or more at 23 periods, and one that
    // leaves two edges late 14 or fewer at 21, and either moves ready a window
    // later. A third reset with every strobe back after 10 periods (12 or
    // fewer entries) centres in the second window and must read exactly 16
    // more, which shows that the first two did centre in the first window.
    low_ps = 21 * period_mr_ps;
    high_ps = 23 * period_mr_ps;
    reset_with_mr_strobes('{22 * period_mr_ps, high_ps, low_ps}, 0, first_release, swap_discards[0],
                          stream_counted);
    second_release = first_release;
    while (second_release < pll_edges[0] + 210000 / period_1n_ps) second_release += common_period_edges();
    reset_with_mr_strobes('{22 * period_mr_ps, low_ps, high_ps}, second_release, second_release, swap_discards[1],
                          stream_counted);
    reset_with_mr_strobes('{10 * period_mr_ps, 10 * period_mr_ps, 10 * period_mr_ps}, 0, second_release,
                          early_discards, stream_counted);
    $display("reset with rck0 back later: DISCARDS %0d, with rck1 back later: %0d, all back early: %0d, of %0d commands",
             swap_discards[0], swap_discards[1], early_discards, stream_counted);
    checks_done++;
    if (swap_discards[0] >= stream_counted || swap_discards[1] >= stream_counted || early_discards >= stream_counted)
      fail("ready came after the command stream, so the resets with the strobes at the MR rate cannot be compared");
    else if (swap_discards[0] !== swap_discards[1])
      fail($sformatf("DISCARDS %0d with rck0 back at the 1N rate later and %0d with rck1 later: ready moved",
                     swap_discards[0], swap_discards[1]));
    else if (early_discards !== swap_discards[0] + 16)
      fail($sformatf("DISCARDS %0d with the strobes back after 21 to 23 MR periods and %0d after 10: expected one window of 16 apart",
                     swap_discards[0], early_discards));
    switch_mode(1'b1);
    mixed_traffic(20, 3);
    wait_drained();

    // Scan mode set inside a core reset, and the core released in scan mode.
    // The reset synchronizers are bypassed and every clock root runs on
    // scan_clk, so each FIFO's strobe runs at the core rate and ready must
    // follow as after any reset. The APB side needs its own reset after the
    // clock change.
    fork
      core_reset_pulse(400);
      begin
        #50 scan_mode = 1'b1;
        #20 apb_rst_n = 1'b0;
        #100 apb_rst_n = 1'b1;
      end
    join
    wait_ready(32'h4);

    // scan mode cleared inside a core reset, then both resets: the core
    // comes back as at power-up
    fork
      core_reset_pulse(400);
      begin
        #50 scan_mode = 1'b0;
        #20 apb_rst_n = 1'b0;
        #100 apb_rst_n = 1'b1;
      end
    join
    wait_ready(32'h4);
    wait_core_settled();
    reg_expect(STATUS, 32'h4);
    reg_expect(LAT_1N, 32'h1008);
    set_latency(1, 11, 21);
    mixed_traffic(20, 3);
    wait_drained();
  endtask

  // Core reset with the strobes at the MR rate
  //
  // The strobes run at the MR rate through the reset, and the PHYs bring each
  // kind back to the 1N rate return_ps after the release. The release follows
  // the 1N clock edge numbered release_after, or the first one after 200 ns
  // when that is 0. A valid command on every edge from the release until well
  // after ready makes DISCARDS count the edges up to the one that sets ready.
  // These commands are not booked, so the ports go unchecked until their
  // bursts have left.
  task automatic reset_with_mr_strobes(int return_ps [3], longint release_after, output longint released_at,
                                       output logic [31:0] discards, output int stream_counted);
    longint released;
    check_pc_lane[0] = 8'h00;
    check_pc_lane[1] = 8'h00;
    check_host_lane = 8'h00;
    core_rst_n = 1'b0;
    pll_parked = '{1'b0, 1'b0};
    scoreboard_clear();
    shadow_reset();
    spacing_reset();
    track_mr = 1'b0;
    set_strobes(1'b1);
    #200;
    do begin
      @(posedge core_clk_1n);
      #0.213;
    end while (pll_edges[0] < release_after);
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    released_at = pll_edges[0];
    released = cycle;
    for (int kind = 0; kind < 3; kind++) begin
      fork
        automatic int strobe_kind = kind;
        begin
          #(return_ps[strobe_kind] / 1000.0);
          strobe_mr[strobe_kind] = 1'b0;
        end
      join_none
    end

    // write PC0, read PC0, write PC1, read PC1, on every edge
    stream_counted = 0;
    @(tick);
    while (cycle < released + 60) begin
      longint c;
      c = cycle + 2;
      issue(c, !c[0], c[1], 0, 1'b0);
      if (c > released + 4) stream_counted++;
      @(tick);
    end
    wait_cycles(80);
    check_pc_lane[0] = 8'hFF;
    check_pc_lane[1] = 8'hFF;
    check_host_lane = 8'hFF;
    wait_ready(32'h4);
    wait_core_settled();
    pll_parked[1] = 1'b1;
    reg_read(DISCARDS, discards);
    reg_write(DISCARDS, 32'h0);
    expected_discards = 0;

    // every FIFO centred on its 1N strobe
    mixed_traffic(8, 3);
    wait_drained();
  endtask

  // 1N clock edges in one common period of the two PLL clocks
  function automatic longint common_period_edges();
    int a;
    int b;
    a = period_mr_ps;
    b = period_1n_ps;
    while (b != 0) begin
      int r;
      r = a % b;
      a = b;
      b = r;
    end
    return period_mr_ps / a;
  endfunction

  // Resets at their minimum lengths and in each cycle of an APB transfer
  task automatic run_reset_handshake();
    logic [31:0] value;
    logic error;
    logic [31:0] previous_value;

    // apb_rst_n in each APB cycle of a write, from its setup phase on
    previous_value = 32'h1008;
    for (int k = 0; k < 8; k++) begin
      logic [15:0] attempt;
      attempt = 16'h0400 + 16'h0100 * (k % 8) + 16'(4 + k);
      fork
        begin
          logic [31:0] ignored;
          logic aborted_error;
          apb_access(1'b1, LAT_MR, 32'(attempt), ignored, aborted_error);
        end
        begin
          @(negedge apb_clk);
          repeat (k) @(posedge apb_clk);
          #2.3;
          apb_rst_n = 1'b0;
          apb_abort = 1'b1;
          #100 apb_rst_n = 1'b1;
        end
      join
      apb_abort = 1'b0;
      apb_access(1'b0, LAT_MR, 32'h0, value, error);
      checks_done++;
      if (error !== 1'b0 || (value !== previous_value && value !== 32'(attempt)))
        fail($sformatf("apb_rst_n in cycle %0d of a write: LAT_MR %h, before %h", k, value, previous_value));
      previous_value = value;
    end
    reg_write(LAT_MR, 32'h0000_1109);
    reg_expect(LAT_MR, 32'h0000_1109);

    // core_rst_n in each APB cycle of a write, and in the third of a read,
    // with a read of the written register from the first cycle after it
    for (int k = 0; k < 9; k++) begin
      bit write;
      int delay_cycles;
      realtime issued;
      write = k < 8;
      delay_cycles = write ? k : 2;
      fork
        apb_access(write, LAT_1N, 32'(16'h0A05 + k), value, error);
        begin
          @(negedge apb_clk);
          repeat (delay_cycles) @(posedge apb_clk);
          #3.1;
          core_reset_pulse(200);
        end
      join
      error = 1'b1;
      while (error === 1'b1) begin
        issued = $realtime;
        apb_access(1'b0, LAT_1N, 32'h0, value, error);
        checks_done++;
        if (error !== 1'b0 && issued - core_release_time >= 100.0) begin
          fail($sformatf("read %0.1f ns after core_rst_n in cycle %0d ended with pslverr", issued - core_release_time, k));
          break;
        end
        if (error === 1'b0 && value !== 32'h1008)
          fail($sformatf("core_rst_n in cycle %0d of an access: LAT_1N %h after the reset", k, value));
      end
    end
    wait_ready(32'h4);

    // both together at their minimum lengths, traffic before and after
    mixed_traffic(30, 3);
    wait_drained();
    fork
      core_reset_pulse(200);
      begin
        #0.4 apb_rst_n = 1'b0;
        #100 apb_rst_n = 1'b1;
        apb_access(1'b0, ID, 32'h0, value, error);
        checks_done++;
        if (error !== 1'b1) fail("access with the core in reset ended without pslverr");
      end
    join
    wait_ready(32'h4);
    wait_core_settled();
    reg_expect(ID, 32'h4D52_4442);
    mixed_traffic(30, 3);
    wait_drained();
    reg_expect(DISCARDS, 32'h0);
  endtask

  // Interleaver holds and switch requests that meet
  task automatic run_holds();
    switch_mode(1'b1);

    // reads one edge apart: the second is held one cycle
    for (int g = 0; g < 12; g++) begin
      issue(cycle + 4, 1'b0, 0, 0);
      issue(cycle + 5, 1'b0, 1, 0);
      wait_cycles(4);
    end
    wait_drained();
    // the channel order swaps every group, which the nine-cycle group
    // length allows without two reads of one channel closer than four edges
    for (int g = 0; g < 6; g++) begin
      issue(cycle + 4, 1'b0, g % 2, 0);
      issue(cycle + 5, 1'b0, 1 - g % 2, 0);
      issue(cycle + 8, 1'b0, g % 2, 0);
      issue(cycle + 9, 1'b0, 1 - g % 2, 0);
      wait_cycles(9);
    end
    wait_drained();

    // a write of the mode in use is no switch
    reg_write(CLK_CTRL, 32'h1);
    issue(cycle + 3, 1'b1, 0, 0);
    wait_drained();
    reg_expect(DISCARDS, 32'h0);
    reg_expect(STATUS, 32'h5);

    // a switch requested during a switch follows when the first one ends
    pll_parked = '{1'b0, 1'b0};
    reg_write(CLK_CTRL, 32'h0);
    reg_write(CLK_CTRL, 32'h1);
    #150;
    @(tick);
    track_mr = 1'b0;
    issue(cycle + 3, 1'b1, 1, 0, 1'b0);
    set_strobes(1'b0);
    #400;
    track_mr = 1'b1;
    set_strobes(1'b1);
    wait_ready(32'h5);
    pll_parked[0] = 1'b1;
    reg_expect(DISCARDS, 32'(expected_discards));
    spacing_reset();
    mixed_traffic(24, 3);
    wait_drained();

    // In 1N mode a read one edge after another is held one cycle, and a read
    // of the held read's channel two edges after it writes that channel's
    // read SRAMs before the held burst has been read from them. The held
    // read's channel swaps every group, and every other pair of groups puts a
    // write of the other channel between the two reads of one channel.
    switch_mode(1'b0);
    for (int g = 0; g < 16; g++) begin
      int held;
      held = g % 2;
      issue(cycle + 4, 1'b0, 1 - held, 0);
      issue(cycle + 5, 1'b0, held, 0);
      if (g % 4 >= 2) issue(cycle + 6, 1'b1, 1 - held, 0);
      issue(cycle + 7, 1'b0, held, 0);
      wait_cycles(6);
    end
    wait_drained();
  endtask

  // Re-centring across a core edge after the switch to MR mode
  //
  // Each strobe has a delay from the PHY's clock, which gives its phase in
  // either mode, so the phase that 1N training finds implies the MR phase.
  // The tables of both modes are the values that training finds at those
  // phases. On RETRAIN_LANE the MR delay of each strobe moves by
  // retrain_drift_ps (later for hwck and rck1, earlier for rck0), which takes
  // its edge from one side of a core edge to the other, with jitter on that
  // lane. Every other strobe lies clear of the core edges in both modes, but
  // for OFFSET_LANE's hwck (below). They share one delay, which keeps the
  // number of distinct edge times and so the run time low.
  localparam int RETRAIN_LANE = 5;
  localparam int RETRAIN_DELAY_PS [3] = '{886, 931, 886};
  localparam int RETRAIN_DRIFT_SIGN [3] = '{1, -1, 1};
  localparam int RETRAIN_JITTER_PS = 10;

  int retrain_drift_ps;

  initial if (!$value$plusargs("retrain_drift_ps=%d", retrain_drift_ps)) retrain_drift_ps = 45;

  // Falling point offset in the check after the switch
  //
  // In RTL the falling decision point is the falling core edge itself. In
  // silicon it also carries the duty error, the samplers' skew and the
  // inverter in the falling stage's clock, so a correctly aligned strobe that
  // crosses it can lie E + 61.9 ps from the nominal point. OFFSET_LANE's hwck
  // strobe crosses the falling edge with jitter, so its changed flag sets, and
  // its estimate is placed falling_offset_ps beyond E from that edge.
  localparam int OFFSET_LANE = 3;

  real falling_offset_ps;

  initial if (!$value$plusargs("falling_offset_ps=%f", falling_offset_ps)) falling_offset_ps = 61.9;

  // Half bit beside the falling point
  //
  // The falling sampler's boundary can lie E + 42 ps past the falling point,
  // so a FIFO with its changed flag clear may report either half that close
  // to it. At 0.909 ns HALF_LANE's rck0 rises on the falling core edge
  // without jitter. With +half_offset_ps=x its estimate is placed E + |x|
  // from that edge, on the side that the sign of x gives, to probe the
  // check's half-bit tolerance. Without it nothing changes.
  localparam int HALF_LANE = 4;

  real half_offset_ps;
  bit half_probe;

  initial half_probe = $value$plusargs("half_offset_ps=%f", half_offset_ps);

  // 500 permille in MR mode at 0.909 ns and 364 in 1N mode. OFFSET_LANE's
  // hwck rises on the falling core edge at any MR period.
  function automatic int strobe_delay_ps(int kind, int lane);
    if (lane == RETRAIN_LANE) return RETRAIN_DELAY_PS[kind];
    if (lane == OFFSET_LANE && kind == 0) return period_mr_ps / 2;
    return 455;
  endfunction

  function automatic int phase_of(int delay_ps, int period_ps);
    return (delay_ps % period_ps) * 1000 / period_ps;
  endfunction

  function automatic void retrain_phases(bit mode_mr);
    int period_ps;
    period_ps = mode_mr ? period_mr_ps : period_1n_ps;
    for (int kind = 0; kind < 3; kind++)
      for (int lane = 0; lane < 8; lane++) begin
        int delay_ps;
        delay_ps = strobe_delay_ps(kind, lane);
        phase_permille[kind][lane] = phase_of(delay_ps, period_ps);
        if (lane == OFFSET_LANE && kind == 0) jitter_ps[kind][lane] = RETRAIN_JITTER_PS;
        if (lane == RETRAIN_LANE) begin
          jitter_ps[kind][lane] = RETRAIN_JITTER_PS;
          if (mode_mr) begin
            trained_permille[kind][lane] = phase_permille[kind][lane];
            phase_permille[kind][lane] = phase_of(delay_ps + RETRAIN_DRIFT_SIGN[kind] * retrain_drift_ps, period_ps);
          end
        end
      end
  endfunction

  // Offset of a wrong burst: the smallest s for which every UI j that holds
  // some UI of the burst holds UI j + s
  function automatic string burst_offset(logic [15:0] seen, logic [15:0] data, int cycle_uis, string strobe_name);
    for (int size = 1; size <= 8; size++)
      for (int sign = 1; sign >= -1; sign -= 2) begin
        int s;
        bit fits;
        string text;
        s = sign * size;
        fits = 1'b1;
        for (int j = 0; j < 16; j++)
          if (j + s >= 0 && j + s < 16 && seen[j] !== data[j + s]) fits = 1'b0;
        if (!fits) continue;
        if (s > 0) text = $sformatf("UI j + %0d in place of UI j, %0d UIs early", size, size);
        else text = $sformatf("UI j - %0d in place of UI j, %0d UIs late", size, size);
        if (size == cycle_uis) text = {text, ", one ", strobe_name, " cycle"};
        return text;
      end
    return "no single offset fits";
  endfunction

  // Lane by lane, UI by UI, against the booking
  task automatic report_first_bursts();
    string names [4];
    string strobes [4];
    names = '{"write at pc0_wdata", "write at pc1_wdata", "read from PC0 at host_rdata",
              "read from PC1 at host_rdata"};
    strobes = '{"hwck", "hwck", "rck0", "rck1"};
    for (int slot = 0; slot < 4; slot++) begin
      int width;
      string counts;
      width = slot < 2 ? 4 : 8;
      counts = "";
      if (!first_booked[slot]) begin
        fail($sformatf("no first MR %s was booked", names[slot]));
        continue;
      end
      for (int lane = 0; lane < 8; lane++) begin
        int wrong;
        wrong = 0;
        for (int j = 0; j < 16; j++) begin
          longint position;
          position = first_start[slot][lane] + j;
          checks_done++;
          if (first_seen[slot][lane][j] !== first_data[slot][lane][j]) begin
            wrong++;
            $display("mismatch lane %0d UI %0d of the first MR %s: edge %0d bit %0d is %b, expected %b",
                     lane, j, names[slot], position / width, position % width,
                     first_seen[slot][lane][j], first_data[slot][lane][j]);
          end
        end
        counts = {counts, $sformatf(" %0d", wrong)};
        if (wrong > 0)
          fail($sformatf("lane %0d: %0d of 16 UIs wrong in the first MR %s (command at edge %0d, UI 0 at edge %0d): %s",
                         lane, wrong, names[slot], first_command[slot], first_start[slot][lane] / width,
                         burst_offset(first_seen[slot][lane], first_data[slot][lane], slot < 2 ? 8 : 4,
                                      strobes[slot])));
      end
      $display("first MR %s, command at edge %0d: wrong UIs of lanes 0 to 7:%s", names[slot],
               first_command[slot], counts);
    end
  endtask

  // PHASE and the check after a switch
  localparam int TRAINING_ERROR_PS = 78;
  localparam int CHECK_JITTER_PS = 20;
  localparam int CHECK_FALLING_PS = 62;
  localparam int CHECK_HALF_RISING_PS = 29;
  localparam int CHECK_HALF_FALLING_PS = 42;

  task automatic phase_flags_settle();
    for (int lane = 0; lane < 8; lane++) reg_write(lane_address(lane, LANE_PHASE), 32'h0770);
    #1000;
  endtask

  function automatic bit edge_for(int phase_permille);
    return phase_permille < 250 || phase_permille > 750;
  endfunction

  function automatic bit phase_check_passes(bit half, bit changed, bit near, bit slip, real phase_ps, int period_ps,
                                            int error_ps);
    real rising;
    real falling;
    if (near || slip) return 1'b0;
    rising = phase_ps < period_ps - phase_ps ? phase_ps : period_ps - phase_ps;
    falling = 2.0 * phase_ps > period_ps ? phase_ps - period_ps / 2.0 : period_ps / 2.0 - phase_ps;
    if (changed) return rising <= error_ps + CHECK_JITTER_PS || falling <= error_ps + CHECK_FALLING_PS;
    if (rising <= error_ps + CHECK_HALF_RISING_PS || falling <= error_ps + CHECK_HALF_FALLING_PS) return 1'b1;
    return half == (2.0 * phase_ps >= period_ps);
  endfunction

  task automatic run_retrain_miss();
    logic [31:0] status;
    logic [31:0] phase_reading;
    string strobe_names [3];
    int estimate_permille [3][8];
    real estimate_ps [3][8];
    int error_ps;
    int label_step [3][8];
    int mr_host_d [8];
    int mr_write_delay [4][2][8];
    int mr_write_shift [4][2][8];
    int mr_read_delay [4][2][8];
    int mr_read_shift [4][2][8];
    int mr_wl;
    int mr_rl;
    bit raise_wl;
    bit raise_rl;
    bit lower_cw;
    strobe_names = '{"hwck", "rck0", "rck1"};

    // no 1N strobe sits at a rising decision point, so EDGE_1N stays 0
    phase_flags_settle();
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(lane_address(lane, LANE_PHASE), phase_reading);
      checks_done++;
      if (phase_reading[10:8] !== 3'b000)
        fail($sformatf("lane %0d PHASE %h in 1N mode: a changed flag is set", lane, phase_reading[15:0]));
    end

    // 1N tables as training finds them, checked under 1N traffic: host
    // deskew on every lane, rank 1 alignment on lanes 2 and RETRAIN_LANE
    set_latency(0, 6, 40);
    for (int lane = 0; lane < 8; lane++) begin
      set_host(0, lane, (5 * lane + 1) % 8, lane % 4, (3 * lane) % 8);
      if (lane == 2 || lane == RETRAIN_LANE)
        for (int channel = 0; channel < 2; channel++) begin
          set_align(0, 1, channel, 0, lane, lane % 3 + 2, (3 * lane + channel) % 8);
          set_align(0, 1, channel, 1, lane, (lane + channel) % 4 + 3, (2 * lane + channel) % 8);
        end
    end
    mixed_traffic(12, 1);
    wait_drained();

    // MR tables for the implied MR phases, loaded under 1N traffic
    retrain_phases(1'b1);
    for (int kind = 0; kind < 3; kind++)
      $display("lane %0d %s: %0d ps, 1N phase %0d, MR tables trained for %0d, MR phase %0d permille, %0d ps jitter",
               RETRAIN_LANE, strobe_names[kind], strobe_delay_ps(kind, RETRAIN_LANE),
               phase_of(strobe_delay_ps(kind, RETRAIN_LANE), period_1n_ps), trained_permille[kind][RETRAIN_LANE],
               phase_permille[kind][RETRAIN_LANE], jitter_ps[kind][RETRAIN_LANE]);

    // MR values as training implies them for the rising edge
    mr_wl = 9;
    mr_rl = 18;
    for (int lane = 0; lane < 8; lane++) begin
      mr_host_d[lane] = (lane + 1) % 4;
      for (int rank = 0; rank < 4; rank++)
        for (int channel = 0; channel < 2; channel++) begin
          mr_write_delay[rank][channel][lane] = 0;
          mr_write_shift[rank][channel][lane] = 0;
          mr_read_delay[rank][channel][lane] = 0;
          mr_read_shift[rank][channel][lane] = 0;
        end
      if (lane == 2 || lane == RETRAIN_LANE)
        for (int channel = 0; channel < 2; channel++) begin
          mr_write_delay[1][channel][lane] = (lane + channel) % 3 + 1;
          mr_write_shift[1][channel][lane] = (lane + 2 * channel) % 4;
          mr_read_delay[1][channel][lane] = (2 * lane + channel) % 5 + 1;
          mr_read_shift[1][channel][lane] = (lane + channel + 1) % 4;
        end
    end

    // MR edges from the estimate, and k one higher for a falling edge past
    // the half period
    error_ps = TRAINING_ERROR_PS + retrain_drift_ps;
    for (int kind = 0; kind < 3; kind++)
      for (int lane = 0; lane < 8; lane++) begin
        bit falling;
        estimate_permille[kind][lane] = trained_permille[kind][lane] >= 0 ? trained_permille[kind][lane]
                                                                         : phase_permille[kind][lane];
        estimate_ps[kind][lane] = estimate_permille[kind][lane] * period_mr_ps / 1000;
        if (lane == OFFSET_LANE && kind == 0) begin
          estimate_ps[kind][lane] = period_mr_ps / 2.0 + error_ps + falling_offset_ps;
          estimate_permille[kind][lane] = int'(estimate_ps[kind][lane] * 1000.0 / period_mr_ps);
        end
        if (half_probe && lane == HALF_LANE && kind == 1) begin
          estimate_ps[kind][lane] = period_mr_ps / 2.0 + (half_offset_ps < 0 ? half_offset_ps - error_ps
                                                                             : half_offset_ps + error_ps);
          estimate_permille[kind][lane] = int'(estimate_ps[kind][lane] * 1000.0 / period_mr_ps);
        end
        falling = edge_for(estimate_permille[kind][lane]);
        edge_falling[1][lane][kind] = falling;
        label_step[kind][lane] = falling && estimate_permille[kind][lane] >= 500;
      end
    raise_wl = 1'b0;
    raise_rl = 1'b0;
    lower_cw = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      mr_host_d[lane] -= label_step[0][lane];
      if (mr_host_d[lane] < 0) raise_wl = 1'b1;
      for (int rank = 0; rank < 4; rank++)
        for (int channel = 0; channel < 2; channel++) begin
          mr_read_delay[rank][channel][lane] -= label_step[1 + channel][lane];
          if (mr_read_delay[rank][channel][lane] < 0) raise_rl = 1'b1;
          if (mr_write_delay[rank][channel][lane] < 1) lower_cw = 1'b0;
        end
    end
    if (raise_wl) begin
      mr_wl++;
      for (int lane = 0; lane < 8; lane++) begin
        mr_host_d[lane]++;
        if (lower_cw)
          for (int rank = 0; rank < 4; rank++)
            for (int channel = 0; channel < 2; channel++) mr_write_delay[rank][channel][lane]--;
      end
    end
    if (raise_rl) begin
      mr_rl++;
      for (int lane = 0; lane < 8; lane++)
        for (int rank = 0; rank < 4; rank++)
          for (int channel = 0; channel < 2; channel++) mr_read_delay[rank][channel][lane]++;
    end
    for (int kind = 0; kind < 3; kind++)
      $display("lane %0d %s: estimate %0d permille, E %0d ps, MR edge %s", RETRAIN_LANE, strobe_names[kind],
               estimate_permille[kind][RETRAIN_LANE], error_ps,
               edge_falling[1][RETRAIN_LANE][kind] ? string'("falling") : string'("rising"));
    $display("lane %0d hwck: estimate %0.1f ps, E %0d ps plus %0.1f ps from the falling point, MR edge %s",
             OFFSET_LANE, estimate_ps[0][OFFSET_LANE], error_ps, falling_offset_ps,
             edge_falling[1][OFFSET_LANE][0] ? string'("falling") : string'("rising"));
    if (half_probe)
      $display("lane %0d rck0: estimate %0.1f ps, E %0d ps plus %0.1f ps from the falling point, MR edge %s",
               HALF_LANE, estimate_ps[1][HALF_LANE], error_ps, half_offset_ps < 0 ? -half_offset_ps : half_offset_ps,
               edge_falling[1][HALF_LANE][1] ? string'("falling") : string'("rising"));
    $display("MR WL %0d RL %0d, lane %0d HOST_MR d %0d", mr_wl, mr_rl, RETRAIN_LANE, mr_host_d[RETRAIN_LANE]);

    // EDGE_MR first, then the tables and LAT_MR, under 1N traffic
    loads_done = 1'b0;
    fork
      while (!loads_done) mixed_traffic(8, 1);
      begin
        for (int lane = 0; lane < 8; lane++)
          if (edge_falling[1][lane] != 3'b000) set_edges(1, lane, edge_falling[1][lane]);
        for (int lane = 0; lane < 8; lane++) begin
          set_host(1, lane, (3 * lane + 2) % 8, mr_host_d[lane], (5 * lane + 3) % 8);
          for (int rank = 0; rank < 4; rank++)
            for (int channel = 0; channel < 2; channel++) begin
              if (mr_write_delay[rank][channel][lane] != 0 || mr_write_shift[rank][channel][lane] != 0)
                set_align(1, rank, channel, 0, lane, mr_write_delay[rank][channel][lane],
                          mr_write_shift[rank][channel][lane]);
              if (mr_read_delay[rank][channel][lane] != 0 || mr_read_shift[rank][channel][lane] != 0)
                set_align(1, rank, channel, 1, lane, mr_read_delay[rank][channel][lane],
                          mr_read_shift[rank][channel][lane]);
            end
        end
        set_latency(1, mr_wl, mr_rl);
        loads_done = 1'b1;
      end
    join
    wait_drained();

    $display("1N traffic on the trained tables ends with %0d errors", error_count);

    // switch requested with a long read and a write still in flight
    spacing_reset();
    issue(cycle + 4, 1'b0, 0, 1);
    issue(cycle + 6, 1'b1, 1, 1);
    pll_parked = '{1'b0, 1'b0};
    wait_cycles(6);
    reg_write(CLK_CTRL, 32'h1);
    switch_written = $realtime;
    $display("CLK_CTRL written by edge %0d, the last 1N burst leaves by edge %0d", cycle, last_expected_edge);
    switch_finish(1'b1, 150, 2);
    reg_expect(DISCARDS, 32'(expected_discards), 32'hFFFF);

    // the check after the switch, before any MR traffic
    for (int lane = 0; lane < 8; lane++)
      reg_expect(lane_address(lane, 8'h0C), 32'(edge_falling[1][lane]) << 8, 32'h700);
    phase_flags_settle();
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(lane_address(lane, LANE_PHASE), phase_reading);
      reg_read(lane_address(lane, 8'h0C), status);
      if (lane == RETRAIN_LANE || lane == OFFSET_LANE || (half_probe && lane == HALF_LANE))
        $display("lane %0d PHASE %h LANE_STATUS %h in MR mode", lane, phase_reading[15:0], status[15:0]);
      for (int kind = 0; kind < 3; kind++) begin
        checks_done++;
        if (!phase_check_passes(phase_reading[kind], phase_reading[8 + kind], phase_reading[4 + kind],
                                status[4 + kind], estimate_ps[kind][lane], period_mr_ps, error_ps))
          fail($sformatf("lane %0d %s fails the check after the switch: PHASE %h, LANE_STATUS %h, estimate %0.1f ps, E %0d ps",
                         lane, strobe_names[kind], phase_reading[15:0], status[15:0], estimate_ps[kind][lane],
                         error_ps));
      end
      if (lane == OFFSET_LANE) begin
        checks_done++;
        if (phase_reading[8] !== 1'b1)
          fail($sformatf("lane %0d hwck crosses the falling edge, but its changed flag is clear: PHASE %h",
                         lane, phase_reading[15:0]));
      end
    end
    spacing_reset();
    for (int lane = 0; lane < 8; lane++)
      for (int ui = 0; ui < 8; ui++) reg_write(lane_address(lane, 8'h60 + 4 * ui), 32'h0);

    // First MR bursts once the check has passed. The lane checks leave
    // RETRAIN_LANE to the UI-by-UI report, whose lines name lane, UI and edge.
    check_pc_lane[0][RETRAIN_LANE] = 1'b0;
    check_pc_lane[1][RETRAIN_LANE] = 1'b0;
    check_host_lane[RETRAIN_LANE] = 1'b0;
    first_burst_clear();
    watch_first = 1'b1;
    issue_spaced(cycle + 3, 1'b1, 0, 1);
    issue_spaced(cycle + 3, 1'b0, 0, 1);
    issue_spaced(cycle + 3, 1'b1, 1, 1);
    issue_spaced(cycle + 3, 1'b0, 1, 1);
    mixed_traffic(12, 1);
    wait_drained();
    watch_first = 1'b0;
    report_first_bursts();

    // the FIFOs centred and report no slip, so nothing flags the offset
    reg_read(lane_address(RETRAIN_LANE, 8'h0C), status);
    $display("lane %0d LANE_STATUS %h after the MR traffic", RETRAIN_LANE, status[15:0]);
    checks_done++;
    if ((status & 32'h77) !== 32'h7) fail($sformatf("lane %0d LANE_STATUS %h, expected 0007", RETRAIN_LANE, status));
    reg_expect(STATUS, 32'h5, 32'hF);
  endtask

  // Re-centring request in MR mode with bursts in flight
  task automatic run_recentre();
    logic [31:0] value;
    switch_mode(1'b1);
    set_latency(1, 8, 60);
    mixed_traffic(16, 3);

    // a long read and a write in flight, then refused commands
    issue_spaced(cycle + 4, 1'b0, 0, 1);
    issue_spaced(cycle + 4, 1'b1, 1, 2);
    wait_cycles(6);
    reg_write(CLK_CTRL, 32'h3);
    $display("CLK_CTRL 0x3 written by edge %0d, the last burst leaves by edge %0d", cycle, last_expected_edge);
    for (int k = 0; k < 4; k++) issue(cycle + 3 + 2 * k, k[0], k[1], k % 4, 1'b0);
    reg_read(STATUS, value);
    $display("STATUS %h after the request", value[7:0]);
    checks_done++;
    if (value[1] !== 1'b1 || value[4] !== 1'b0 || value[0] !== 1'b1)
      fail($sformatf("STATUS %h after the re-centring request, expected mode 1, [1] set, [4] clear", value[7:0]));

    wait_ready(32'h5);
    reg_expect(STATUS, 32'h15, 32'h1F);
    reg_expect(CLK_CTRL, 32'h1, 32'h3);
    reg_expect(DISCARDS, 32'(expected_discards), 32'hFFFF);
    reg_write(STATUS, 32'h10);
    reg_expect(STATUS, 32'h05, 32'h1F);
    for (int lane = 0; lane < 8; lane++) reg_expect(lane_address(lane, 8'h0C), 32'h7, 32'h777);

    // traffic after ready on the same labels
    spacing_reset();
    mixed_traffic(24, 3);
    wait_drained();
    reg_expect(DISCARDS, 32'(expected_discards), 32'hFFFF);
  endtask

  // Run selection

  initial begin
    error_count = 0;
    checks_done = 0;
    apb_abort = 1'b0;
    traffic_stop = 1'b0;
    watch_host7 = 1'b0;
    first_burst_clear();
    pll_edges[0] = 0;
    pll_edges[1] = 0;
    measure_latency = 1'b0;
    host_prbs_check = '0;
    pc_prbs_check[0] = '0;
    pc_prbs_check[1] = '0;
    host_drive_prbs = '0;
    dram_drive_prbs[0] = '0;
    dram_drive_prbs[1] = '0;
    host_inject = '0;
    dram_inject[0] = '0;
    dram_inject[1] = '0;
    inject_bit = 0;
    pc_uis_seen[0] = 0;
    pc_uis_seen[1] = 0;
    host_uis_seen = 0;
    for (int kind = 0; kind < 3; kind++) begin
      strobe_mr[kind] = 1'b0;
      relock[kind] = '0;
    end
    pll_parked = '{1'b0, 1'b0};
    #0.001;
    $display("apb_clk rises first at %0d ps", apb_phase_ps);
    configure_phases();
    power_up();
    case (test_name)
      "workload": run_workload();
      "latency_mr": run_latency(1'b1);
      "latency_1n": run_latency(1'b0);
      "lane_skew": run_lane_skew();
      "one_channel": run_one_channel();
      "rank_switch": run_rank_switch();
      "clock_switch": run_clock_switch();
      "registers": run_registers();
      "prbs": run_prbs();
      "resets": run_resets();
      "reset_handshake": run_reset_handshake();
      "holds": run_holds();
      "retrain_miss": run_retrain_miss();
      "recentre": run_recentre();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(8);
    finish_run();
  end

endmodule
