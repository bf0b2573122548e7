// Capture FIFO from one strobe into the core clock
//
// The strobe writes an entry on every edge and the core reads one on every
// edge. Once the synchronized write pointer has advanced by 15 to 17 entries
// over a window of 16 core cycles, we set the read pointer one entry behind
// it, so that the data of strobe cycle n is in read_data after core edge n+3.
// A pointer distance two or more entries away from that raises slip, and one
// entry away raises near. The lowest pointer bit is also sampled on the
// falling edge, and with the falling crossing edge the pointer as that sampler
// saw it drives the window, centring and slip.
module lane_capture_fifo (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       async_rst_n,
  input  logic       strobe,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic [7:0] strobe_data,
  input  logic       recentre,
  input  logic       crossing_edge,
  output logic [7:0] read_data,
  output logic       centred,
  output logic       slip,
  output logic       near,
  output logic       held_edge,
  output logic       half,
  output logic       changed
);

  // Strobe clock and reset
  logic strobe_clk;
  logic strobe_rst_n;

  cell_clock_mux2 u_clock_mux (
    .clk0(strobe),
    .clk1(scan_clk),
    .sel(scan_mode),
    .clk_out(strobe_clk)
  );

  cell_reset_sync u_reset_sync (
    .clk(strobe_clk),
    .arst_n(async_rst_n),
    .scan_mode(scan_mode),
    .rst_n(strobe_rst_n)
  );

  // Write side
  logic [2:0] write_pointer;
  logic [2:0] write_next;
  logic [2:0] write_gray;
  logic [7:0] entries [8];

  assign write_next = write_pointer + 3'd1;

  always_ff @(posedge strobe_clk) begin
    if (!strobe_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[2:1]};
    end
  end

  always_ff @(posedge strobe_clk) begin
    entries[write_pointer] <= strobe_data;
  end

  // Pointer synchronizers
  logic [2:0] synced_gray;
  logic [2:0] synced_pointer;

  for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_sync
    cell_sync u_sync (
      .clk(core_clk),
      .rst_n(async_rst_n),
      .d(write_gray[bit_index]),
      .q(synced_gray[bit_index])
    );
  end

  // Falling sample of the lowest bit, retimed twice on the rising edge. The
  // stage passes QN, so the retimed bit is inverted and resets to 1.
  logic falling_qn;
  logic falling_retimed_n;
  logic rising_pointer_0;

  cell_sync_falling u_sync_falling (
    .clk(core_clk),
    .d(write_pointer[0]),
    .qn(falling_qn)
  );

  cell_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync_retime (
    .clk(core_clk),
    .rst_n(async_rst_n),
    .d(falling_qn),
    .q(falling_retimed_n)
  );

  // Rising sample less the half-period difference
  logic [2:0] rising_pointer;
  logic       difference;

  assign rising_pointer[2] = synced_gray[2];
  assign rising_pointer[1] = synced_gray[2] ^ synced_gray[1];
  assign rising_pointer_0 = synced_gray[2] ^ synced_gray[1] ^ synced_gray[0];
  assign rising_pointer[0] = rising_pointer_0;
  assign difference = rising_pointer_0 ^ ~falling_retimed_n;

  // Edge latched at the start of each centring window
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_edge <= 1'b0;
    end else if (recentre) begin
      held_edge <= crossing_edge;
    end
  end

  assign synced_pointer = rising_pointer - {2'd0, held_edge & difference};

  // Half bit and its changes
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      half <= 1'b0;
      changed <= 1'b0;
    end else begin
      half <= difference;
      changed <= half ^ difference;
    end
  end

  // Advance over a 16-cycle window
  logic [2:0] last_pointer;
  logic [2:0] advance;
  logic [3:0] window_count;
  logic [6:0] window_sum;
  logic [6:0] window_total;
  logic       window_good;

  assign window_total = window_sum + {4'd0, advance};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_pointer <= '0;
      advance <= '0;
      window_count <= '0;
      window_sum <= '0;
      window_good <= 1'b0;
    end else begin
      last_pointer <= synced_pointer;
      advance <= synced_pointer - last_pointer;
      if (recentre) begin
        window_count <= '0;
        window_sum <= '0;
        window_good <= 1'b0;
      end else begin
        window_count <= window_count + 4'd1;
        if (window_count == 4'd15) begin
          window_sum <= '0;
          window_good <= window_total >= 7'd15 && window_total <= 7'd17;
        end else begin
          window_sum <= window_total;
          window_good <= 1'b0;
        end
      end
    end
  end

  // Read side
  logic [2:0] read_pointer;
  logic [2:0] distance;

  assign distance = synced_pointer - read_pointer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      centred <= 1'b0;
      slip <= 1'b0;
      near <= 1'b0;
      read_data <= '0;
    end else begin
      read_data <= entries[read_pointer];
      slip <= centred && distance > 3'd2;
      near <= centred && (distance == 3'd0 || distance == 3'd2);
      if (recentre) begin
        centred <= 1'b0;
        read_pointer <= read_pointer + 3'd1;
      end else if (window_good && !centred) begin
        centred <= 1'b1;
        read_pointer <= synced_pointer;
      end else begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

endmodule
