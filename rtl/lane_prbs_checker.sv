// PRBS31 checker with one saturating error counter per UI position
//
// Each received UI y[n] is judged by e[n] = y[n] ^ y[n-28] ^ y[n-31], so the
// checker locks to any phase of the sequence by itself. The first 31 UIs
// after enable only fill the history. An error is counted in the counter of
// the UI's position within its cycle.
module lane_prbs_checker (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             enable,
  input  logic             narrow,
  input  logic [7:0]       received,
  input  logic [7:0]       clear,
  output logic [7:0][15:0] error_count
);

  // history[j] holds y[n-1-j], the newest UI in bit 0
  logic [30:0] history;
  logic [30:0] history_next;
  logic [5:0]  filled;
  logic [5:0]  filled_next;
  logic [7:0]  mismatch;
  logic [7:0]  judged;
  logic [7:0]  errors;

  for (genvar j = 0; j < 31; j++) begin : g_next
    if (j < 4) begin : g_new
      assign history_next[j] = narrow ? received[3 - j] : received[7 - j];
    end else if (j < 8) begin : g_mixed
      assign history_next[j] = narrow ? history[j - 4] : received[7 - j];
    end else begin : g_old
      assign history_next[j] = narrow ? history[j - 4] : history[j - 8];
    end
  end

  for (genvar ui = 0; ui < 8; ui++) begin : g_judge
    assign mismatch[ui] = received[ui] ^ history[27 - ui] ^ history[30 - ui];
    assign judged[ui] = filled + 6'(ui) >= 6'd31 && (ui < 4 || !narrow);
  end

  assign filled_next = narrow ? filled + 6'd4 : filled + 6'd8;

  always_ff @(posedge core_clk) begin
    history <= history_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !enable) begin
      filled <= '0;
      errors <= '0;
    end else begin
      if (filled < 6'd31) begin
        filled <= filled_next;
      end
      errors <= mismatch & judged;
    end
  end

  // Error counters
  for (genvar ui = 0; ui < 8; ui++) begin : g_count
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || clear[ui]) begin
        error_count[ui] <= '0;
      end else if (errors[ui] && error_count[ui] != 16'hFFFF) begin
        error_count[ui] <= error_count[ui] + 16'd1;
      end
    end
  end

endmodule
