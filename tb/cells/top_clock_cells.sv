// Behavioural models of the kit cells that only the top's clock cells
// instantiate. The lane's bench carries the top's RTL, and sign-off brings
// models only for the cells of the design under test, so it lists this file.

module BUFx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = A;
endmodule

module NAND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = ~(A & B);
endmodule

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = A & B;
endmodule
