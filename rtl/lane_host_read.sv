// Host read UI rotation, each word at its own shift
module lane_host_read (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic [7:0] word,
  input  logic       word_valid,
  input  logic [2:0] ui_shift,
  input  logic       pattern_on,
  input  logic [7:0] pattern,
  output logic [7:0] host_rdata,
  output logic       host_rdata_en
);

  // Rotate, UI k to bit (shift + k) mod 8
  logic [7:0] current_word;
  logic [2:0] current_shift;
  logic       current_valid;
  logic [7:0] previous_word;
  logic [2:0] previous_shift;
  logic       previous_valid;
  logic [7:0] rotated;

  for (genvar b = 0; b < 8; b++) begin : g_rotate
    assign rotated[b] = word[3'(b) - ui_shift];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      current_valid <= word_valid;
      previous_valid <= current_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    current_word <= rotated;
    current_shift <= ui_shift;
    previous_word <= current_word;
    previous_shift <= current_shift;
  end

  // Merge
  logic [7:0] merged;
  logic [7:0] current_below;
  logic [7:0] previous_below;

  assign current_below = ~(8'hFF << current_shift);
  assign previous_below = ~(8'hFF << previous_shift);

  for (genvar b = 0; b < 8; b++) begin : g_merge
    assign merged[b] = (current_valid && !current_below[b] && current_word[b])
                    || (previous_valid && previous_below[b] && previous_word[b]);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_rdata <= '0;
      host_rdata_en <= 1'b0;
    end else if (pattern_on) begin
      host_rdata <= pattern;
      host_rdata_en <= 1'b1;
    end else begin
      host_rdata <= merged;
      host_rdata_en <= current_valid || (previous_valid && previous_shift != 3'd0);
    end
  end

endmodule
