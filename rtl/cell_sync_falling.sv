// Falling-edge first synchronizer stage on a kit flop
module cell_sync_falling (
  input  logic clk,
  input  logic d,
  output logic qn
);

  // We clock the kit's asynchronous-reset flop from an inverter: a plain
  // falling-edge flop would be swapped for a scan flop and join a chain.
  // Its QN is passed on as it is, to keep an inverter out of the half-cycle
  // path to the next stage.
  logic clk_n;

  INVx1_ASAP7_75t_R u_clock_inverter (
    .A(clk),
    .Y(clk_n)
  );

  // No reset: its release would have half a cycle of recovery, which 1N mode
  // missed by 171 ps at SS. The stage samples the strobe side's pointer, held
  // at 0 during reset, on every falling edge while core_rst_n is low.
  DFFASRHQNx1_ASAP7_75t_R u_stage (
    .QN(qn), .D(d), .RESETN(1'b1), .SETN(1'b1), .CLK(clk_n)
  );

endmodule
