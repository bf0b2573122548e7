// Read alignment line of one pseudo-channel, with the 4-to-8 UI packing
//
// The line stores the capture word of every cycle and gathers each burst at
// its own rank's delay. Bits below the burst's UI shift come from one cycle
// later than the others, so every read returns W consecutive UIs and the
// words of two bursts never share a read. Two reads form a word in MR mode
// and one read is a word in 1N mode.
module lane_read_line #(
  parameter int DEPTH = 64,
  localparam int ADDRESS_BITS = DEPTH > 64 ? 7 : 6
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,
  input  logic            mode_mr,
  input  logic [ADDRESS_BITS-1:0] line_pointer,
  input  logic [7:0]      captured,
  input  logic            start,
  input  logic [1:0]      rank,
  input  logic [3:0][6:0] rank_delay,
  input  logic [3:0][2:0] rank_shift,
  output logic [7:0]      rd_slice
);

  function automatic logic [ADDRESS_BITS-1:0] wrap(input logic signed [8:0] value);
    logic signed [8:0] result;
    result = value;
    if (result < 0) begin
      result = result + 9'(DEPTH);
    end else if (result >= 9'(DEPTH)) begin
      result = result - 9'(DEPTH);
    end
    return result[ADDRESS_BITS-1:0];
  endfunction

  // Entries, one written per cycle
  logic [7:0] entries [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clk;
    logic [7:0] stored;

    cell_clock_gate u_gate (
      .clk(core_clk),
      .enable(line_pointer == ADDRESS_BITS'(entry)),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= captured;
    end

    assign entries[entry] = stored;
  end

  // Address of each rank for a start in this cycle, the delay behind the pointer
  logic [ADDRESS_BITS-1:0]      pointer_next;
  logic [3:0][ADDRESS_BITS-1:0] rank_address;
  logic [3:0][2:0]              rank_ui;
  logic [3:0]                   rank_no_delay;

  always_ff @(posedge core_clk) begin
    pointer_next <= wrap(signed'(9'(line_pointer)) + 9'sd2);
  end

  // The shift is registered with the address, so that a burst sees one table state
  for (genvar r = 0; r < 4; r++) begin : g_rank
    always_ff @(posedge core_clk) begin
      rank_address[r] <= wrap(signed'(9'(pointer_next)) - signed'({2'b00, rank_delay[r]}));
      rank_ui[r] <= rank_shift[r];
      rank_no_delay[r] <= rank_delay[r] == 7'd0;
    end
  end

  // Burst values at the start flag
  logic [ADDRESS_BITS-1:0] start_low;
  logic [ADDRESS_BITS-1:0] start_high;
  logic [2:0] start_shift;
  logic [7:0] start_mask;
  logic       start_bypass;

  assign start_low = rank_address[rank];
  assign start_high = wrap(signed'(9'(start_low)) + 9'sd1);
  assign start_shift = mode_mr ? {1'b0, rank_ui[rank][1:0]} : rank_ui[rank];
  assign start_bypass = mode_mr && rank_no_delay[rank];

  assign start_mask = ~(8'hFF << start_shift);

  // A 1N burst reads one cycle later than an MR one, so its values wait a cycle
  logic [ADDRESS_BITS-1:0] pending_low;
  logic [ADDRESS_BITS-1:0] pending_high;
  logic [2:0] pending_shift;
  logic [7:0] pending_mask;

  always_ff @(posedge core_clk) begin
    if (start) begin
      pending_low <= start_low;
      pending_high <= start_high;
      pending_shift <= start_shift;
      pending_mask <= start_mask;
    end
  end

  // Burst being read
  logic [4:0]              stage;
  logic [ADDRESS_BITS-1:0] read_low;
  logic [ADDRESS_BITS-1:0] read_high;
  logic [2:0]              read_shift;
  logic [7:0]              read_mask;
  logic                    read_bypass;
  logic [ADDRESS_BITS-1:0] low_next;
  logic [ADDRESS_BITS-1:0] high_next;
  logic [2:0]              shift_next;
  logic [7:0]              mask_next;
  logic                    bypass_next;

  always_comb begin
    if (mode_mr && start) begin
      low_next = start_low;
      high_next = start_high;
      shift_next = start_shift;
      mask_next = start_mask;
      bypass_next = start_bypass;
    end else if (!mode_mr && stage[0]) begin
      low_next = pending_low;
      high_next = pending_high;
      shift_next = pending_shift;
      mask_next = pending_mask;
      bypass_next = 1'b0;
    end else begin
      low_next = read_low == ADDRESS_BITS'(DEPTH - 1) ? '0 : read_low + 1'b1;
      high_next = read_high == ADDRESS_BITS'(DEPTH - 1) ? '0 : read_high + 1'b1;
      shift_next = read_shift;
      mask_next = read_mask;
      bypass_next = read_bypass;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_low <= '0;
      read_high <= '0;
      read_shift <= '0;
      read_mask <= '0;
      read_bypass <= 1'b0;
    end else begin
      read_low <= low_next;
      read_high <= high_next;
      read_shift <= shift_next;
      read_mask <= mask_next;
      read_bypass <= bypass_next;
    end
  end

  // Gather, with an address register per bit to keep the select tree short
  logic [7:0] gathered;
  logic [7:0] line_word;
  logic [2:0] line_shift;

  for (genvar b = 0; b < 8; b++) begin : g_gather
    logic [ADDRESS_BITS-1:0] address;
    logic                    bypass;

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        address <= '0;
        bypass <= 1'b0;
      end else begin
        address <= mask_next[b] ? high_next : low_next;
        bypass <= mask_next[b] && bypass_next;
      end
    end

    assign gathered[b] = bypass ? captured[b] : entries[address][b];
  end

  always_ff @(posedge core_clk) begin
    line_word <= gathered;
    line_shift <= read_shift;
  end

  // UI k of the read sits in bit (shift + k) mod W
  logic [7:0] rotated;

  for (genvar k = 0; k < 8; k++) begin : g_rotate
    if (k < 4) begin : g_low
      assign rotated[k] = mode_mr ? line_word[{1'b0, 2'(k) + line_shift[1:0]}] : line_word[3'(k) + line_shift];
    end else begin : g_high
      assign rotated[k] = mode_mr ? 1'b0 : line_word[3'(k) + line_shift];
    end
  end

  // Packing into words
  logic [3:0] first_half;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[3:0], start};
    end
  end

  always_ff @(posedge core_clk) begin
    if (mode_mr && (stage[1] || stage[3])) begin
      first_half <= rotated[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_slice <= '0;
    end else if (mode_mr && (stage[2] || stage[4])) begin
      rd_slice <= {rotated[3:0], first_half};
    end else if (!mode_mr && (stage[2] || stage[3])) begin
      rd_slice <= rotated;
    end
  end

endmodule
