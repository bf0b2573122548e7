// Two-port 64x64 SRAM on one clock, every bit written
module top_sram (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .rclk(clk),
    .wclk(clk),
    .raddr_in(read_address),
    .waddr_in(write_address),
    .ren_in(read_enable),
    .wen_in(write_enable),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
