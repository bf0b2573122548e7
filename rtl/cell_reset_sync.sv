// Reset synchronizer: asynchronous assert, release after two edges
module cell_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic synced_n;

  cell_sync u_sync (
    .clk(clk),
    .rst_n(arst_n),
    .d(1'b1),
    .q(synced_n)
  );

  // In scan mode the reset comes straight from the port, so that capture
  // cycles see a controllable reset.
  cell_clock_mux2 u_bypass (
    .clk0(synced_n),
    .clk1(arst_n),
    .sel(scan_mode),
    .clk_out(rst_n)
  );

endmodule
