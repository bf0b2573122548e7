// One DQ lane of the MRDB core
//
// Three capture FIFOs bring the host write data and both read channels into
// the core clock. The host side frames and deskews the write stream for the
// top and rotates the read words back onto the host port. Each pseudo-channel
// has a write and a read alignment line that applies the rank's cycle delay
// and UI shift burst by burst. PRBS generators and checkers on both sides and
// the register slave complete the lane.
module mrdb_lane
  import mrdb_pkg::*;
#(
  parameter int ALIGN_DEPTH = 96,
  localparam int ADDRESS_BITS = ALIGN_DEPTH > 64 ? 7 : 6
) (
  input  logic        core_clk,
  input  logic        hwck,
  input  logic        rck0,
  input  logic        rck1,
  input  logic        scan_clk,
  // verilator lint_off SYNCASYNCNET
  // The synchronizer cells take the core reset at their asynchronous clear.
  input  logic        core_rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic        scan_mode,
  input  logic        scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // Scan chains are stitched after synthesis.
  input  logic [19:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [19:0] scan_out,
  input  logic [7:0]  host_wdata,
  output logic [7:0]  host_rdata,
  output logic        host_rdata_en,
  input  logic [7:0]  pc0_rdata,
  input  logic [7:0]  pc1_rdata,
  output logic [7:0]  pc0_wdata,
  output logic [7:0]  pc1_wdata,
  output logic        pc0_wdata_en,
  output logic        pc1_wdata_en,
  input  logic        mode_mr,
  input  logic        recentre,
  output logic        fifo_ready,
  output logic        fifo_slip,
  input  logic [2:0]  rank_pc0_wr,
  input  logic [2:0]  rank_pc1_wr,
  input  logic [2:0]  rank_pc0_rd,
  input  logic [2:0]  rank_pc1_rd,
  output logic [7:0]  wr_slice,
  input  logic [7:0]  pc0_wr_slice,
  input  logic [7:0]  pc1_wr_slice,
  input  logic        pc0_wr_valid,
  input  logic        pc1_wr_valid,
  output logic [7:0]  pc0_rd_slice,
  output logic [7:0]  pc1_rd_slice,
  input  logic [7:0]  rd_slice,
  input  logic        rd_valid,
  input  logic        cfg_sel,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic [15:0] cfg_rdata,
  output logic        cfg_err
);

  assign scan_out = '0;


  // Input registers
  logic       mode_mr_q;
  logic       recentre_q;
  logic [2:0] rank_pc0_wr_q;
  logic [2:0] rank_pc1_wr_q;
  logic [2:0] rank_pc0_rd_q;
  logic [2:0] rank_pc1_rd_q;
  logic [7:0] pc0_wr_slice_q;
  logic [7:0] pc1_wr_slice_q;
  logic       pc0_wr_valid_q;
  logic       pc1_wr_valid_q;
  logic [7:0] rd_slice_q;
  logic       rd_valid_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mode_mr_q <= 1'b0;
      recentre_q <= 1'b0;
      rank_pc0_wr_q <= '0;
      rank_pc1_wr_q <= '0;
      rank_pc0_rd_q <= '0;
      rank_pc1_rd_q <= '0;
      pc0_wr_valid_q <= 1'b0;
      pc1_wr_valid_q <= 1'b0;
      rd_valid_q <= 1'b0;
    end else begin
      mode_mr_q <= mode_mr;
      recentre_q <= recentre;
      rank_pc0_wr_q <= rank_pc0_wr;
      rank_pc1_wr_q <= rank_pc1_wr;
      rank_pc0_rd_q <= rank_pc0_rd;
      rank_pc1_rd_q <= rank_pc1_rd;
      pc0_wr_valid_q <= pc0_wr_valid;
      pc1_wr_valid_q <= pc1_wr_valid;
      rd_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    pc0_wr_slice_q <= pc0_wr_slice;
    pc1_wr_slice_q <= pc1_wr_slice;
    rd_slice_q <= rd_slice;
  end

  // Register slave
  logic [2:0]           centred;
  logic [2:0]           slip_seen;
  logic [2:0]           slip_flags;
  logic [7:0][15:0]     host_errors;
  logic [7:0][15:0]     dram_errors;
  logic [7:0]           host_error_clear;
  logic [7:0]           dram_error_clear;
  logic [4:0]           prbs_control;
  logic                 host_inject;
  logic                 dram_inject;
  logic [2:0]           write_offset;
  logic [1:0]           write_delay;
  logic [2:0]           read_shift;
  logic [3:0][3:0][6:0] rank_delay;
  logic [3:0][3:0][2:0] rank_shift;
  logic [2:0]           near_seen;
  logic [2:0]           half;
  logic [2:0]           changed_seen;
  logic [2:0]           held_edge;
  logic [2:0]           crossing_edge;

  lane_registers u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mode_mr(mode_mr_q),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_err(cfg_err),
    .centred(centred),
    .slip_seen(slip_seen),
    .slip_flags(slip_flags),
    .near_seen(near_seen),
    .half(half),
    .changed_seen(changed_seen),
    .held_edge(held_edge),
    .crossing_edge(crossing_edge),
    .host_errors(host_errors),
    .dram_errors(dram_errors),
    .host_error_clear(host_error_clear),
    .dram_error_clear(dram_error_clear),
    .prbs_control(prbs_control),
    .host_inject(host_inject),
    .dram_inject(dram_inject),
    .write_offset(write_offset),
    .write_delay(write_delay),
    .read_shift(read_shift),
    .rank_delay(rank_delay),
    .rank_shift(rank_shift)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fifo_ready <= 1'b0;
      fifo_slip <= 1'b0;
    end else begin
      fifo_ready <= &centred;
      fifo_slip <= |slip_flags;
    end
  end

  // Capture FIFOs
  logic [7:0] host_captured;
  logic [7:0] pc0_captured;
  logic [7:0] pc1_captured;

  lane_capture_fifo u_fifo_hwck (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .async_rst_n(core_rst_n),
    .strobe(hwck),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .strobe_data(host_wdata),
    .recentre(recentre_q),
    .read_data(host_captured),
    .crossing_edge(crossing_edge[0]),
    .centred(centred[0]),
    .slip(slip_seen[0]),
    .near(near_seen[0]),
    .held_edge(held_edge[0]),
    .half(half[0]),
    .changed(changed_seen[0])
  );

  lane_capture_fifo u_fifo_rck0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .async_rst_n(core_rst_n),
    .strobe(rck0),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .strobe_data(pc0_rdata),
    .recentre(recentre_q),
    .read_data(pc0_captured),
    .crossing_edge(crossing_edge[1]),
    .centred(centred[1]),
    .slip(slip_seen[1]),
    .near(near_seen[1]),
    .held_edge(held_edge[1]),
    .half(half[1]),
    .changed(changed_seen[1])
  );

  lane_capture_fifo u_fifo_rck1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .async_rst_n(core_rst_n),
    .strobe(rck1),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .strobe_data(pc1_rdata),
    .recentre(recentre_q),
    .read_data(pc1_captured),
    .crossing_edge(crossing_edge[2]),
    .centred(centred[2]),
    .slip(slip_seen[2]),
    .near(near_seen[2]),
    .held_edge(held_edge[2]),
    .half(half[2]),
    .changed(changed_seen[2])
  );

  // Host write framing
  lane_host_write u_host_write (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .captured(host_captured),
    .ui_offset(write_offset),
    .cycle_delay(write_delay),
    .wr_slice(wr_slice)
  );

  // PRBS
  logic [7:0] host_pattern;
  logic [7:0] dram_pattern;
  logic [7:0] dram_received;

  lane_prbs_generator u_host_generator (
    .core_clk(core_clk),
    .enable(prbs_control[0]),
    .narrow(1'b0),
    .inject(host_inject),
    .pattern(host_pattern)
  );

  lane_prbs_checker u_host_checker (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .enable(prbs_control[1]),
    .narrow(1'b0),
    .received(wr_slice),
    .clear(host_error_clear),
    .error_count(host_errors)
  );

  lane_prbs_generator u_dram_generator (
    .core_clk(core_clk),
    .enable(prbs_control[2]),
    .narrow(mode_mr_q),
    .inject(dram_inject),
    .pattern(dram_pattern)
  );

  assign dram_received = prbs_control[4] ? pc1_captured : pc0_captured;

  lane_prbs_checker u_dram_checker (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .enable(prbs_control[3]),
    .narrow(mode_mr_q),
    .received(dram_received),
    .clear(dram_error_clear),
    .error_count(dram_errors)
  );

  // Alignment lines share one pointer
  logic [ADDRESS_BITS-1:0] line_pointer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      line_pointer <= '0;
    end else if (line_pointer == ADDRESS_BITS'(ALIGN_DEPTH - 1)) begin
      line_pointer <= '0;
    end else begin
      line_pointer <= line_pointer + 1'b1;
    end
  end

  // Line index is 2 x channel + direction
  lane_write_line #(
    .DEPTH(ALIGN_DEPTH)
  ) u_pc0_write (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .mode_mr(mode_mr_q),
    .line_pointer(line_pointer),
    .start(rank_pc0_wr_q[2]),
    .rank(rank_pc0_wr_q[1:0]),
    .rank_delay(rank_delay[0]),
    .rank_shift(rank_shift[0]),
    .word(pc0_wr_slice_q),
    .word_valid(pc0_wr_valid_q),
    .pattern_on(prbs_control[2] && !prbs_control[4]),
    .pattern(dram_pattern),
    .wdata(pc0_wdata),
    .wdata_en(pc0_wdata_en)
  );

  lane_read_line #(
    .DEPTH(ALIGN_DEPTH)
  ) u_pc0_read (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .mode_mr(mode_mr_q),
    .line_pointer(line_pointer),
    .captured(pc0_captured),
    .start(rank_pc0_rd_q[2]),
    .rank(rank_pc0_rd_q[1:0]),
    .rank_delay(rank_delay[1]),
    .rank_shift(rank_shift[1]),
    .rd_slice(pc0_rd_slice)
  );

  lane_write_line #(
    .DEPTH(ALIGN_DEPTH)
  ) u_pc1_write (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .mode_mr(mode_mr_q),
    .line_pointer(line_pointer),
    .start(rank_pc1_wr_q[2]),
    .rank(rank_pc1_wr_q[1:0]),
    .rank_delay(rank_delay[2]),
    .rank_shift(rank_shift[2]),
    .word(pc1_wr_slice_q),
    .word_valid(pc1_wr_valid_q),
    .pattern_on(prbs_control[2] && prbs_control[4]),
    .pattern(dram_pattern),
    .wdata(pc1_wdata),
    .wdata_en(pc1_wdata_en)
  );

  lane_read_line #(
    .DEPTH(ALIGN_DEPTH)
  ) u_pc1_read (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .mode_mr(mode_mr_q),
    .line_pointer(line_pointer),
    .captured(pc1_captured),
    .start(rank_pc1_rd_q[2]),
    .rank(rank_pc1_rd_q[1:0]),
    .rank_delay(rank_delay[3]),
    .rank_shift(rank_shift[3]),
    .rd_slice(pc1_rd_slice)
  );

  // Host read rotation
  lane_host_read u_host_read (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .word(rd_slice_q),
    .word_valid(rd_valid_q),
    .ui_shift(read_shift),
    .pattern_on(prbs_control[0]),
    .pattern(host_pattern),
    .host_rdata(host_rdata),
    .host_rdata_en(host_rdata_en)
  );

endmodule
