// Static two-input clock mux from equal NAND2 cells, for a tree root (select held by case analysis)
module cell_clock_mux2_balanced (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  // Both inputs pass two NAND2x2 stages, so the rise and fall of one stage
  // are undone by the next. The x2 drive suits the root buffer of a tree.
  logic sel_n;
  logic pick0_n;
  logic pick1_n;

  INVx1_ASAP7_75t_R u_sel_inv (
    .Y(sel_n),
    .A(sel)
  );

  NAND2x2_ASAP7_75t_R u_pick0 (
    .Y(pick0_n),
    .A(clk0),
    .B(sel_n)
  );

  NAND2x2_ASAP7_75t_R u_pick1 (
    .Y(pick1_n),
    .A(clk1),
    .B(sel)
  );

  NAND2x2_ASAP7_75t_R u_mux (
    .Y(clk_out),
    .A(pick0_n),
    .B(pick1_n)
  );

endmodule
