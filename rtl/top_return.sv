// Return queue and read scheduler of the read SRAMs.
// A read burst enters the queue in command order at the first edge on which
// its word 0 may be read, after its word 1 has been written. The head burst is
// read over two consecutive edges, word 0 then word 1, and the next one starts
// no earlier than the edge after, so a read that follows another by one cycle
// is held for one cycle.
module top_return (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            push,
  input  logic            push_channel,
  input  logic [5:0]      push_tag,
  output logic [1:0][1:0] read_enable,
  output logic [1:0][5:0] read_address,
  output logic            busy
);

  localparam int QUEUE_DEPTH = 4;

  // Queue of {channel, tag}
  logic [QUEUE_DEPTH-1:0][6:0] queue_q;
  logic [1:0] write_pointer_q;
  logic [1:0] read_pointer_q;
  logic [2:0] count_q;
  logic [6:0] head;
  logic queue_write;
  logic pop;
  logic second_q;
  logic [6:0] current_q;

  assign head = queue_q[read_pointer_q];
  assign pop = ~second_q & (count_q != '0);

  // The queue never fills while reads keep two cycles apart on average. A
  // burst pushed into a full queue is dropped rather than let the pointers pass.
  assign queue_write = push & (count_q != 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue_q[write_pointer_q] <= {push_channel, push_tag};
    end
    if (pop) begin
      current_q <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      second_q <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer_q <= write_pointer_q + 2'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 2'd1;
      end
      count_q <= count_q + 3'(queue_write) - 3'(pop);
      second_q <= pop;
    end
  end

  // Read controls
  logic issue;
  logic [6:0] issued;

  assign issue = second_q | pop;
  assign issued = second_q ? current_q : head;

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic hit;

    assign hit = issue & (issued[6] == channel);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable[channel] <= '0;
      end else begin
        read_enable[channel][0] <= hit & ~issued[0];
        read_enable[channel][1] <= hit & issued[0];
      end
    end

    always_ff @(posedge clk) begin
      if (hit) begin
        read_address[channel] <= {issued[5:1], second_q};
      end
    end
  end

  assign busy = second_q | (count_q != '0) | |read_enable;

endmodule
