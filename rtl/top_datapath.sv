// Staging registers and output selects around the buffer SRAMs
module top_datapath (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [63:0]           write_slice,
  input  logic [1:0][63:0]      channel_read_slice,
  output logic [63:0]           write_word,
  output logic [1:0][63:0]      read_word,
  input  logic [1:0][1:0]       write_buffer_read_enable,
  input  logic [1:0][1:0][63:0] write_buffer_data,
  input  logic [1:0][1:0]       read_buffer_read_enable,
  input  logic [1:0][1:0][63:0] read_buffer_data,
  output logic [1:0][63:0]      channel_write_slice,
  output logic [1:0]            channel_write_valid,
  output logic [63:0]           read_slice,
  output logic                  read_valid
);

  // Staging
  always_ff @(posedge clk) begin
    write_word <= write_slice;
    read_word <= channel_read_slice;
  end

  // Selects follow the SRAM reads by one edge
  logic [1:0][1:0] write_select_q;
  logic [1:0][1:0] read_select_q;
  logic [1:0] write_valid_q;
  logic read_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= '0;
      read_select_q <= '0;
      write_valid_q <= '0;
      read_valid_q <= 1'b0;
    end else begin
      write_select_q <= write_buffer_read_enable;
      read_select_q <= read_buffer_read_enable;
      write_valid_q[0] <= |write_buffer_read_enable[0];
      write_valid_q[1] <= |write_buffer_read_enable[1];
      read_valid_q <= |read_buffer_read_enable;
    end
  end

  // Write word to each channel
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    assign channel_write_slice[channel] =
        ({64{write_select_q[channel][0]}} & write_buffer_data[channel][0])
      | ({64{write_select_q[channel][1]}} & write_buffer_data[channel][1]);
  end

  assign channel_write_valid = write_valid_q;

  // Host read word
  // The SRAM read, this select and the wire to the lanes share one cycle, so
  // no register stands between them.
  assign read_slice = ({64{read_select_q[0][0]}} & read_buffer_data[0][0])
                    | ({64{read_select_q[0][1]}} & read_buffer_data[0][1])
                    | ({64{read_select_q[1][0]}} & read_buffer_data[1][0])
                    | ({64{read_select_q[1][1]}} & read_buffer_data[1][1]);

  assign read_valid = read_valid_q;

endmodule
