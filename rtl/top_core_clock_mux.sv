// Glitch-free select between the two PLL clocks, with a scan override.
// Each branch synchronizes its request in its own clock and opens its clock
// gate only after the other branch's enable has been seen low, so the old
// clock stops low before the new one starts. scan_mode bypasses the handshake
// because the PLL clocks may be stopped in test. From each PLL pin to the
// output the clock passes the gate and four NAND2x2 stages, so the rise and
// fall of each stage are undone by the next and the duty cycle is kept.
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
  logic functional_mode;
  logic sync_clk_mr;
  logic sync_clk_1n;

  // Requests
  // Reset forces the request to 1N without touching the 1N synchronizer, so
  // the core keeps a clock for its synchronous resets and the switch back to
  // 1N still breaks before it makes.
  assign want_mr = select_mr & rst_n;
  assign request_mr = want_mr & ~enable_1n;
  assign request_1n = ~want_mr & ~enable_mr;

  // Branch enables
  // The synchronizers hang on a buffer of their own, so that the path
  // through the gates carries no other load and each PLL pin feeds a tree.
  cell_clock_buffer u_sync_clock_mr (
    .clk(clk_mr),
    .clk_out(sync_clk_mr)
  );

  cell_clock_buffer u_sync_clock_1n (
    .clk(clk_1n),
    .clk_out(sync_clk_1n)
  );

  cell_sync u_sync_mr (
    .clk(sync_clk_mr),
    .rst_n(rst_n),
    .d(request_mr),
    .q(enable_mr)
  );

  cell_sync u_sync_1n (
    .clk(sync_clk_1n),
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

  assign functional_mode = ~scan_mode;

  cell_clock_or2_balanced u_clock_or (
    .clk0(gated_mr),
    .clk1(gated_1n),
    .enable(functional_mode),
    .clk_out(functional_clk)
  );

  // Scan override
  cell_clock_mux2_balanced u_scan_mux (
    .clk0(functional_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(clk_out)
  );

endmodule
