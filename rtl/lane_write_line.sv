// Write alignment line of one pseudo-channel, with the 8-to-4 UI gearbox
//
// Each burst scatters its words into the entries that the read pointer will
// reach after its rank's cycle delay, one entry per PC cycle, already rotated
// by the burst's UI shift. The line is read every cycle. An entry carries a
// valid bit and its shift, so the output merges the tail of the previous
// entry with the head of the current one, each at its own shift.
module lane_write_line #(
  parameter int DEPTH = 64,
  localparam int ADDRESS_BITS = DEPTH > 64 ? 7 : 6
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            mode_mr,
  input  logic [ADDRESS_BITS-1:0] line_pointer,
  input  logic            start,
  input  logic [1:0]      rank,
  input  logic [3:0][6:0] rank_delay,
  input  logic [3:0][2:0] rank_shift,
  input  logic [7:0]      word,
  input  logic            word_valid,
  input  logic            pattern_on,
  input  logic [7:0]      pattern,
  output logic [7:0]      wdata,
  output logic            wdata_en
);

  function automatic logic [ADDRESS_BITS-1:0] wrap(input logic [8:0] value);
    logic [8:0] result;
    result = value;
    if (result >= 9'(2 * DEPTH)) begin
      result = result - 9'(2 * DEPTH);
    end else if (result >= 9'(DEPTH)) begin
      result = result - 9'(DEPTH);
    end
    return result[ADDRESS_BITS-1:0];
  endfunction

  // Entry of each rank for a start in this cycle
  // The first word is written three cycles after the start, one entry past the
  // pointer plus the delay, so we keep each rank four entries ahead.
  logic [ADDRESS_BITS-1:0]      pointer_ahead;
  logic [3:0][ADDRESS_BITS-1:0] rank_address;
  logic [3:0][2:0]              rank_ui;

  always_ff @(posedge core_clk) begin
    pointer_ahead <= wrap(9'(line_pointer) + 9'd6);
  end

  // The shift is registered with the address, so that a burst sees one table state
  for (genvar r = 0; r < 4; r++) begin : g_rank
    always_ff @(posedge core_clk) begin
      rank_address[r] <= wrap(9'(pointer_ahead) + {2'b00, rank_delay[r]});
      rank_ui[r] <= rank_shift[r];
    end
  end

  // Burst values, taken at the start flag and used from its third cycle on
  logic [ADDRESS_BITS-1:0] pending_address;
  logic [2:0] pending_shift;
  logic [1:0] stage;

  always_ff @(posedge core_clk) begin
    if (start) begin
      pending_address <= rank_address[rank];
      pending_shift <= mode_mr ? {1'b0, rank_ui[rank][1:0]} : rank_ui[rank];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[0], start};
    end
  end

  logic [ADDRESS_BITS-1:0] write_address;
  logic [2:0] write_shift;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_address <= '0;
      write_shift <= '0;
    end else if (stage[1]) begin
      write_address <= pending_address;
      write_shift <= pending_shift;
    end else begin
      write_address <= write_address == ADDRESS_BITS'(DEPTH - 1) ? '0 : write_address + 1'b1;
    end
  end

  // Gearbox
  // In MR mode the upper half of a word is written a cycle after the lower one.
  logic [3:0] upper_half;
  logic       upper_valid;
  logic       write_enable;
  logic [7:0] write_word;
  logic [7:0] write_rotated;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= mode_mr && word_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    upper_half <= word[7:4];
  end

  assign write_enable = word_valid || upper_valid;

  always_comb begin
    if (!mode_mr) begin
      write_word = word;
    end else if (upper_valid) begin
      write_word = {4'd0, upper_half};
    end else begin
      write_word = {4'd0, word[3:0]};
    end
  end

  // UI k goes to bit (shift + k) mod W
  for (genvar b = 0; b < 8; b++) begin : g_rotate
    if (b < 4) begin : g_low
      assign write_rotated[b] = mode_mr ? write_word[{1'b0, 2'(b) - write_shift[1:0]}] : write_word[3'(b) - write_shift];
    end else begin : g_high
      assign write_rotated[b] = mode_mr ? 1'b0 : write_word[3'(b) - write_shift];
    end
  end

  // Entries
  logic [7:0]       entry_word [DEPTH];
  logic [2:0]       entry_shift [DEPTH];
  logic [DEPTH-1:0] entry_valid;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    logic       entry_write;
    logic [7:0] stored_word;
    logic [2:0] stored_shift;

    assign entry_write = write_enable && write_address == ADDRESS_BITS'(entry);

    cell_clock_gate u_gate (
      .clk(core_clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_word <= write_rotated;
      stored_shift <= write_shift;
    end

    assign entry_word[entry] = stored_word;
    assign entry_shift[entry] = stored_shift;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        entry_valid[entry] <= 1'b0;
      end else if (entry_write) begin
        entry_valid[entry] <= 1'b1;
      end else if (line_pointer == ADDRESS_BITS'(entry)) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  // Read, and keep the previous entry for its tail
  logic       current_valid;
  logic [2:0] current_shift;
  logic [7:0] current_word;
  logic       previous_valid;
  logic [2:0] previous_shift;
  logic [7:0] previous_word;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      current_valid <= entry_valid[line_pointer];
      previous_valid <= current_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    current_shift <= entry_shift[line_pointer];
    current_word <= entry_word[line_pointer];
    previous_shift <= current_shift;
    previous_word <= current_word;
  end

  // Merge
  logic [7:0] merged;
  logic       merged_en;
  logic [7:0] current_below;
  logic [7:0] previous_below;

  assign current_below = ~(8'hFF << current_shift);
  assign previous_below = ~(8'hFF << previous_shift);

  for (genvar b = 0; b < 8; b++) begin : g_merge
    logic head;
    logic tail;
    assign head = current_valid && !current_below[b] && current_word[b];
    assign tail = previous_valid && previous_below[b] && previous_word[b];
    if (b < 4) begin : g_low
      assign merged[b] = head || tail;
    end else begin : g_high
      assign merged[b] = !mode_mr && (head || tail);
    end
  end

  assign merged_en = current_valid || (previous_valid && previous_shift != 3'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      wdata <= '0;
      wdata_en <= 1'b0;
    end else if (pattern_on) begin
      wdata <= pattern;
      wdata_en <= 1'b1;
    end else begin
      wdata <= merged;
      wdata_en <= merged_en;
    end
  end

endmodule
