// Top register file, lane register master and the core half of the bridge.
// A request seen through the synchronizer is captured and decoded. Top
// registers answer at once, lane registers over the cfg_ bus a fixed number of
// edges later, and ack is raised with the answer held until req falls. After
// either reset we wait for req to be low before taking a request, so an access
// is never repeated or invented.
module top_registers
  import mrdb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            core_rst_n,
  input  logic            apb_rst_n,
  input  logic            request,
  input  logic [11:2]     request_address,
  input  logic            request_write,
  input  logic [15:0]     request_wdata,
  output logic            acknowledge,
  output logic [31:0]     response_rdata,
  output logic            response_error,
  output logic [7:0]      cfg_sel,
  output logic            cfg_write,
  output logic [7:0]      cfg_addr,
  output logic [15:0]     cfg_wdata,
  input  logic [7:0][15:0] cfg_rdata,
  input  logic [7:0]      cfg_err,
  input  logic            discard,
  input  logic [7:0]      fifo_slip,
  input  logic            mode_in_use,
  input  logic            switching,
  input  logic            ready,
  input  logic            recentred,
  output logic            requested_mr,
  output logic            recentre_request,
  output logic [5:0]      write_latency_1n,
  output logic [5:0]      read_latency_1n,
  output logic [5:0]      write_latency_mr,
  output logic [5:0]      read_latency_mr
);

  // The lane launches its answer two edges after it samples cfg_sel, which is
  // one edge after we raise it, and we sample one edge later.
  localparam logic [1:0] LANE_ANSWER = 2'(LANE_CFG_LATENCY + 1);

  // Crossings from the APB side
  logic request_seen;
  logic apb_alive;

  cell_sync u_req_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  cell_sync u_apb_alive_sync (
    .clk(clk),
    .rst_n(apb_rst_n),
    .d(1'b1),
    .q(apb_alive)
  );

  // Captured request
  // The APB side holds these while req is high, so they are stable by the
  // time req has passed the synchronizer.
  logic [11:2] address_q;
  logic write_q;
  logic [15:0] wdata_q;

  // Bridge sequence
  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    DECODE,
    LANE,
    ANSWER
  } state_t;

  state_t state_q;
  logic [1:0] wait_q;
  logic [7:0] lane_q;
  logic lane_window;
  logic [7:0] lane_decoded;
  logic top_hit;
  logic [31:0] top_rdata;
  logic [15:0] lane_rdata;
  logic lane_error;
  logic clk_ctrl_q;
  logic slip_q;
  logic recentred_q;
  logic [5:0] write_latency_1n_q;
  logic [5:0] read_latency_1n_q;
  logic [5:0] write_latency_mr_q;
  logic [5:0] read_latency_mr_q;
  logic [15:0] discards_q;
  logic [7:0] fifo_slip_q;
  logic top_write;

  assign lane_window = address_q[11] ^ address_q[10];
  assign lane_decoded = 8'(1) << {address_q[11], address_q[9:8]};

  always_ff @(posedge clk) begin
    if (state_q == IDLE && request_seen) begin
      address_q <= request_address;
      write_q <= request_write;
      wdata_q <= request_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !apb_alive) begin
      state_q <= WAIT_LOW;
      acknowledge <= 1'b0;
      cfg_sel <= '0;
      wait_q <= '0;
    end else begin
      cfg_sel <= '0;
      case (state_q)
        WAIT_LOW: begin
          if (!request_seen) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state_q <= DECODE;
          end
        end
        DECODE: begin
          if (lane_window) begin
            cfg_sel <= lane_decoded;
            wait_q <= '0;
            state_q <= LANE;
          end else begin
            acknowledge <= 1'b1;
            state_q <= ANSWER;
          end
        end
        LANE: begin
          if (wait_q == LANE_ANSWER) begin
            acknowledge <= 1'b1;
            state_q <= ANSWER;
          end else begin
            wait_q <= wait_q + 2'd1;
          end
        end
        ANSWER: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= WAIT_LOW;
        end
      endcase
    end
  end

  // Lane access
  always_ff @(posedge clk) begin
    if (state_q == DECODE && lane_window) begin
      lane_q <= lane_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (state_q == DECODE && lane_window) begin
      cfg_write <= write_q;
      cfg_addr <= {address_q[7:2], 2'b00};
      cfg_wdata <= wdata_q;
    end
  end

  always_comb begin
    lane_rdata = '0;
    lane_error = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      lane_rdata = lane_rdata | ({16{lane_q[lane]}} & cfg_rdata[lane]);
      lane_error = lane_error | (lane_q[lane] & cfg_err[lane]);
    end
  end

  // Answer
  // A read with an error, and every write, answers 0.
  always_ff @(posedge clk) begin
    if (state_q == DECODE && !lane_window) begin
      response_error <= ~top_hit;
      response_rdata <= (top_hit && !write_q) ? top_rdata : '0;
    end
    if (state_q == LANE && wait_q == LANE_ANSWER) begin
      response_error <= lane_error;
      response_rdata <= (lane_error || write_q) ? '0 : {16'b0, lane_rdata};
    end
  end

  // Top registers
  assign top_write = (state_q == DECODE) && !lane_window && write_q;

  always_comb begin
    top_hit = 1'b1;
    top_rdata = '0;
    case ({address_q[11:2], 2'b00})
      REG_ID: top_rdata = ID_VALUE;
      REG_CLK_CTRL: top_rdata = {31'b0, clk_ctrl_q};
      REG_STATUS: top_rdata = {27'b0, recentred_q, slip_q, ready, switching, mode_in_use};
      REG_LAT_1N: top_rdata = {18'b0, read_latency_1n_q, 2'b00, write_latency_1n_q};
      REG_LAT_MR: top_rdata = {18'b0, read_latency_mr_q, 2'b00, write_latency_mr_q};
      REG_DISCARDS: top_rdata = {16'b0, discards_q};
      default: top_hit = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_ctrl_q <= 1'b0;
      slip_q <= 1'b0;
      recentred_q <= 1'b0;
      recentre_request <= 1'b0;
      write_latency_1n_q <= LAT_RESET[5:0];
      read_latency_1n_q <= LAT_RESET[13:8];
      write_latency_mr_q <= LAT_RESET[5:0];
      read_latency_mr_q <= LAT_RESET[13:8];
      discards_q <= '0;
      fifo_slip_q <= '0;
    end else begin
      fifo_slip_q <= fifo_slip;

      if (top_write && address_q == REG_CLK_CTRL[11:2]) begin
        clk_ctrl_q <= wdata_q[0];
      end
      recentre_request <= top_write && address_q == REG_CLK_CTRL[11:2] && wdata_q[1];

      if (recentred) begin
        recentred_q <= 1'b1;
      end else if (top_write && address_q == REG_STATUS[11:2] && wdata_q[4]) begin
        recentred_q <= 1'b0;
      end

      // Slip stays set while any lane still reports one
      if (top_write && address_q == REG_STATUS[11:2] && wdata_q[3]) begin
        slip_q <= |fifo_slip_q;
      end else begin
        slip_q <= slip_q | |fifo_slip_q;
      end

      if (top_write && address_q == REG_LAT_1N[11:2]) begin
        write_latency_1n_q <= wdata_q[5:0];
        read_latency_1n_q <= wdata_q[13:8];
      end
      if (top_write && address_q == REG_LAT_MR[11:2]) begin
        write_latency_mr_q <= wdata_q[5:0];
        read_latency_mr_q <= wdata_q[13:8];
      end

      // A clear wins over a discard on the same edge
      if (top_write && address_q == REG_DISCARDS[11:2]) begin
        discards_q <= '0;
      end else if (discard && discards_q != '1) begin
        discards_q <= discards_q + 16'd1;
      end
    end
  end

  assign requested_mr = clk_ctrl_q;
  assign write_latency_1n = write_latency_1n_q;
  assign read_latency_1n = read_latency_1n_q;
  assign write_latency_mr = write_latency_mr_q;
  assign read_latency_mr = read_latency_mr_q;

endmodule
