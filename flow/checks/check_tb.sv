// Reset and clock-switch checks of the top, on its RTL or its netlist
`timescale 1ns/100fs
module check_tb;

  localparam real HALF_1N = 0.625;
  localparam real HALF_APB = 5.0;
  localparam logic [11:0] CLK_CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;

  logic core_clk_mr = 1'b0;
  logic core_clk_1n = 1'b0;
  logic apb_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic [7:0] hwck = '0;
  logic [7:0] rck0 = '0;
  logic [7:0] rck1 = '0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [15:0] cmd_word = '0;
  logic [63:0] host_wdata = '0;
  logic [63:0] host_rdata;
  logic [7:0] host_rdata_en;
  logic [63:0] pc0_rdata = '0;
  logic [63:0] pc1_rdata = '0;
  logic [63:0] pc0_wdata;
  logic [63:0] pc1_wdata;
  logic [7:0] pc0_wdata_en;
  logic [7:0] pc1_wdata_en;
  logic [167:0] scan_out;

  mrdb dut (
    .apb_clk(apb_clk), .apb_penable(apb_penable), .apb_pready(apb_pready), .apb_psel(apb_psel),
    .apb_pslverr(apb_pslverr), .apb_pwrite(apb_pwrite), .apb_rst_n(apb_rst_n),
    .core_clk_1n(core_clk_1n), .core_clk_mr(core_clk_mr), .core_rst_n(core_rst_n),
    .hwck_0(hwck[0]), .hwck_1(hwck[1]), .hwck_2(hwck[2]), .hwck_3(hwck[3]),
    .hwck_4(hwck[4]), .hwck_5(hwck[5]), .hwck_6(hwck[6]), .hwck_7(hwck[7]),
    .rck0_0(rck0[0]), .rck0_1(rck0[1]), .rck0_2(rck0[2]), .rck0_3(rck0[3]),
    .rck0_4(rck0[4]), .rck0_5(rck0[5]), .rck0_6(rck0[6]), .rck0_7(rck0[7]),
    .rck1_0(rck1[0]), .rck1_1(rck1[1]), .rck1_2(rck1[2]), .rck1_3(rck1[3]),
    .rck1_4(rck1[4]), .rck1_5(rck1[5]), .rck1_6(rck1[6]), .rck1_7(rck1[7]),
    .scan_clk(1'b0), .scan_en(1'b0), .scan_mode(1'b0),
    .apb_paddr(apb_paddr), .apb_prdata(apb_prdata), .apb_pwdata(apb_pwdata), .cmd_word(cmd_word),
    .host_rdata(host_rdata), .host_rdata_en(host_rdata_en), .host_wdata(host_wdata),
    .pc0_rdata(pc0_rdata), .pc0_wdata(pc0_wdata), .pc0_wdata_en(pc0_wdata_en),
    .pc1_rdata(pc1_rdata), .pc1_wdata(pc1_wdata), .pc1_wdata_en(pc1_wdata_en),
    .scan_in('0), .scan_out(scan_out)
  );

  // Core mux output
`ifdef NETLIST
  wire core_clk = dut.\u_core_mux.u_scan_mux.u_mux .Y;
`else
  wire core_clk = dut.u_core_mux.clk_out;
`endif

  // Clocks
  // The MR PLL runs at 1.1 GHz unless +mr_period_ps gives another period
  // (833 for speed grade 9600). The strobes follow it in MR mode.
  real half_mr = 0.4545;
  initial begin
    real period;
    if ($value$plusargs("mr_period_ps=%f", period)) half_mr = period / 2000.0;
    $display("CLOCK core_clk_mr period %0.1f ps", 2000.0 * half_mr);
    forever #(half_mr) core_clk_mr = ~core_clk_mr;
  end
  always #(HALF_1N) core_clk_1n = ~core_clk_1n;
  always #(HALF_APB) apb_clk = ~apb_clk;

  // Strobes at the rate of the mode in use, each lane at its own phase
  bit strobe_mr = 1'b0;
  for (genvar lane = 0; lane < 8; lane++) begin : g_strobe
    initial begin
      #(0.05 + 0.07 * lane);
      forever begin
        hwck[lane] = 1'b1;
        rck0[lane] = 1'b1;
        rck1[lane] = 1'b1;
        #(strobe_mr ? half_mr : HALF_1N);
        hwck[lane] = 1'b0;
        rck0[lane] = 1'b0;
        rck1[lane] = 1'b0;
        host_wdata[8 * lane +: 8] = 8'($urandom);
        pc0_rdata[8 * lane +: 8] = 8'($urandom);
        pc1_rdata[8 * lane +: 8] = 8'($urandom);
        #(strobe_mr ? half_mr : HALF_1N);
      end
    end
  end

  // APB access, driven on the falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) break;
    end
    result = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  int failures = 0;
  int passes = 0;

  function automatic void item(bit ok, string text);
    $display("%s  %s", ok ? "PASS" : "FAIL", text);
    if (ok) passes++;
    else failures++;
  endfunction

  task automatic wait_ready(bit mode_mr, string name);
    logic [31:0] status;
    realtime start;
    status = '0;
    start = $realtime;
    while (!(status[2] === 1'b1 && status[1] === 1'b0 && status[0] === mode_mr) && $realtime - start < 20000.0)
      apb_access(1'b0, STATUS, '0, status);
    item(status[2] === 1'b1 && status[0] === mode_mr,
         $sformatf("%s: STATUS %h after %0.1f ns", name, status, $realtime - start));
  endtask

  // Traffic: one command every four core edges, cycling over both channels
  // and directions, while traffic is on
  bit traffic = 1'b0;
  int commands = 0;
  int busy_cycles = 0;
  always @(posedge core_clk) begin
    if (traffic && (commands % 4 == 0)) cmd_word <= {1'b1, commands[3], commands[2], 2'(commands >> 4), 11'd0};
    else cmd_word <= '0;
    if (traffic) commands <= commands + 1;
    if (traffic && (pc0_wdata_en | pc1_wdata_en | host_rdata_en) != 0) busy_cycles <= busy_cycles + 1;
  end

  // Phases of the core clock at the mux output
  // Window 0 runs up to the write back to 1N, window 1 from there to the end.
  realtime last_edge = 0.0;
  realtime shortest [2][2] = '{'{1.0e9, 1.0e9}, '{1.0e9, 1.0e9}};
  realtime shortest_at [2][2];
  int phases [2] = '{0, 0};
  int window = 0;
  bit measure = 1'b0;
  bit clock_unknown = 1'b0;
  always @(core_clk) begin
    int level;
    realtime phase;
    if (measure && last_edge > 0.0) begin
      // A rising edge ends a low phase (1), a falling edge a high phase (0)
      level = core_clk === 1'b1 ? 1 : 0;
      phase = $realtime - last_edge;
      phases[window]++;
      if (phase < shortest[window][level]) begin
        shortest[window][level] = phase;
        shortest_at[window][level] = $realtime;
      end
      if (core_clk !== 1'b0 && core_clk !== 1'b1 && !clock_unknown) begin
        clock_unknown = 1'b1;
        item(1'b0, $sformatf("switch-clock-known: core clock unknown at %0.1f ns", $realtime));
      end
    end
    last_edge = $realtime;
  end

  // Control outputs, with the lanes' own
  function automatic logic [255:0] controls();
    return {host_rdata_en, pc0_wdata_en, pc1_wdata_en, apb_pready, apb_pslverr,
`define LANE(n) dut.u_lane``n.cfg_err, dut.u_lane``n.fifo_ready, dut.u_lane``n.fifo_slip, \
            dut.u_lane``n.host_rdata_en, dut.u_lane``n.pc0_wdata_en, dut.u_lane``n.pc1_wdata_en, \
            dut.u_lane``n.cfg_sel, dut.u_lane``n.cfg_write, dut.u_lane``n.pc0_wr_valid, \
            dut.u_lane``n.pc1_wr_valid, dut.u_lane``n.rd_valid, dut.u_lane``n.recentre, \
            dut.u_lane``n.mode_mr, dut.u_lane``n.core_rst_n
            `LANE(0), `LANE(1), `LANE(2), `LANE(3), `LANE(4), `LANE(5), `LANE(6), `LANE(7)};
  endfunction

  function automatic string control_name(int bit_index);
    string lane_names [14] = '{"cfg_err", "fifo_ready", "fifo_slip", "host_rdata_en", "pc0_wdata_en",
                               "pc1_wdata_en", "cfg_sel", "cfg_write", "pc0_wr_valid", "pc1_wr_valid",
                               "rd_valid", "recentre", "mode_mr", "core_rst_n"};
    int position = 26 + 8 * 14 - 1 - bit_index;
    if (position < 8) return $sformatf("host_rdata_en[%0d]", 7 - position);
    if (position < 16) return $sformatf("pc0_wdata_en[%0d]", 15 - position);
    if (position < 24) return $sformatf("pc1_wdata_en[%0d]", 23 - position);
    if (position == 24) return "apb_pready";
    if (position == 25) return "apb_pslverr";
    return $sformatf("u_lane%0d.%s", (position - 26) / 14, lane_names[(position - 26) % 14]);
  endfunction

  localparam int CONTROLS = 26 + 8 * 14;

  // Four-state reset
  // Both resets are held for their minimum lengths from an all-X start. The
  // controls are sampled on every core edge from 100 ns into the reset until
  // 1 us after ready, and each one passes if it was never unknown there.
  task automatic check_reset();
    realtime first_unknown [CONTROLS];
    logic [255:0] value;
    for (int index = 0; index < CONTROLS; index++) first_unknown[index] = -1.0;
    #100;
    fork
      begin
        forever begin
          @(posedge core_clk_1n);
          value = controls();
          for (int index = 0; index < CONTROLS; index++)
            if ($isunknown(value[index]) && first_unknown[index] < 0.0) first_unknown[index] = $realtime;
        end
      end
      begin
        #100 apb_rst_n = 1'b1;
        #0.3 core_rst_n = 1'b1;
        wait_ready(1'b0, "reset-ready");
        #1000;
      end
    join_any
    disable fork;
    for (int index = 0; index < CONTROLS; index++)
      item(first_unknown[index] < 0.0, first_unknown[index] < 0.0
           ? $sformatf("reset-known %s", control_name(index))
           : $sformatf("reset-known %s: unknown at %0.1f ns", control_name(index), first_unknown[index]));
  endtask

  // Clock switch under traffic
  task automatic switch_to(bit mode_mr, string name);
    logic [31:0] unused;
    apb_access(1'b1, CLK_CTRL, 32'(mode_mr), unused);
    #60;
    strobe_mr = mode_mr;
    wait_ready(mode_mr, name);
    #500;
  endtask

  task automatic check_switch();
    #200 apb_rst_n = 1'b1;
    #0.3 core_rst_n = 1'b1;
    wait_ready(1'b0, "switch-ready-1n");
    traffic = 1'b1;
    measure = 1'b1;
    #500;
    switch_to(1'b1, "switch-to-mr");
    window = 1;
    switch_to(1'b0, "switch-to-1n");
    measure = 1'b0;
    traffic = 1'b0;
    $display("TRAFFIC %0d command slots, %0d cycles with an output enable high", commands, busy_cycles);
    for (int index = 0; index < 2; index++)
      $display("PHASES %s %0d high %0.1f ps at %0.1f ns, low %0.1f ps at %0.1f ns", index ? "to-1n" : "to-mr",
               phases[index], 1000.0 * shortest[index][0], shortest_at[index][0],
               1000.0 * shortest[index][1], shortest_at[index][1]);
  endtask

  initial begin
    string check;
    if (!$value$plusargs("check=%s", check)) check = "none";
    if (check == "reset") check_reset();
    else if (check == "switch") check_switch();
    else item(1'b0, $sformatf("unknown check %s", check));
    $display("%0d passed, %0d failed", passes, failures);
    if (failures > 0) $error("%0d items failed", failures);
    $finish;
  end

endmodule
