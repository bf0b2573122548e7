// Reset and rank field registers for one lane, placed at its pins
module top_lane_port (
  input  logic       clk,
  input  logic       reset_sync_n,
  input  logic       rst_n,
  input  logic [2:0] pc0_write,
  input  logic [2:0] pc1_write,
  input  logic [2:0] pc0_read,
  input  logic [2:0] pc1_read,
  output logic       core_rst_n,
  output logic [2:0] rank_pc0_wr,
  output logic [2:0] rank_pc1_wr,
  output logic [2:0] rank_pc0_rd,
  output logic [2:0] rank_pc1_rd
);

  // Every lane and the top take the synchronized reset through one register
  // each, so all of them leave reset on the same edge.
  always_ff @(posedge clk) begin
    core_rst_n <= reset_sync_n;
  end

  // Rank fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_pc0_wr <= '0;
      rank_pc1_wr <= '0;
      rank_pc0_rd <= '0;
      rank_pc1_rd <= '0;
    end else begin
      rank_pc0_wr <= pc0_write;
      rank_pc1_wr <= pc1_write;
      rank_pc0_rd <= pc0_read;
      rank_pc1_rd <= pc1_read;
    end
  end

endmodule
