// Lane register slave with host deskew, PRBS control, status, error counters and rank tables
//
// An access sampled at edge c is decoded in the next cycle. Writes take
// effect, and read data and the error flag are driven, on edge c+2. The
// rank tables leave here already set to the mode in use.
module lane_registers
  import mrdb_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  mode_mr,
  input  logic                  cfg_sel,
  input  logic                  cfg_write,
  // verilator lint_off UNUSEDSIGNAL
  // Offsets are word aligned and no register field uses the ignored data bits.
  input  logic [7:0]            cfg_addr,
  input  logic [15:0]           cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]           cfg_rdata,
  output logic                  cfg_err,
  input  logic [2:0]            centred,
  input  logic [2:0]            slip_seen,
  output logic [2:0]            slip_flags,
  input  logic [2:0]            near_seen,
  input  logic [2:0]            half,
  input  logic [2:0]            changed_seen,
  input  logic [2:0]            held_edge,
  output logic [2:0]            crossing_edge,
  input  logic [7:0][15:0]      host_errors,
  input  logic [7:0][15:0]      dram_errors,
  output logic [7:0]            host_error_clear,
  output logic [7:0]            dram_error_clear,
  output logic [4:0]            prbs_control,
  output logic                  host_inject,
  output logic                  dram_inject,
  output logic [2:0]            write_offset,
  output logic [1:0]            write_delay,
  output logic [2:0]            read_shift,
  output logic [3:0][3:0][6:0]  rank_delay,
  output logic [3:0][3:0][2:0]  rank_shift
);

  // Access pipeline
  logic        access;
  logic        access_write;
  logic [5:0]  access_word;
  logic [2:0]  access_high;
  logic [6:0]  access_low;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_sel;
    end
  end

  always_ff @(posedge core_clk) begin
    access_write <= cfg_write;
    access_word <= cfg_addr[7:2];
    access_high <= cfg_wdata[10:8];
    access_low <= cfg_wdata[6:0];
  end

  logic        decoded;
  logic        decoded_write;
  logic [5:0]  decoded_word;
  logic [2:0]  decoded_high;
  logic [6:0]  decoded_low;
  logic        decoded_unmapped;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      decoded <= 1'b0;
    end else begin
      decoded <= access;
    end
  end

  always_ff @(posedge core_clk) begin
    decoded_write <= access_write;
    decoded_word <= access_word;
    decoded_high <= access_high;
    decoded_low <= access_low;
    decoded_unmapped <= access_word[5:4] == 2'd0 && access_word[3:2] != 2'd0
                        && !(access_word[3:2] == 2'd1 && access_word[1:0] != 2'd3);
  end

  // Write strobes
  logic       store;
  logic       store_host_1n;
  logic       store_host_mr;
  logic       store_prbs;
  logic       store_status;
  logic       store_table;
  logic       store_edge_1n;
  logic       store_edge_mr;
  logic       store_phase;

  assign store = decoded && decoded_write;
  assign store_host_1n = store && decoded_word == LANE_HOST_1N[7:2];
  assign store_host_mr = store && decoded_word == LANE_HOST_MR[7:2];
  assign store_prbs = store && decoded_word == LANE_PRBS_CTRL[7:2];
  assign store_status = store && decoded_word == LANE_STATUS[7:2];
  assign store_table = store && decoded_word[5];
  assign store_edge_1n = store && decoded_word == LANE_EDGE_1N[7:2];
  assign store_edge_mr = store && decoded_word == LANE_EDGE_MR[7:2];
  assign store_phase = store && decoded_word == LANE_PHASE[7:2];

  for (genvar k = 0; k < 8; k++) begin : g_clear
    assign host_error_clear[k] = store && decoded_word == LANE_HOST_ERR[7:2] + 6'(k);
    assign dram_error_clear[k] = store && decoded_word == LANE_DRAM_ERR[7:2] + 6'(k);
  end

  // Host deskew of both modes, {h, d, u}
  logic [7:0] host_1n;
  logic [7:0] host_mr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      host_1n <= '0;
      host_mr <= '0;
    end else begin
      if (store_host_1n) begin
        host_1n <= {decoded_high, decoded_low[5:4], decoded_low[2:0]};
      end
      if (store_host_mr) begin
        host_mr <= {decoded_high, decoded_low[5:4], decoded_low[2:0]};
      end
    end
  end

  assign write_offset = mode_mr ? host_mr[2:0] : host_1n[2:0];
  assign write_delay = mode_mr ? host_mr[4:3] : host_1n[4:3];
  assign read_shift = mode_mr ? host_mr[7:5] : host_1n[7:5];

  // PRBS control and injection pulses
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      prbs_control <= '0;
      host_inject <= 1'b0;
      dram_inject <= 1'b0;
    end else begin
      if (store_prbs) begin
        prbs_control <= decoded_low[4:0];
      end
      host_inject <= store_prbs && decoded_high[0];
      dram_inject <= store_prbs && decoded_high[1];
    end
  end

  // Sticky slip flags
  for (genvar f = 0; f < 3; f++) begin : g_slip
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        slip_flags[f] <= 1'b0;
      end else if (slip_seen[f]) begin
        slip_flags[f] <= 1'b1;
      end else if (store_status && decoded_low[4 + f]) begin
        slip_flags[f] <= 1'b0;
      end
    end
  end

  // Crossing edges of both modes
  logic [2:0] edge_1n;
  logic [2:0] edge_mr;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      edge_1n <= '0;
      edge_mr <= '0;
    end else begin
      if (store_edge_1n) begin
        edge_1n <= decoded_low[2:0];
      end
      if (store_edge_mr) begin
        edge_mr <= decoded_low[2:0];
      end
    end
  end

  assign crossing_edge = mode_mr ? edge_mr : edge_1n;

  // Sticky near and changed flags
  logic [2:0] near_flags;
  logic [2:0] changed_flags;

  for (genvar f = 0; f < 3; f++) begin : g_phase
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        near_flags[f] <= 1'b0;
        changed_flags[f] <= 1'b0;
      end else begin
        if (near_seen[f]) begin
          near_flags[f] <= 1'b1;
        end else if (store_phase && decoded_low[4 + f]) begin
          near_flags[f] <= 1'b0;
        end
        if (changed_seen[f]) begin
          changed_flags[f] <= 1'b1;
        end else if (store_phase && decoded_high[f]) begin
          changed_flags[f] <= 1'b0;
        end
      end
    end
  end

  // Rank tables, indexed by {mode, rank, channel, direction}
  logic [6:0] table_delay [32];
  logic [2:0] table_shift [32];

  for (genvar entry = 0; entry < 32; entry++) begin : g_table
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        table_delay[entry] <= '0;
        table_shift[entry] <= '0;
      end else if (store_table && decoded_word[4:0] == 5'(entry)) begin
        table_delay[entry] <= decoded_low;
        table_shift[entry] <= decoded_high;
      end
    end
  end

  // Set in use, per line {channel, direction} and rank
  for (genvar line = 0; line < 4; line++) begin : g_line
    for (genvar r = 0; r < 4; r++) begin : g_rank
      assign rank_delay[line][r] = mode_mr ? table_delay[16 + 4 * r + line] : table_delay[4 * r + line];
      assign rank_shift[line][r] = mode_mr ? table_shift[16 + 4 * r + line] : table_shift[4 * r + line];
    end
  end

  // Read data
  logic [15:0] read_value;

  always_comb begin
    read_value = '0;
    if (decoded_word[5]) begin
      read_value = {5'd0, table_shift[decoded_word[4:0]], 1'b0, table_delay[decoded_word[4:0]]};
    end else if (decoded_word[4:3] == 2'b11) begin
      read_value = dram_errors[decoded_word[2:0]];
    end else if (decoded_word[4:3] == 2'b10) begin
      read_value = host_errors[decoded_word[2:0]];
    end else begin
      case (decoded_word[2:0])
        3'd0: read_value = {5'd0, host_1n[7:5], 2'd0, host_1n[4:3], 1'b0, host_1n[2:0]};
        3'd1: read_value = {5'd0, host_mr[7:5], 2'd0, host_mr[4:3], 1'b0, host_mr[2:0]};
        3'd2: read_value = {11'd0, prbs_control};
        3'd3: read_value = {5'd0, held_edge, 1'b0, slip_flags, 1'b0, centred};
        3'd4: read_value = {13'd0, edge_1n};
        3'd5: read_value = {13'd0, edge_mr};
        3'd6: read_value = {5'd0, changed_flags, 1'b0, near_flags, 1'b0, half};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_rdata <= '0;
      cfg_err <= 1'b0;
    end else begin
      cfg_rdata <= decoded && !decoded_write && !decoded_unmapped ? read_value : 16'd0;
      cfg_err <= decoded && decoded_unmapped;
    end
  end

endmodule
