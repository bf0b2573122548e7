// Clock switch control.
// When CLK_CTRL names the other mode, commands are refused and we wait until
// the sequencer and return queue have been idle long enough for the lanes to
// send their last UIs. The lanes get a recentre pulse, the core clock mux is
// moved, and once it has settled the lanes get the new mode and a second
// recentre pulse. Commands are accepted again once every lane reports its
// FIFOs centred. A re-centring request runs the same sequence without moving
// the mux.
module top_switch (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       requested_mr,
  input  logic       recentre_request,
  input  logic       busy,
  input  logic [7:0] fifo_ready,
  output logic       select_mr,
  output logic       mode_mr,
  output logic       recentre,
  output logic       switching,
  output logic       ready,
  output logic       accept_enable,
  output logic       recentred
);

  // Counts in core edges
  // A lane can still hold a write burst for its largest write alignment (92
  // cycles at ALIGN_DEPTH 96) plus its output stages after the top is idle.
  localparam logic [6:0] DRAIN_CYCLES = 7'd100;
  // We recentre the lanes before the mux moves and again after it, because a
  // FIFO still centred when the clock changes under it flags a slip, and one
  // whose window spans the gap between the clocks can centre at the wrong
  // rate. The two pulses are 13 edges apart, less than the 16-edge window, so
  // no FIFO centres between them. The mux itself needs two or three edges of
  // the old clock, and the muxed clock pauses while neither branch is on.
  localparam logic [6:0] RECENTRE_LEAD = 7'd4;
  localparam logic [6:0] MUX_CYCLES = 7'd8;
  // A lane drops fifo_ready a few edges after recentre or reset.
  localparam logic [6:0] SETTLE_CYCLES = 7'd8;

  typedef enum logic [1:0] {
    CENTRE,
    RUN,
    DRAIN,
    MOVE
  } state_t;

  state_t state_q;
  logic [6:0] count_q;
  logic [7:0] fifo_ready_q;
  logic all_ready;
  logic pending_q;
  logic asked_q;
  logic target_mr_q;
  logic seen_low_q;

  // Request pending until the next drain starts
  // A drain that starts takes the request of its own cycle too, because a
  // CLK_CTRL write of 0x3 from 1N changes the mode and asks for a re-centring
  // at the same edge, and must make exactly one switch.
  logic start;

  assign start = state_q == RUN && (requested_mr != mode_mr || pending_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (start) begin
      pending_q <= 1'b0;
    end else if (recentre_request) begin
      pending_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_ready_q <= '0;
    end else begin
      fifo_ready_q <= fifo_ready;
    end
  end

  assign all_ready = &fifo_ready_q;

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= CENTRE;
      count_q <= SETTLE_CYCLES;
      select_mr <= 1'b0;
      mode_mr <= 1'b0;
      recentre <= 1'b0;
      switching <= 1'b0;
      ready <= 1'b0;
      asked_q <= 1'b0;
      target_mr_q <= 1'b0;
      seen_low_q <= 1'b0;
      recentred <= 1'b0;
    end else begin
      recentre <= 1'b0;
      recentred <= 1'b0;
      case (state_q)
        CENTRE: begin
          // A lane's ready from before the pulse must not end the wait
          if (!all_ready) begin
            seen_low_q <= 1'b1;
          end
          if (count_q != '0) begin
            count_q <= count_q - 7'd1;
          end else if (all_ready && seen_low_q) begin
            ready <= 1'b1;
            switching <= 1'b0;
            recentred <= asked_q;
            asked_q <= 1'b0;
            state_q <= RUN;
          end
        end
        RUN: begin
          if (start) begin
            asked_q <= pending_q | recentre_request;
            target_mr_q <= requested_mr;
            switching <= 1'b1;
            count_q <= DRAIN_CYCLES;
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (busy) begin
            count_q <= DRAIN_CYCLES;
          end else if (count_q != '0) begin
            recentre <= count_q == RECENTRE_LEAD;
            count_q <= count_q - 7'd1;
          end else begin
            select_mr <= target_mr_q;
            ready <= 1'b0;
            count_q <= MUX_CYCLES;
            state_q <= MOVE;
          end
        end
        MOVE: begin
          if (count_q != '0) begin
            count_q <= count_q - 7'd1;
          end else begin
            mode_mr <= select_mr;
            recentre <= 1'b1;
            seen_low_q <= 1'b0;
            count_q <= SETTLE_CYCLES;
            state_q <= CENTRE;
          end
        end
        default: begin
          state_q <= CENTRE;
        end
      endcase
    end
  end

  // A CLK_CTRL write to the other mode stops accepting from the next edge on
  assign accept_enable = ready & ~switching & (requested_mr == mode_mr);

endmodule
