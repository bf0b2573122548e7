// APB completer and the APB half of the register bridge.
// An access is captured and held, and req is raised until the core half
// raises ack with the answer, which completes the access with pready. req then
// falls and we wait for ack to fall before taking the next access. While the
// core is in reset, seen through a synchronizer cleared by core_rst_n, every
// access ends with pslverr and no request is made.
module top_apb_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_rst_n,
  input  logic        core_rst_n,
  // Byte lanes are ignored and no register has more than 16 writable bits.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // Crossings from the core
  logic acknowledge_seen;
  logic core_alive;

  cell_sync u_ack_sync (
    .clk(clk),
    .rst_n(apb_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  cell_sync u_core_alive_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(1'b1),
    .q(core_alive)
  );

  // Access sequence
  typedef enum logic [2:0] {
    IDLE,
    WAIT_ACK,
    REFUSE,
    RESPOND,
    RELEASE
  } state_t;

  state_t state_q;
  logic access_phase;

  assign access_phase = psel & penable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (psel & ~core_alive) begin
            state_q <= REFUSE;
          end else if (psel & ~acknowledge_seen) begin
            request <= 1'b1;
            state_q <= WAIT_ACK;
          end
        end
        WAIT_ACK: begin
          if (~core_alive) begin
            request <= 1'b0;
            state_q <= REFUSE;
          end else if (acknowledge_seen & access_phase) begin
            pready <= 1'b1;
            pslverr <= response_error;
            prdata <= response_rdata;
            state_q <= RESPOND;
          end
        end
        REFUSE: begin
          if (access_phase) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          pready <= 1'b0;
          request <= 1'b0;
          state_q <= RELEASE;
        end
        RELEASE: begin
          if (~acknowledge_seen) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Held access
  always_ff @(posedge clk) begin
    if (state_q == IDLE) begin
      request_address <= paddr[11:2];
      request_write <= pwrite;
      request_wdata <= pwdata[15:0];
    end
  end

endmodule
