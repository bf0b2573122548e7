// MRDB core: eight DQ lanes under the shared retiming top.
// Commands are decoded into per-channel schedules that move every burst
// through a pair of SRAMs for its channel and direction, with the rank fields
// sent to each lane ahead of the data. Read bursts return to the host in
// command order. The APB register file, the clock switch and the core clock
// mux live here as well.
module mrdb (
  input  logic          core_clk_mr,
  input  logic          core_clk_1n,
  input  logic [15:0]   cmd_word,
  input  logic [63:0]   host_wdata,
  input  logic          hwck_0,
  input  logic          hwck_1,
  input  logic          hwck_2,
  input  logic          hwck_3,
  input  logic          hwck_4,
  input  logic          hwck_5,
  input  logic          hwck_6,
  input  logic          hwck_7,
  output logic [63:0]   host_rdata,
  output logic [7:0]    host_rdata_en,
  output logic [63:0]   pc0_wdata,
  output logic [63:0]   pc1_wdata,
  output logic [7:0]    pc0_wdata_en,
  output logic [7:0]    pc1_wdata_en,
  input  logic [63:0]   pc0_rdata,
  input  logic [63:0]   pc1_rdata,
  input  logic          rck0_0,
  input  logic          rck0_1,
  input  logic          rck0_2,
  input  logic          rck0_3,
  input  logic          rck0_4,
  input  logic          rck0_5,
  input  logic          rck0_6,
  input  logic          rck0_7,
  input  logic          rck1_0,
  input  logic          rck1_1,
  input  logic          rck1_2,
  input  logic          rck1_3,
  input  logic          rck1_4,
  input  logic          rck1_5,
  input  logic          rck1_6,
  input  logic          rck1_7,
  input  logic          apb_clk,
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          core_rst_n,
  input  logic          apb_rst_n,
  input  logic          scan_clk,
  input  logic          scan_mode,
  input  logic          scan_en,
  // The top's own chains, 7:0, are stitched after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [167:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [167:0]  scan_out
);

  // Clocks
  logic core_clk;
  logic apb_clock;
  logic select_mr;

  top_core_clock_mux u_core_mux (
    .clk_mr(core_clk_mr),
    .clk_1n(core_clk_1n),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .rst_n(core_rst_n),
    .select_mr(select_mr),
    .clk_out(core_clk)
  );

  // In scan mode the APB flops shift on scan_clk with the rest of the chains
  cell_clock_mux2 u_apb_clock_mux (
    .clk0(apb_clk),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(apb_clock)
  );

  // Resets
  logic core_reset_sync_n;
  logic apb_reset_sync_n;
  logic top_reset_n_q;

  cell_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .arst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_reset_sync_n)
  );

  cell_reset_sync u_apb_reset_sync (
    .clk(apb_clock),
    .arst_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst_n(apb_reset_sync_n)
  );

  always_ff @(posedge core_clk) begin
    top_reset_n_q <= core_reset_sync_n;
  end

  // Register bridge
  logic request;
  logic [11:2] request_address;
  logic request_write;
  logic [15:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;

  top_apb_bridge u_apb_bridge (
    .clk(apb_clock),
    .rst_n(apb_reset_sync_n),
    .apb_rst_n(apb_rst_n),
    .core_rst_n(core_rst_n),
    .paddr(apb_paddr),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // Register file
  logic [7:0] cfg_sel;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic [7:0][15:0] cfg_rdata;
  logic [7:0] cfg_err;
  logic discard;
  logic [7:0] fifo_ready;
  logic [7:0] fifo_slip;
  logic mode_mr;
  logic recentre;
  logic recentre_request;
  logic recentred;
  logic switching;
  logic ready;
  logic accept_enable;
  logic requested_mr;
  logic [5:0] write_latency_1n;
  logic [5:0] read_latency_1n;
  logic [5:0] write_latency_mr;
  logic [5:0] read_latency_mr;

  top_registers u_registers (
    .clk(core_clk),
    .rst_n(top_reset_n_q),
    .core_rst_n(core_rst_n),
    .apb_rst_n(apb_rst_n),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error),
    .cfg_sel(cfg_sel),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_err(cfg_err),
    .discard(discard),
    .fifo_slip(fifo_slip),
    .mode_in_use(mode_mr),
    .switching(switching),
    .ready(ready),
    .recentred(recentred),
    .requested_mr(requested_mr),
    .recentre_request(recentre_request),
    .write_latency_1n(write_latency_1n),
    .read_latency_1n(read_latency_1n),
    .write_latency_mr(write_latency_mr),
    .read_latency_mr(read_latency_mr)
  );

  // Clock switch
  logic sequencer_busy;
  logic return_busy;

  top_switch u_switch (
    .clk(core_clk),
    .rst_n(top_reset_n_q),
    .requested_mr(requested_mr),
    .recentre_request(recentre_request),
    .busy(sequencer_busy | return_busy),
    .fifo_ready(fifo_ready),
    .select_mr(select_mr),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .switching(switching),
    .ready(ready),
    .accept_enable(accept_enable),
    .recentred(recentred)
  );

  // Sequencer
  logic [1:0][2:0] rank_write;
  logic [1:0][2:0] rank_read;
  logic [1:0][1:0] write_buffer_write_enable;
  logic [1:0][5:0] write_buffer_write_address;
  logic [1:0][1:0] write_buffer_read_enable;
  logic [1:0][5:0] write_buffer_read_address;
  logic [1:0][1:0] read_buffer_write_enable;
  logic [1:0][5:0] read_buffer_write_address;
  logic [1:0][1:0] read_buffer_read_enable;
  logic [1:0][5:0] read_buffer_read_address;
  logic return_push;
  logic return_channel;
  logic [5:0] return_tag;

  top_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(top_reset_n_q),
    .cmd_word(cmd_word),
    .accept_enable(accept_enable),
    .mode_mr(mode_mr),
    .write_latency_1n(write_latency_1n),
    .read_latency_1n(read_latency_1n),
    .write_latency_mr(write_latency_mr),
    .read_latency_mr(read_latency_mr),
    .discard(discard),
    .rank_write(rank_write),
    .rank_read(rank_read),
    .write_buffer_write_enable(write_buffer_write_enable),
    .write_buffer_write_address(write_buffer_write_address),
    .write_buffer_read_enable(write_buffer_read_enable),
    .write_buffer_read_address(write_buffer_read_address),
    .read_buffer_write_enable(read_buffer_write_enable),
    .read_buffer_write_address(read_buffer_write_address),
    .return_push(return_push),
    .return_channel(return_channel),
    .return_tag(return_tag),
    .busy(sequencer_busy)
  );

  top_return u_return (
    .clk(core_clk),
    .rst_n(top_reset_n_q),
    .push(return_push),
    .push_channel(return_channel),
    .push_tag(return_tag),
    .read_enable(read_buffer_read_enable),
    .read_address(read_buffer_read_address),
    .busy(return_busy)
  );

  // Buffer SRAMs
  logic [63:0] write_slice;
  logic [1:0][63:0] channel_read_slice;
  logic [63:0] write_word;
  logic [1:0][63:0] read_word;
  logic [1:0][1:0][63:0] write_buffer_data;
  logic [1:0][1:0][63:0] read_buffer_data;
  logic [1:0][63:0] channel_write_slice;
  logic [1:0] channel_write_valid;
  logic [63:0] read_slice;
  logic read_valid;

  top_datapath u_datapath (
    .clk(core_clk),
    .rst_n(top_reset_n_q),
    .write_slice(write_slice),
    .channel_read_slice(channel_read_slice),
    .write_word(write_word),
    .read_word(read_word),
    .write_buffer_read_enable(write_buffer_read_enable),
    .write_buffer_data(write_buffer_data),
    .read_buffer_read_enable(read_buffer_read_enable),
    .read_buffer_data(read_buffer_data),
    .channel_write_slice(channel_write_slice),
    .channel_write_valid(channel_write_valid),
    .read_slice(read_slice),
    .read_valid(read_valid)
  );

  top_sram u_sram_pc0_wr_a (
    .clk(core_clk),
    .write_enable(write_buffer_write_enable[0][0]),
    .write_address(write_buffer_write_address[0]),
    .write_data(write_word),
    .read_enable(write_buffer_read_enable[0][0]),
    .read_address(write_buffer_read_address[0]),
    .read_data(write_buffer_data[0][0])
  );

  top_sram u_sram_pc0_wr_b (
    .clk(core_clk),
    .write_enable(write_buffer_write_enable[0][1]),
    .write_address(write_buffer_write_address[0]),
    .write_data(write_word),
    .read_enable(write_buffer_read_enable[0][1]),
    .read_address(write_buffer_read_address[0]),
    .read_data(write_buffer_data[0][1])
  );

  top_sram u_sram_pc0_rd_a (
    .clk(core_clk),
    .write_enable(read_buffer_write_enable[0][0]),
    .write_address(read_buffer_write_address[0]),
    .write_data(read_word[0]),
    .read_enable(read_buffer_read_enable[0][0]),
    .read_address(read_buffer_read_address[0]),
    .read_data(read_buffer_data[0][0])
  );

  top_sram u_sram_pc0_rd_b (
    .clk(core_clk),
    .write_enable(read_buffer_write_enable[0][1]),
    .write_address(read_buffer_write_address[0]),
    .write_data(read_word[0]),
    .read_enable(read_buffer_read_enable[0][1]),
    .read_address(read_buffer_read_address[0]),
    .read_data(read_buffer_data[0][1])
  );

  top_sram u_sram_pc1_wr_a (
    .clk(core_clk),
    .write_enable(write_buffer_write_enable[1][0]),
    .write_address(write_buffer_write_address[1]),
    .write_data(write_word),
    .read_enable(write_buffer_read_enable[1][0]),
    .read_address(write_buffer_read_address[1]),
    .read_data(write_buffer_data[1][0])
  );

  top_sram u_sram_pc1_wr_b (
    .clk(core_clk),
    .write_enable(write_buffer_write_enable[1][1]),
    .write_address(write_buffer_write_address[1]),
    .write_data(write_word),
    .read_enable(write_buffer_read_enable[1][1]),
    .read_address(write_buffer_read_address[1]),
    .read_data(write_buffer_data[1][1])
  );

  top_sram u_sram_pc1_rd_a (
    .clk(core_clk),
    .write_enable(read_buffer_write_enable[1][0]),
    .write_address(read_buffer_write_address[1]),
    .write_data(read_word[1]),
    .read_enable(read_buffer_read_enable[1][0]),
    .read_address(read_buffer_read_address[1]),
    .read_data(read_buffer_data[1][0])
  );

  top_sram u_sram_pc1_rd_b (
    .clk(core_clk),
    .write_enable(read_buffer_write_enable[1][1]),
    .write_address(read_buffer_write_address[1]),
    .write_data(read_word[1]),
    .read_enable(read_buffer_read_enable[1][1]),
    .read_address(read_buffer_read_address[1]),
    .read_data(read_buffer_data[1][1])
  );

  // Lanes
  // Each lane has its own reset and rank registers at its pins.
  logic [7:0] lane_rst_n;
  logic [7:0][2:0] rank_pc0_wr;
  logic [7:0][2:0] rank_pc1_wr;
  logic [7:0][2:0] rank_pc0_rd;
  logic [7:0][2:0] rank_pc1_rd;

  assign scan_out[7:0] = '0;

  top_lane_port u_port0 (
    .clk(core_clk),
    .reset_sync_n(core_reset_sync_n),
    .rst_n(top_reset_n_q),
    .pc0_write(rank_write[0]),
    .pc1_write(rank_write[1]),
    .pc0_read(rank_read[0]),
    .pc1_read(rank_read[1]),
    .core_rst_n(lane_rst_n[0]),
    .rank_pc0_wr(rank_pc0_wr[0]),
    .rank_pc1_wr(rank_pc1_wr[0]),
    .rank_pc0_rd(rank_pc0_rd[0]),
    .rank_pc1_rd(rank_pc1_rd[0])
  );

  top_lane_port u_port1 (
    .clk(core_clk),
    .reset_sync_n(core_reset_sync_n),
    .rst_n(top_reset_n_q),
    .pc0_write(rank_write[0]),
    .pc1_write(rank_write[1]),
    .pc0_read(rank_read[0]),
    .pc1_read(rank_read[1]),
    .core_rst_n(lane_rst_n[1]),
    .rank_pc0_wr(rank_pc0_wr[1]),
    .rank_pc1_wr(rank_pc1_wr[1]),
    .rank_pc0_rd(rank_pc0_rd[1]),
    .rank_pc1_rd(rank_pc1_rd[1])
  );

  top_lane_port u_port2 (
    .clk(core_clk),
    .reset_sync_n(core_reset_sync_n),
    .rst_n(top_reset_n_q),
    .pc0_write(rank_write[0]),
    .pc1_write(rank_write[1]),
    .pc0_read(rank_read[0]),
    .pc1_read(rank_read[1]),
    .core_rst_n(lane_rst_n[2]),
    .rank_pc0_wr(rank_pc0_wr[2]),
    .rank_pc1_wr(rank_pc1_wr[2]),
    .rank_pc0_rd(rank_pc0_rd[2]),
    .rank_pc1_rd(rank_pc1_rd[2])
  );

  top_lane_port u_port3 (
    .clk(core_clk),
    .reset_sync_n(core_reset_sync_n),
    .rst_n(top_reset_n_q),
    .pc0_write(rank_write[0]),
    .pc1_write(rank_write[1]),
    .pc0_read(rank_read[0]),
    .pc1_read(rank_read[1]),
    .core_rst_n(lane_rst_n[3]),
    .rank_pc0_wr(rank_pc0_wr[3]),
    .rank_pc1_wr(rank_pc1_wr[3]),
    .rank_pc0_rd(rank_pc0_rd[3]),
    .rank_pc1_rd(rank_pc1_rd[3])
  );

  top_lane_port u_port4 (
    .clk(core_clk),
    .reset_sync_n(core_reset_sync_n),
    .rst_n(top_reset_n_q),
    .pc0_write(rank_write[0]),
    .pc1_write(rank_write[1]),
    .pc0_read(rank_read[0]),
    .pc1_read(rank_read[1]),
    .core_rst_n(lane_rst_n[4]),
    .rank_pc0_wr(rank_pc0_wr[4]),
    .rank_pc1_wr(rank_pc1_wr[4]),
    .rank_pc0_rd(rank_pc0_rd[4]),
    .rank_pc1_rd(rank_pc1_rd[4])
  );

  top_lane_port u_port5 (
    .clk(core_clk),
    .reset_sync_n(core_reset_sync_n),
    .rst_n(top_reset_n_q),
    .pc0_write(rank_write[0]),
    .pc1_write(rank_write[1]),
    .pc0_read(rank_read[0]),
    .pc1_read(rank_read[1]),
    .core_rst_n(lane_rst_n[5]),
    .rank_pc0_wr(rank_pc0_wr[5]),
    .rank_pc1_wr(rank_pc1_wr[5]),
    .rank_pc0_rd(rank_pc0_rd[5]),
    .rank_pc1_rd(rank_pc1_rd[5])
  );

  top_lane_port u_port6 (
    .clk(core_clk),
    .reset_sync_n(core_reset_sync_n),
    .rst_n(top_reset_n_q),
    .pc0_write(rank_write[0]),
    .pc1_write(rank_write[1]),
    .pc0_read(rank_read[0]),
    .pc1_read(rank_read[1]),
    .core_rst_n(lane_rst_n[6]),
    .rank_pc0_wr(rank_pc0_wr[6]),
    .rank_pc1_wr(rank_pc1_wr[6]),
    .rank_pc0_rd(rank_pc0_rd[6]),
    .rank_pc1_rd(rank_pc1_rd[6])
  );

  top_lane_port u_port7 (
    .clk(core_clk),
    .reset_sync_n(core_reset_sync_n),
    .rst_n(top_reset_n_q),
    .pc0_write(rank_write[0]),
    .pc1_write(rank_write[1]),
    .pc0_read(rank_read[0]),
    .pc1_read(rank_read[1]),
    .core_rst_n(lane_rst_n[7]),
    .rank_pc0_wr(rank_pc0_wr[7]),
    .rank_pc1_wr(rank_pc1_wr[7]),
    .rank_pc0_rd(rank_pc0_rd[7]),
    .rank_pc1_rd(rank_pc1_rd[7])
  );

  // Lane shift clocks
  // Each lane's strobe muxes take their shift clock from the core tree, which
  // carries scan_clk in scan mode, so the FIFOs' strobe and core sides shift
  // on one tree. Straight from the port, the strobe side ran some 350 ps
  // ahead of the core side and missed hold across every FIFO. The gate holds
  // the pin low in the functional modes, where it would otherwise toggle
  // with the core clock and count as a clock of its own.
  logic [7:0] lane_scan_clk;

  cell_clock_and2 u_lane0_scan_clock (
    .clk(core_clk),
    .enable(scan_mode),
    .clk_out(lane_scan_clk[0])
  );

  cell_clock_and2 u_lane1_scan_clock (
    .clk(core_clk),
    .enable(scan_mode),
    .clk_out(lane_scan_clk[1])
  );

  cell_clock_and2 u_lane2_scan_clock (
    .clk(core_clk),
    .enable(scan_mode),
    .clk_out(lane_scan_clk[2])
  );

  cell_clock_and2 u_lane3_scan_clock (
    .clk(core_clk),
    .enable(scan_mode),
    .clk_out(lane_scan_clk[3])
  );

  cell_clock_and2 u_lane4_scan_clock (
    .clk(core_clk),
    .enable(scan_mode),
    .clk_out(lane_scan_clk[4])
  );

  cell_clock_and2 u_lane5_scan_clock (
    .clk(core_clk),
    .enable(scan_mode),
    .clk_out(lane_scan_clk[5])
  );

  cell_clock_and2 u_lane6_scan_clock (
    .clk(core_clk),
    .enable(scan_mode),
    .clk_out(lane_scan_clk[6])
  );

  cell_clock_and2 u_lane7_scan_clock (
    .clk(core_clk),
    .enable(scan_mode),
    .clk_out(lane_scan_clk[7])
  );

  // Lane instances
  mrdb_lane u_lane0 (
    .core_clk(core_clk),
    .hwck(hwck_0),
    .rck0(rck0_0),
    .rck1(rck1_0),
    .scan_clk(lane_scan_clk[0]),
    .core_rst_n(lane_rst_n[0]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[27:8]),
    .scan_out(scan_out[27:8]),
    .host_wdata(host_wdata[7:0]),
    .host_rdata(host_rdata[7:0]),
    .host_rdata_en(host_rdata_en[0]),
    .pc0_rdata(pc0_rdata[7:0]),
    .pc1_rdata(pc1_rdata[7:0]),
    .pc0_wdata(pc0_wdata[7:0]),
    .pc1_wdata(pc1_wdata[7:0]),
    .pc0_wdata_en(pc0_wdata_en[0]),
    .pc1_wdata_en(pc1_wdata_en[0]),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .fifo_ready(fifo_ready[0]),
    .fifo_slip(fifo_slip[0]),
    .rank_pc0_wr(rank_pc0_wr[0]),
    .rank_pc1_wr(rank_pc1_wr[0]),
    .rank_pc0_rd(rank_pc0_rd[0]),
    .rank_pc1_rd(rank_pc1_rd[0]),
    .wr_slice(write_slice[7:0]),
    .pc0_wr_slice(channel_write_slice[0][7:0]),
    .pc1_wr_slice(channel_write_slice[1][7:0]),
    .pc0_wr_valid(channel_write_valid[0]),
    .pc1_wr_valid(channel_write_valid[1]),
    .pc0_rd_slice(channel_read_slice[0][7:0]),
    .pc1_rd_slice(channel_read_slice[1][7:0]),
    .rd_slice(read_slice[7:0]),
    .rd_valid(read_valid),
    .cfg_sel(cfg_sel[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[0]),
    .cfg_err(cfg_err[0])
  );

  mrdb_lane u_lane1 (
    .core_clk(core_clk),
    .hwck(hwck_1),
    .rck0(rck0_1),
    .rck1(rck1_1),
    .scan_clk(lane_scan_clk[1]),
    .core_rst_n(lane_rst_n[1]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[47:28]),
    .scan_out(scan_out[47:28]),
    .host_wdata(host_wdata[15:8]),
    .host_rdata(host_rdata[15:8]),
    .host_rdata_en(host_rdata_en[1]),
    .pc0_rdata(pc0_rdata[15:8]),
    .pc1_rdata(pc1_rdata[15:8]),
    .pc0_wdata(pc0_wdata[15:8]),
    .pc1_wdata(pc1_wdata[15:8]),
    .pc0_wdata_en(pc0_wdata_en[1]),
    .pc1_wdata_en(pc1_wdata_en[1]),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .fifo_ready(fifo_ready[1]),
    .fifo_slip(fifo_slip[1]),
    .rank_pc0_wr(rank_pc0_wr[1]),
    .rank_pc1_wr(rank_pc1_wr[1]),
    .rank_pc0_rd(rank_pc0_rd[1]),
    .rank_pc1_rd(rank_pc1_rd[1]),
    .wr_slice(write_slice[15:8]),
    .pc0_wr_slice(channel_write_slice[0][15:8]),
    .pc1_wr_slice(channel_write_slice[1][15:8]),
    .pc0_wr_valid(channel_write_valid[0]),
    .pc1_wr_valid(channel_write_valid[1]),
    .pc0_rd_slice(channel_read_slice[0][15:8]),
    .pc1_rd_slice(channel_read_slice[1][15:8]),
    .rd_slice(read_slice[15:8]),
    .rd_valid(read_valid),
    .cfg_sel(cfg_sel[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[1]),
    .cfg_err(cfg_err[1])
  );

  mrdb_lane u_lane2 (
    .core_clk(core_clk),
    .hwck(hwck_2),
    .rck0(rck0_2),
    .rck1(rck1_2),
    .scan_clk(lane_scan_clk[2]),
    .core_rst_n(lane_rst_n[2]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[67:48]),
    .scan_out(scan_out[67:48]),
    .host_wdata(host_wdata[23:16]),
    .host_rdata(host_rdata[23:16]),
    .host_rdata_en(host_rdata_en[2]),
    .pc0_rdata(pc0_rdata[23:16]),
    .pc1_rdata(pc1_rdata[23:16]),
    .pc0_wdata(pc0_wdata[23:16]),
    .pc1_wdata(pc1_wdata[23:16]),
    .pc0_wdata_en(pc0_wdata_en[2]),
    .pc1_wdata_en(pc1_wdata_en[2]),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .fifo_ready(fifo_ready[2]),
    .fifo_slip(fifo_slip[2]),
    .rank_pc0_wr(rank_pc0_wr[2]),
    .rank_pc1_wr(rank_pc1_wr[2]),
    .rank_pc0_rd(rank_pc0_rd[2]),
    .rank_pc1_rd(rank_pc1_rd[2]),
    .wr_slice(write_slice[23:16]),
    .pc0_wr_slice(channel_write_slice[0][23:16]),
    .pc1_wr_slice(channel_write_slice[1][23:16]),
    .pc0_wr_valid(channel_write_valid[0]),
    .pc1_wr_valid(channel_write_valid[1]),
    .pc0_rd_slice(channel_read_slice[0][23:16]),
    .pc1_rd_slice(channel_read_slice[1][23:16]),
    .rd_slice(read_slice[23:16]),
    .rd_valid(read_valid),
    .cfg_sel(cfg_sel[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[2]),
    .cfg_err(cfg_err[2])
  );

  mrdb_lane u_lane3 (
    .core_clk(core_clk),
    .hwck(hwck_3),
    .rck0(rck0_3),
    .rck1(rck1_3),
    .scan_clk(lane_scan_clk[3]),
    .core_rst_n(lane_rst_n[3]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[87:68]),
    .scan_out(scan_out[87:68]),
    .host_wdata(host_wdata[31:24]),
    .host_rdata(host_rdata[31:24]),
    .host_rdata_en(host_rdata_en[3]),
    .pc0_rdata(pc0_rdata[31:24]),
    .pc1_rdata(pc1_rdata[31:24]),
    .pc0_wdata(pc0_wdata[31:24]),
    .pc1_wdata(pc1_wdata[31:24]),
    .pc0_wdata_en(pc0_wdata_en[3]),
    .pc1_wdata_en(pc1_wdata_en[3]),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .fifo_ready(fifo_ready[3]),
    .fifo_slip(fifo_slip[3]),
    .rank_pc0_wr(rank_pc0_wr[3]),
    .rank_pc1_wr(rank_pc1_wr[3]),
    .rank_pc0_rd(rank_pc0_rd[3]),
    .rank_pc1_rd(rank_pc1_rd[3]),
    .wr_slice(write_slice[31:24]),
    .pc0_wr_slice(channel_write_slice[0][31:24]),
    .pc1_wr_slice(channel_write_slice[1][31:24]),
    .pc0_wr_valid(channel_write_valid[0]),
    .pc1_wr_valid(channel_write_valid[1]),
    .pc0_rd_slice(channel_read_slice[0][31:24]),
    .pc1_rd_slice(channel_read_slice[1][31:24]),
    .rd_slice(read_slice[31:24]),
    .rd_valid(read_valid),
    .cfg_sel(cfg_sel[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[3]),
    .cfg_err(cfg_err[3])
  );

  mrdb_lane u_lane4 (
    .core_clk(core_clk),
    .hwck(hwck_4),
    .rck0(rck0_4),
    .rck1(rck1_4),
    .scan_clk(lane_scan_clk[4]),
    .core_rst_n(lane_rst_n[4]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[107:88]),
    .scan_out(scan_out[107:88]),
    .host_wdata(host_wdata[39:32]),
    .host_rdata(host_rdata[39:32]),
    .host_rdata_en(host_rdata_en[4]),
    .pc0_rdata(pc0_rdata[39:32]),
    .pc1_rdata(pc1_rdata[39:32]),
    .pc0_wdata(pc0_wdata[39:32]),
    .pc1_wdata(pc1_wdata[39:32]),
    .pc0_wdata_en(pc0_wdata_en[4]),
    .pc1_wdata_en(pc1_wdata_en[4]),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .fifo_ready(fifo_ready[4]),
    .fifo_slip(fifo_slip[4]),
    .rank_pc0_wr(rank_pc0_wr[4]),
    .rank_pc1_wr(rank_pc1_wr[4]),
    .rank_pc0_rd(rank_pc0_rd[4]),
    .rank_pc1_rd(rank_pc1_rd[4]),
    .wr_slice(write_slice[39:32]),
    .pc0_wr_slice(channel_write_slice[0][39:32]),
    .pc1_wr_slice(channel_write_slice[1][39:32]),
    .pc0_wr_valid(channel_write_valid[0]),
    .pc1_wr_valid(channel_write_valid[1]),
    .pc0_rd_slice(channel_read_slice[0][39:32]),
    .pc1_rd_slice(channel_read_slice[1][39:32]),
    .rd_slice(read_slice[39:32]),
    .rd_valid(read_valid),
    .cfg_sel(cfg_sel[4]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[4]),
    .cfg_err(cfg_err[4])
  );

  mrdb_lane u_lane5 (
    .core_clk(core_clk),
    .hwck(hwck_5),
    .rck0(rck0_5),
    .rck1(rck1_5),
    .scan_clk(lane_scan_clk[5]),
    .core_rst_n(lane_rst_n[5]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[127:108]),
    .scan_out(scan_out[127:108]),
    .host_wdata(host_wdata[47:40]),
    .host_rdata(host_rdata[47:40]),
    .host_rdata_en(host_rdata_en[5]),
    .pc0_rdata(pc0_rdata[47:40]),
    .pc1_rdata(pc1_rdata[47:40]),
    .pc0_wdata(pc0_wdata[47:40]),
    .pc1_wdata(pc1_wdata[47:40]),
    .pc0_wdata_en(pc0_wdata_en[5]),
    .pc1_wdata_en(pc1_wdata_en[5]),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .fifo_ready(fifo_ready[5]),
    .fifo_slip(fifo_slip[5]),
    .rank_pc0_wr(rank_pc0_wr[5]),
    .rank_pc1_wr(rank_pc1_wr[5]),
    .rank_pc0_rd(rank_pc0_rd[5]),
    .rank_pc1_rd(rank_pc1_rd[5]),
    .wr_slice(write_slice[47:40]),
    .pc0_wr_slice(channel_write_slice[0][47:40]),
    .pc1_wr_slice(channel_write_slice[1][47:40]),
    .pc0_wr_valid(channel_write_valid[0]),
    .pc1_wr_valid(channel_write_valid[1]),
    .pc0_rd_slice(channel_read_slice[0][47:40]),
    .pc1_rd_slice(channel_read_slice[1][47:40]),
    .rd_slice(read_slice[47:40]),
    .rd_valid(read_valid),
    .cfg_sel(cfg_sel[5]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[5]),
    .cfg_err(cfg_err[5])
  );

  mrdb_lane u_lane6 (
    .core_clk(core_clk),
    .hwck(hwck_6),
    .rck0(rck0_6),
    .rck1(rck1_6),
    .scan_clk(lane_scan_clk[6]),
    .core_rst_n(lane_rst_n[6]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[147:128]),
    .scan_out(scan_out[147:128]),
    .host_wdata(host_wdata[55:48]),
    .host_rdata(host_rdata[55:48]),
    .host_rdata_en(host_rdata_en[6]),
    .pc0_rdata(pc0_rdata[55:48]),
    .pc1_rdata(pc1_rdata[55:48]),
    .pc0_wdata(pc0_wdata[55:48]),
    .pc1_wdata(pc1_wdata[55:48]),
    .pc0_wdata_en(pc0_wdata_en[6]),
    .pc1_wdata_en(pc1_wdata_en[6]),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .fifo_ready(fifo_ready[6]),
    .fifo_slip(fifo_slip[6]),
    .rank_pc0_wr(rank_pc0_wr[6]),
    .rank_pc1_wr(rank_pc1_wr[6]),
    .rank_pc0_rd(rank_pc0_rd[6]),
    .rank_pc1_rd(rank_pc1_rd[6]),
    .wr_slice(write_slice[55:48]),
    .pc0_wr_slice(channel_write_slice[0][55:48]),
    .pc1_wr_slice(channel_write_slice[1][55:48]),
    .pc0_wr_valid(channel_write_valid[0]),
    .pc1_wr_valid(channel_write_valid[1]),
    .pc0_rd_slice(channel_read_slice[0][55:48]),
    .pc1_rd_slice(channel_read_slice[1][55:48]),
    .rd_slice(read_slice[55:48]),
    .rd_valid(read_valid),
    .cfg_sel(cfg_sel[6]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[6]),
    .cfg_err(cfg_err[6])
  );

  mrdb_lane u_lane7 (
    .core_clk(core_clk),
    .hwck(hwck_7),
    .rck0(rck0_7),
    .rck1(rck1_7),
    .scan_clk(lane_scan_clk[7]),
    .core_rst_n(lane_rst_n[7]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[167:148]),
    .scan_out(scan_out[167:148]),
    .host_wdata(host_wdata[63:56]),
    .host_rdata(host_rdata[63:56]),
    .host_rdata_en(host_rdata_en[7]),
    .pc0_rdata(pc0_rdata[63:56]),
    .pc1_rdata(pc1_rdata[63:56]),
    .pc0_wdata(pc0_wdata[63:56]),
    .pc1_wdata(pc1_wdata[63:56]),
    .pc0_wdata_en(pc0_wdata_en[7]),
    .pc1_wdata_en(pc1_wdata_en[7]),
    .mode_mr(mode_mr),
    .recentre(recentre),
    .fifo_ready(fifo_ready[7]),
    .fifo_slip(fifo_slip[7]),
    .rank_pc0_wr(rank_pc0_wr[7]),
    .rank_pc1_wr(rank_pc1_wr[7]),
    .rank_pc0_rd(rank_pc0_rd[7]),
    .rank_pc1_rd(rank_pc1_rd[7]),
    .wr_slice(write_slice[63:56]),
    .pc0_wr_slice(channel_write_slice[0][63:56]),
    .pc1_wr_slice(channel_write_slice[1][63:56]),
    .pc0_wr_valid(channel_write_valid[0]),
    .pc1_wr_valid(channel_write_valid[1]),
    .pc0_rd_slice(channel_read_slice[0][63:56]),
    .pc1_rd_slice(channel_read_slice[1][63:56]),
    .rd_slice(read_slice[63:56]),
    .rd_valid(read_valid),
    .cfg_sel(cfg_sel[7]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata[7]),
    .cfg_err(cfg_err[7])
  );

endmodule
