// Behavioural models of the kit cells that the RTL instantiates, for our own
// simulations only; sign-off brings its own cell models.

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
  logic state;
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) state <= 1'b0;
    else if (!SETN) state <= 1'b1;
    else state <= D;
  end
  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic open_q;
  always_latch begin
    if (!CLK) open_q = ENA | SE;
  end
  assign GCLK = CLK & open_q;
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = A | B;
endmodule

module OR3x1_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B,
  input  logic C
);
  assign Y = A | B | C;
endmodule
