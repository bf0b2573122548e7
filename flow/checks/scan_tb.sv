// Shift through every chain of the netlist with scan_clk at 100 MHz
`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 168;
  localparam int CYCLES = 720;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] state [CHAINS];

  mrdb dut (
    .apb_clk(1'b0), .apb_penable(1'b0), .apb_pready(), .apb_psel(1'b0), .apb_pslverr(),
    .apb_pwrite(1'b0), .apb_rst_n(1'b0), .core_clk_1n(1'b0), .core_clk_mr(1'b0), .core_rst_n(1'b0),
    .hwck_0(1'b0), .hwck_1(1'b0), .hwck_2(1'b0), .hwck_3(1'b0),
    .hwck_4(1'b0), .hwck_5(1'b0), .hwck_6(1'b0), .hwck_7(1'b0),
    .rck0_0(1'b0), .rck0_1(1'b0), .rck0_2(1'b0), .rck0_3(1'b0),
    .rck0_4(1'b0), .rck0_5(1'b0), .rck0_6(1'b0), .rck0_7(1'b0),
    .rck1_0(1'b0), .rck1_1(1'b0), .rck1_2(1'b0), .rck1_3(1'b0),
    .rck1_4(1'b0), .rck1_5(1'b0), .rck1_6(1'b0), .rck1_7(1'b0),
    .scan_clk(scan_clk), .scan_en(1'b1), .scan_mode(1'b1),
    .apb_paddr(12'd0), .apb_prdata(), .apb_pwdata(32'd0), .cmd_word(16'd0),
    .host_rdata(), .host_rdata_en(), .host_wdata(64'd0),
    .pc0_rdata(64'd0), .pc0_wdata(), .pc0_wdata_en(),
    .pc1_rdata(64'd0), .pc1_wdata(), .pc1_wdata_en(),
    .scan_in(scan_in), .scan_out(scan_out)
  );

  always #5 scan_clk = ~scan_clk;

  // One PRBS31 sequence a chain, each from its own seed
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h1234_5677 + 32'(chain) * 32'h9E37_79B9;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][30] ^ state[chain][27]};
        scan_in[chain] = state[chain][0];
      end
      #4.9;
      $display("SHIFT %b %b", scan_in, scan_out);
    end
    $finish;
  end

endmodule
