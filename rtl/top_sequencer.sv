// Command decoder and burst sequencer.
// The command word is registered and decoded, and an accepted command is put
// into the delay line of its direction at the stage given by WL or RL of the
// mode in use, so it leaves the line a fixed number of edges after the command.
// A short line behind it carries the burst's channel and tag, and each event of
// the burst (rank flag, SRAM writes and reads, return queue entry) is taken
// from its own stage of that line.
module top_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  // Bits 10:0 of the command word are reserved and never read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]     cmd_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic            accept_enable,
  input  logic            mode_mr,
  input  logic [5:0]      write_latency_1n,
  input  logic [5:0]      read_latency_1n,
  input  logic [5:0]      write_latency_mr,
  input  logic [5:0]      read_latency_mr,
  output logic            discard,
  output logic [1:0][2:0] rank_write,
  output logic [1:0][2:0] rank_read,
  output logic [1:0][1:0] write_buffer_write_enable,
  output logic [1:0][5:0] write_buffer_write_address,
  output logic [1:0][1:0] write_buffer_read_enable,
  output logic [1:0][5:0] write_buffer_read_address,
  output logic [1:0][1:0] read_buffer_write_enable,
  output logic [1:0][5:0] read_buffer_write_address,
  output logic            return_push,
  output logic            return_channel,
  output logic [5:0]      return_tag,
  output logic            busy
);

  localparam int LINE_DEPTH = 64;

  // Stages of the fixed lines that start each event. A write burst leaves its
  // delay line at edge c+WL+1 and enters the fixed line one edge later, a read
  // burst at c+RL+1 and one edge later.
  localparam int WRITE_FIXED_DEPTH = 7;
  localparam int WRITE_RANK_STAGE = 1;
  localparam int WRITE_STORE_STAGE = 3;
  localparam int WRITE_LOAD_STAGE = 4;
  localparam int WRITE_LOAD_SECOND_1N = 5;
  localparam int WRITE_LOAD_SECOND_MR = 6;
  localparam int READ_FIXED_DEPTH = 8;
  localparam int READ_RANK_STAGE = 1;
  localparam int READ_STORE_STAGE = 5;
  localparam int READ_STORE_SECOND_1N = 6;
  localparam int READ_STORE_SECOND_MR = 7;
  localparam int READ_RETURN_STAGE = 6;

  // Command register
  logic [15:11] command_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= '0;
    end else begin
      command_q <= cmd_word[15:11];
    end
  end

  // Decode and accept
  logic command_valid;
  logic command_accepted;
  logic [3:0] write_command_q;
  logic [3:0] read_command_q;
  logic discard_q;

  assign command_valid = command_q[15];
  assign command_accepted = command_valid & accept_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_command_q <= '0;
      read_command_q <= '0;
      discard_q <= 1'b0;
    end else begin
      write_command_q <= {command_accepted & command_q[14], command_q[13:11]};
      read_command_q <= {command_accepted & ~command_q[14], command_q[13:11]};
      discard_q <= command_valid & ~accept_enable;
    end
  end

  assign discard = discard_q;

  // Insert positions
  // A command decoded at edge c+1 is inserted at edge c+2 into stage L-1, so
  // it reaches stage 0 at edge c+L+1.
  logic [5:0] write_latency;
  logic [5:0] read_latency;
  logic [LINE_DEPTH-1:0] write_insert_q;
  logic [LINE_DEPTH-1:0] read_insert_q;

  assign write_latency = mode_mr ? write_latency_mr : write_latency_1n;
  assign read_latency = mode_mr ? read_latency_mr : read_latency_1n;

  always_ff @(posedge clk) begin
    write_insert_q <= LINE_DEPTH'(1) << (write_latency - 6'd1);
    read_insert_q <= LINE_DEPTH'(1) << (read_latency - 6'd1);
  end

  // Delay lines
  // Entries are {valid, channel, rank}. Stages above the insert position stay
  // empty while the latency is constant, so the insert overwrites whatever
  // shifts into its stage.
  logic [LINE_DEPTH-1:0][3:0] write_line_q;
  logic [LINE_DEPTH-1:0][3:0] read_line_q;
  logic [LINE_DEPTH-1:0][3:0] write_line_shifted;
  logic [LINE_DEPTH-1:0][3:0] read_line_shifted;

  assign write_line_shifted = {4'b0, write_line_q[LINE_DEPTH-1:1]};
  assign read_line_shifted = {4'b0, read_line_q[LINE_DEPTH-1:1]};

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < LINE_DEPTH; stage++) begin
      if (!rst_n) begin
        write_line_q[stage] <= '0;
        read_line_q[stage] <= '0;
      end else begin
        write_line_q[stage] <= write_insert_q[stage] ? write_command_q : write_line_shifted[stage];
        read_line_q[stage] <= read_insert_q[stage] ? read_command_q : read_line_shifted[stage];
      end
    end
  end

  // Tags and fixed lines
  // Burst k of a channel and direction gets tag k mod 64. Entries are
  // {valid, channel, tag}, and the write rank rides alongside up to its stage.
  logic [1:0][5:0] write_tag_q;
  logic [1:0][5:0] read_tag_q;
  logic [WRITE_FIXED_DEPTH-1:0][7:0] write_fixed_q;
  logic [WRITE_RANK_STAGE:0][1:0] write_rank_q;
  logic [READ_FIXED_DEPTH-1:0][7:0] read_fixed_q;
  logic write_leaving;
  logic write_leaving_channel;
  logic read_leaving;
  logic read_leaving_channel;

  assign write_leaving = write_line_q[0][3];
  assign write_leaving_channel = write_line_q[0][2];
  assign read_leaving = read_line_q[0][3];
  assign read_leaving_channel = read_line_q[0][2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_tag_q <= '0;
      read_tag_q <= '0;
      write_fixed_q <= '0;
      write_rank_q <= '0;
      read_fixed_q <= '0;
    end else begin
      write_fixed_q <= {write_fixed_q[WRITE_FIXED_DEPTH-2:0],
                        write_leaving, write_leaving_channel, write_tag_q[write_leaving_channel]};
      write_rank_q <= {write_rank_q[WRITE_RANK_STAGE-1:0], write_line_q[0][1:0]};
      read_fixed_q <= {read_fixed_q[READ_FIXED_DEPTH-2:0],
                       read_leaving, read_leaving_channel, read_tag_q[read_leaving_channel]};
      if (write_leaving) begin
        write_tag_q[write_leaving_channel] <= write_tag_q[write_leaving_channel] + 6'd1;
      end
      if (read_leaving) begin
        read_tag_q[read_leaving_channel] <= read_tag_q[read_leaving_channel] + 6'd1;
      end
    end
  end

  // Event stages
  logic [3:0] write_rank_entry;
  logic [7:0] write_store_entry;
  logic [7:0] write_load_entry;
  logic [7:0] write_load_second_entry;
  logic [3:0] read_rank_entry;
  logic [7:0] read_store_entry;
  logic [7:0] read_store_second_entry;
  logic [7:0] read_return_entry;

  assign write_rank_entry = {write_fixed_q[WRITE_RANK_STAGE][7:6], write_rank_q[WRITE_RANK_STAGE]};
  assign write_store_entry = write_fixed_q[WRITE_STORE_STAGE];
  assign write_load_entry = write_fixed_q[WRITE_LOAD_STAGE];
  assign write_load_second_entry = mode_mr ? write_fixed_q[WRITE_LOAD_SECOND_MR]
                                           : write_fixed_q[WRITE_LOAD_SECOND_1N];
  assign read_rank_entry = read_line_q[READ_RANK_STAGE];
  assign read_store_entry = read_fixed_q[READ_STORE_STAGE];
  assign read_store_second_entry = mode_mr ? read_fixed_q[READ_STORE_SECOND_MR]
                                           : read_fixed_q[READ_STORE_SECOND_1N];
  assign read_return_entry = read_fixed_q[READ_RETURN_STAGE];

  // Per-channel controls
  // Word 0 of one burst and word 1 of another never meet on one channel while
  // the command spacing holds, so each control takes whichever word is due.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic write_rank_hit;
    logic read_rank_hit;
    logic write_store_hit;
    logic write_store_second_hit;
    logic write_load_hit;
    logic write_load_second_hit;
    logic read_store_hit;
    logic read_store_second_hit;
    logic [5:0] write_store_tag;
    logic [5:0] write_load_tag;
    logic [5:0] read_store_tag;

    assign write_rank_hit = write_rank_entry[3] & (write_rank_entry[2] == channel);
    assign read_rank_hit = read_rank_entry[3] & (read_rank_entry[2] == channel);
    assign write_store_hit = write_store_entry[7] & (write_store_entry[6] == channel);
    assign write_store_second_hit = write_load_entry[7] & (write_load_entry[6] == channel);
    assign write_load_hit = write_load_entry[7] & (write_load_entry[6] == channel);
    assign write_load_second_hit = write_load_second_entry[7]
                                   & (write_load_second_entry[6] == channel);
    assign read_store_hit = read_store_entry[7] & (read_store_entry[6] == channel);
    assign read_store_second_hit = read_store_second_entry[7]
                                   & (read_store_second_entry[6] == channel);

    assign write_store_tag = write_store_hit ? write_store_entry[5:0] : write_load_entry[5:0];
    assign write_load_tag = write_load_hit ? write_load_entry[5:0] : write_load_second_entry[5:0];
    assign read_store_tag = read_store_hit ? read_store_entry[5:0] : read_store_second_entry[5:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rank_write[channel] <= '0;
        rank_read[channel] <= '0;
        write_buffer_write_enable[channel] <= '0;
        write_buffer_read_enable[channel] <= '0;
        read_buffer_write_enable[channel] <= '0;
      end else begin
        rank_write[channel] <= {write_rank_hit, write_rank_entry[1:0]};
        rank_read[channel] <= {read_rank_hit, read_rank_entry[1:0]};
        write_buffer_write_enable[channel][0] <= (write_store_hit | write_store_second_hit)
                                                 & ~write_store_tag[0];
        write_buffer_write_enable[channel][1] <= (write_store_hit | write_store_second_hit)
                                                 & write_store_tag[0];
        write_buffer_read_enable[channel][0] <= (write_load_hit | write_load_second_hit)
                                                & ~write_load_tag[0];
        write_buffer_read_enable[channel][1] <= (write_load_hit | write_load_second_hit)
                                                & write_load_tag[0];
        read_buffer_write_enable[channel][0] <= (read_store_hit | read_store_second_hit)
                                                & ~read_store_tag[0];
        read_buffer_write_enable[channel][1] <= (read_store_hit | read_store_second_hit)
                                                & read_store_tag[0];
      end
    end

    // Addresses hold while idle to keep the SRAM pins quiet
    always_ff @(posedge clk) begin
      if (write_store_hit | write_store_second_hit) begin
        write_buffer_write_address[channel] <= {write_store_tag[5:1], ~write_store_hit};
      end
      if (write_load_hit | write_load_second_hit) begin
        write_buffer_read_address[channel] <= {write_load_tag[5:1], ~write_load_hit};
      end
      if (read_store_hit | read_store_second_hit) begin
        read_buffer_write_address[channel] <= {read_store_tag[5:1], ~read_store_hit};
      end
    end
  end

  // Return queue entry
  assign return_push = read_return_entry[7];
  assign return_channel = read_return_entry[6];
  assign return_tag = read_return_entry[5:0];

  // Busy
  // The OR over every stage is split over two edges. The switch control waits
  // far longer than that after busy falls, so the lag does no harm.
  logic [LINE_DEPTH-1:0] write_line_valid;
  logic [LINE_DEPTH-1:0] read_line_valid;
  logic [WRITE_FIXED_DEPTH-1:0] write_fixed_valid;
  logic [READ_FIXED_DEPTH-1:0] read_fixed_valid;
  logic [3:0] busy_part_q;
  logic busy_q;

  always_comb begin
    for (int stage = 0; stage < LINE_DEPTH; stage++) begin
      write_line_valid[stage] = write_line_q[stage][3];
      read_line_valid[stage] = read_line_q[stage][3];
    end
    for (int stage = 0; stage < WRITE_FIXED_DEPTH; stage++) begin
      write_fixed_valid[stage] = write_fixed_q[stage][7];
    end
    for (int stage = 0; stage < READ_FIXED_DEPTH; stage++) begin
      read_fixed_valid[stage] = read_fixed_q[stage][7];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_part_q <= '0;
      busy_q <= 1'b0;
    end else begin
      busy_part_q[0] <= |write_line_valid;
      busy_part_q[1] <= |read_line_valid;
      busy_part_q[2] <= |write_fixed_valid | |read_fixed_valid
                        | write_command_q[3] | read_command_q[3];
      busy_part_q[3] <= |write_buffer_write_enable | |write_buffer_read_enable
                        | |read_buffer_write_enable;
      busy_q <= |busy_part_q;
    end
  end

  assign busy = busy_q;

endmodule
