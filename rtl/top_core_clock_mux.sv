// Glitch-free select between the two PLL clocks, with a scan override.
// Each branch synchronizes its request in its own clock and opens its clock
// gate only after the other branch's enable has been seen low, so the old
// clock stops low before the new one starts. scan_mode bypasses the handshake
// because the PLL clocks may be stopped in test.
module top_core_clock_mux (
  input  logic clk_mr,
  input  logic clk_1n,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  input  logic select_mr,
  output logic clk_out
);

  logic want_mr;
  logic request_mr;
  logic request_1n;
  logic enable_mr;
  logic enable_1n;
  logic gated_mr;
  logic gated_1n;
  logic functional_clk;

  // Requests
  // Reset forces the request to 1N without touching the 1N synchronizer, so
  // the core keeps a clock for its synchronous resets and the switch back to
  // 1N still breaks before it makes.
  assign want_mr = select_mr & rst_n;
  assign request_mr = want_mr & ~enable_1n;
  assign request_1n = ~want_mr & ~enable_mr;

  // Branch enables
  cell_sync u_sync_mr (
    .clk(clk_mr),
    .rst_n(rst_n),
    .d(request_mr),
    .q(enable_mr)
  );

  cell_sync u_sync_1n (
    .clk(clk_1n),
    .rst_n(1'b1),
    .d(request_1n),
    .q(enable_1n)
  );

  // Gated branches
  cell_clock_gate u_gate_mr (
    .clk(clk_mr),
    .enable(enable_mr),
    .test_enable(1'b0),
    .gclk(gated_mr)
  );

  cell_clock_gate u_gate_1n (
    .clk(clk_1n),
    .enable(enable_1n),
    .test_enable(1'b0),
    .gclk(gated_1n)
  );

  OR2x2_ASAP7_75t_R u_clock_or (
    .Y(functional_clk),
    .A(gated_mr),
    .B(gated_1n)
  );

  // Scan override
  cell_clock_mux2 u_scan_mux (
    .clk0(functional_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(clk_out)
  );

endmodule
