// Static two-input mux for clocks and resets (select held by case analysis)
module cell_clock_mux2 (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx1_ASAP7_75t_R u_sel_inv (
    .Y(sel_n),
    .A(sel)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .Y(clk_out),
    .A1(clk0),
    .A2(sel_n),
    .B1(clk1),
    .B2(sel)
  );

endmodule
