// Clock OR of two gated branches from three equal NAND2 cells, low while enable is low
module cell_clock_or2_balanced (
  input  logic clk0,
  input  logic clk1,
  input  logic enable,
  output logic clk_out
);

  // Each branch passes two NAND2x2 stages, so the rise and fall of one
  // stage are undone by the next. The enable only gives the first stage a
  // second input of the same cell. clk1 enters the join on pin B, whose
  // rise and fall differ from pin A's, so it takes pin B of its branch
  // stage as well, where the opposite edge sees the same difference.
  logic clk0_n;
  logic clk1_n;

  NAND2x2_ASAP7_75t_R u_branch0 (
    .Y(clk0_n),
    .A(clk0),
    .B(enable)
  );

  NAND2x2_ASAP7_75t_R u_branch1 (
    .Y(clk1_n),
    .A(enable),
    .B(clk1)
  );

  NAND2x2_ASAP7_75t_R u_join (
    .Y(clk_out),
    .A(clk0_n),
    .B(clk1_n)
  );

endmodule
