// PRBS31 generator, 8 or 4 UIs per cycle
module lane_prbs_generator (
  input  logic       core_clk,
  input  logic       enable,
  input  logic       narrow,
  input  logic       inject,
  output logic [7:0] pattern
);

  // history[j] holds x[n-1-j], the newest UI in bit 0
  logic [30:0] history;
  logic [7:0]  fresh;
  logic [30:0] history_wide;
  logic [30:0] history_narrow;

  for (genvar ui = 0; ui < 8; ui++) begin : g_fresh
    assign fresh[ui] = history[30 - ui] ^ history[27 - ui];
  end

  for (genvar j = 0; j < 31; j++) begin : g_next
    if (j < 8) begin : g_wide_new
      assign history_wide[j] = fresh[7 - j];
    end else begin : g_wide_old
      assign history_wide[j] = history[j - 8];
    end
    if (j < 4) begin : g_narrow_new
      assign history_narrow[j] = fresh[3 - j];
    end else begin : g_narrow_old
      assign history_narrow[j] = history[j - 4];
    end
  end

  // Held at all ones while off, so that the first UI after enable is x[31]
  always_ff @(posedge core_clk) begin
    if (!enable) begin
      history <= '1;
    end else if (narrow) begin
      history <= history_narrow;
    end else begin
      history <= history_wide;
    end
  end

  assign pattern[0] = fresh[0] ^ inject;
  assign pattern[3:1] = fresh[3:1];
  assign pattern[7:4] = narrow ? 4'd0 : fresh[7:4];

endmodule
