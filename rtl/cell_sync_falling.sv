// Falling-edge first synchronizer stage on a kit flop, cleared asynchronously
module cell_sync_falling (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic qn
);

  // The kit has no asynchronous-reset falling-edge flop, so we clock the
  // rising one from an inverter. Its QN is passed on as it is, to keep an
  // inverter out of the half-cycle path to the next stage.
  logic clk_n;

  INVx1_ASAP7_75t_R u_clock_inverter (
    .A(clk),
    .Y(clk_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage (
    .QN(qn), .D(d), .RESETN(rst_n), .SETN(1'b1), .CLK(clk_n)
  );

endmodule
