// Clock buffer for a small local branch
module cell_clock_buffer (
  input  logic clk,
  output logic clk_out
);

  BUFx2_ASAP7_75t_R u_buf (
    .Y(clk_out),
    .A(clk)
  );

endmodule
