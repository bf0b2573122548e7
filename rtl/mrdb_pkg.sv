// Shared constants of the MRDB core
package mrdb_pkg;

  // Port latencies in core edges, the same in both modes
  localparam int WRITE_LATENCY = 12;
  localparam int READ_LATENCY = 14;

  // Lane timing at the lane ports, in core edges
  localparam int LANE_HOST_WR = 5;
  localparam int LANE_PC_WR_LEAD = 3;
  localparam int LANE_PC_WR = 3;
  localparam int LANE_PC_RD_LEAD = 3;
  localparam int LANE_PC_RD = 4;
  localparam int LANE_HOST_RD = 2;
  localparam int LANE_CFG_LATENCY = 2;

  // Scan chains
  localparam int LANE_SCAN_CHAINS = 20;
  localparam int TOP_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 8 * LANE_SCAN_CHAINS;

  // Top register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CLK_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_LAT_1N = 12'h010;
  localparam logic [11:0] REG_LAT_MR = 12'h014;
  localparam logic [11:0] REG_DISCARDS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h4D52_4442;
  localparam logic [31:0] LAT_RESET = 32'h0000_1008;

  // Lane register offsets
  localparam logic [7:0] LANE_HOST_1N = 8'h00;
  localparam logic [7:0] LANE_HOST_MR = 8'h04;
  localparam logic [7:0] LANE_PRBS_CTRL = 8'h08;
  localparam logic [7:0] LANE_STATUS = 8'h0C;
  localparam logic [7:0] LANE_EDGE_1N = 8'h10;
  localparam logic [7:0] LANE_EDGE_MR = 8'h14;
  localparam logic [7:0] LANE_PHASE = 8'h18;
  localparam logic [7:0] LANE_HOST_ERR = 8'h40;
  localparam logic [7:0] LANE_DRAM_ERR = 8'h60;
  localparam logic [7:0] LANE_TABLE = 8'h80;

endpackage
