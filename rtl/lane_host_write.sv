// Host write framing by the UI offset and cycle delay of the host deskew
module lane_host_write (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [7:0] captured,
  input  logic [2:0] ui_offset,
  input  logic [1:0] cycle_delay,
  output logic [7:0] wr_slice
);

  // older[k] is the capture word of k+1 cycles ago
  logic [7:0]  older [4];
  logic [7:0]  newer_word;
  logic [7:0]  older_word;
  logic [15:0] pair;
  logic [7:0]  framed;

  always_ff @(posedge core_clk) begin
    older[0] <= captured;
    older[1] <= older[0];
    older[2] <= older[1];
    older[3] <= older[2];
  end

  always_comb begin
    case (cycle_delay)
      2'd0: newer_word = captured;
      2'd1: newer_word = older[0];
      2'd2: newer_word = older[1];
      default: newer_word = older[2];
    endcase
    older_word = older[cycle_delay];
  end

  assign pair = {newer_word, older_word};

  for (genvar k = 0; k < 8; k++) begin : g_frame
    assign framed[k] = pair[4'(k) + 4'(ui_offset)];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wr_slice <= '0;
    end else begin
      wr_slice <= framed;
    end
  end

endmodule
