// Clock AND gate with a static enable
module cell_clock_and2 (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  AND2x2_ASAP7_75t_R u_and (
    .Y(clk_out),
    .A(clk),
    .B(enable)
  );

endmodule
