// ============================================================================
// lane_rx_align.sv   Block select and sync header lock
// ============================================================================

module lane_rx_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] rx_data,
  output logic [65:0] block,
  output logic        block_valid,
  output logic        locked
);

  localparam int LOCK_HEADERS   = 64;
  localparam int WINDOW_HEADERS = 64;
  localparam int LOSS_HEADERS   = 16;
  localparam int LAST_OFFSET    = 65;

  // A new offset reaches the header check through the select registers and
  // the coarse and fine stages, so the three headers still in them are skipped
  // after a slip.
  localparam int SLIP_WAIT = 3;

  // ---------------------------------------------------------------------------
  // Window of two words
  // ---------------------------------------------------------------------------
  logic [65:0]  word_q;
  logic [65:0]  previous_q;
  logic [139:0] window;

  always_ff @(posedge clk) begin
    word_q     <= rx_data;
    previous_q <= word_q;
  end

  // bit 0 is the earliest bit on the line, padded for the last coarse step
  assign window = {8'd0, word_q, previous_q};

  // ---------------------------------------------------------------------------
  // Select
  // ---------------------------------------------------------------------------
  // The offset is decoded into one-hot selects of 8-bit and 1-bit steps. The
  // select registers carry the wide fan-out, so the lock logic sees a lightly
  // loaded offset.
  logic [6:0]  offset_q;
  logic [8:0]  coarse_select_q;
  logic [7:0]  fine_select_early_q;
  logic [7:0]  fine_select_q;
  logic [72:0] coarse;
  logic [72:0] coarse_q;
  logic [65:0] fine;
  logic [65:0] aligned_q;

  always_ff @(posedge clk) begin
    coarse_select_q     <= 9'(1) << offset_q[6:3];
    fine_select_early_q <= 8'(1) << offset_q[2:0];
  end

  // coarse step of 8 bits
  always_comb begin
    coarse = '0;
    for (int k = 0; k < 9; k++) begin
      coarse = coarse | (window[8 * k +: 73] & {73{coarse_select_q[k]}});
    end
  end

  always_ff @(posedge clk) begin
    coarse_q      <= coarse;
    fine_select_q <= fine_select_early_q;
  end

  // fine step of 1 bit
  always_comb begin
    fine = '0;
    for (int k = 0; k < 8; k++) begin
      fine = fine | (coarse_q[k +: 66] & {66{fine_select_q[k]}});
    end
  end

  always_ff @(posedge clk) begin
    aligned_q <= fine;
  end

  // ---------------------------------------------------------------------------
  // Header lock
  // ---------------------------------------------------------------------------
  logic       header_good;
  logic       locked_q;
  logic [5:0] good_count_q;
  logic [5:0] header_count_q;
  logic [3:0] bad_count_q;
  logic [1:0] slip_wait_q;
  logic [6:0] next_offset;

  assign header_good = aligned_q[0] ^ aligned_q[1];
  assign next_offset = (offset_q == 7'(LAST_OFFSET)) ? 7'd0 : offset_q + 7'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked_q       <= 1'b0;
      good_count_q   <= '0;
      header_count_q <= '0;
      bad_count_q    <= '0;
      slip_wait_q    <= '0;
      offset_q       <= '0;
    end else if (slip_wait_q != 2'd0) begin
      slip_wait_q <= slip_wait_q - 2'd1;
    end else if (!locked_q) begin
      // hunting
      if (!header_good) begin
        good_count_q <= '0;
        slip_wait_q  <= 2'(SLIP_WAIT);
        offset_q     <= next_offset;
      end else if (good_count_q == 6'(LOCK_HEADERS - 1)) begin
        locked_q       <= 1'b1;
        good_count_q   <= '0;
        header_count_q <= '0;
        bad_count_q    <= '0;
      end else begin
        good_count_q <= good_count_q + 6'd1;
      end
    end else begin
      // locked
      if (!header_good && bad_count_q == 4'(LOSS_HEADERS - 1)) begin
        locked_q    <= 1'b0;
        slip_wait_q <= 2'(SLIP_WAIT);
        offset_q    <= next_offset;
      end else if (header_count_q == 6'(WINDOW_HEADERS - 1)) begin
        header_count_q <= '0;
        bad_count_q    <= '0;
      end else begin
        header_count_q <= header_count_q + 6'd1;
        bad_count_q    <= bad_count_q + {3'd0, !header_good};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output
  // ---------------------------------------------------------------------------
  // Only blocks with a good header while locked go on
  always_ff @(posedge clk) begin
    block <= aligned_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= locked_q && header_good;
    end
  end

  assign locked = locked_q;

endmodule
