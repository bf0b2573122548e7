// Two-stage synchronizer on kit flops, cleared asynchronously
module cell_sync #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // The kit flop has only QN, so the second stage takes the first stage's
  // QN and the output is the second stage's QN: two inversions cancel.
  logic first_qn;
  logic second_qn;

  if (RESET_VALUE) begin : g_set
    DFFASRHQNx1_ASAP7_75t_R u_first (
      .QN(first_qn), .D(d), .RESETN(1'b1), .SETN(rst_n), .CLK(clk)
    );
    DFFASRHQNx1_ASAP7_75t_R u_second (
      .QN(second_qn), .D(first_qn), .RESETN(rst_n), .SETN(1'b1), .CLK(clk)
    );
  end else begin : g_clear
    DFFASRHQNx1_ASAP7_75t_R u_first (
      .QN(first_qn), .D(d), .RESETN(rst_n), .SETN(1'b1), .CLK(clk)
    );
    DFFASRHQNx1_ASAP7_75t_R u_second (
      .QN(second_qn), .D(first_qn), .RESETN(1'b1), .SETN(rst_n), .CLK(clk)
    );
  end

  assign q = second_qn;

endmodule
