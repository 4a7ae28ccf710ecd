// ============================================================================
// lane_elastic.sv   Elastic buffer from rx_clk into core_clk
// ============================================================================

module lane_elastic #(
  parameter int SET_POINT = 6
) (
  // write side, rx_clk
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic [65:0] wr_block,
  input  logic        wr_idle,
  input  logic        wr_valid,
  input  logic        wr_locked,

  // read side, core_clk
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_stop,
  input  logic        rd_dropping,
  output logic [63:0] rd_payload,
  output logic        rd_valid,
  output logic        rd_is_data,
  output logic        rd_is_marker,
  output logic        rd_busy,
  output logic        rd_locked,
  output logic        rd_overflow,
  output logic        rd_idle_deleted,
  output logic        rd_idle_inserted,

  // clock gates
  input  logic        test_enable
);

  localparam int DEPTH = 16;

  // With both pointers moving every cycle, the write level reads WRITE_LAG
  // entries above the level at a core_clk edge and the read level READ_LAG
  // below it (two synchronizer flops, the Gray decode and the level register
  // on each side). The thresholds are moved by these lags, so both sides
  // regulate around the same set point and never act at the same level.
  localparam int WRITE_LAG = 2;
  localparam int READ_LAG  = 3;

  localparam int DELETE_ASSERT = SET_POINT + 1 + WRITE_LAG;
  localparam int DELETE_NEGATE = SET_POINT + WRITE_LAG;
  localparam int INSERT_ASSERT = SET_POINT - 1 - READ_LAG;
  localparam int INSERT_NEGATE = SET_POINT - READ_LAG;

  // After a deletion or an insertion the next decision waits until the own
  // level shows it, so one step is taken at a time. The wait also keeps each
  // toggle level for more than two core_clk cycles.
  localparam int REGULATION_WAIT = 4;
  localparam int OVERFLOW_WAIT   = 4;

  // reset handshake timing
  localparam int CLEAR_LEAD    = 2;
  localparam int REQUEST_DWELL = 6;

  localparam logic [1:0] HEADER_DATA    = 2'b01;
  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_MARKER    = 8'h4B;

  // Only blocks with a good header are written, so an entry keeps a block
  // class in place of the header and the read side needs no type compare.
  localparam logic [1:0] CLASS_DATA    = 2'd0;
  localparam logic [1:0] CLASS_CONTROL = 2'd1;
  localparam logic [1:0] CLASS_IDLE    = 2'd2;
  localparam logic [1:0] CLASS_MARKER  = 2'd3;

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Packed, so that each entry is a plain register on its own gated clock
  logic [DEPTH-1:0][65:0] memory;

  logic       wr_busy_q;
  logic       wr_request_q;
  logic       wr_ack_q;
  logic [4:0] wr_pointer_q;
  logic [4:0] wr_gray_q;

  logic       rd_busy_q;
  logic       rd_request_q;
  logic [4:0] rd_pointer_q;
  logic [4:0] rd_gray_q;

  // ---------------------------------------------------------------------------
  // Crossings into rx_clk
  // ---------------------------------------------------------------------------
  logic       rd_request_at_wr;
  logic [4:0] rd_gray_at_wr;

  logic       dropping_at_wr;

  sync_bit u_sync_rd_request (
    .clk      (wr_clk),
    .data_in  (rd_request_q),
    .data_out (rd_request_at_wr)
  );

  sync_bit u_sync_dropping (
    .clk      (wr_clk),
    .data_in  (rd_dropping),
    .data_out (dropping_at_wr)
  );

  for (genvar i = 0; i < 5; i++) begin : g_sync_rd_gray
    sync_bit u_sync (
      .clk      (wr_clk),
      .data_in  (rd_gray_q[i]),
      .data_out (rd_gray_at_wr[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Reset handshake, write side
  // ---------------------------------------------------------------------------
  // The read side runs every clear as a four-phase handshake: it raises its
  // request, the write side clears its pointer and acknowledges, the read side
  // clears its own pointer and drops the request, and the write side drops
  // its acknowledge. A write reset asks for a clear with its own request. Each
  // side keeps its pointer until the other side is busy, so a running side
  // never sees a pointer jump, and raises its next signal CLEAR_LEAD cycles
  // after the clear, so that the cleared pointer crosses first.
  logic       wr_clear;
  logic [1:0] wr_lead_q;

  assign wr_clear = wr_busy_q && rd_request_at_wr;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_busy_q    <= 1'b1;
      wr_request_q <= 1'b1;
      wr_ack_q     <= 1'b0;
      wr_lead_q    <= '0;
    end else if (!wr_busy_q) begin
      // running
      if (rd_request_at_wr) begin
        wr_busy_q <= 1'b1;
        wr_lead_q <= '0;
      end
    end else if (rd_request_at_wr) begin
      // clearing
      wr_request_q <= 1'b0;
      if (wr_lead_q != 2'(CLEAR_LEAD)) begin
        wr_lead_q <= wr_lead_q + 2'd1;
      end else begin
        wr_ack_q <= 1'b1;
      end
    end else if (wr_ack_q) begin
      // request dropped after the acknowledge
      wr_ack_q  <= 1'b0;
      wr_busy_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Write level and deletion
  // ---------------------------------------------------------------------------
  logic [4:0] rd_pointer_at_wr_q;
  logic [4:0] wr_level_q;
  logic       delete_flag_q;
  logic [1:0] delete_wait_q;
  logic       wr_marker;
  logic [1:0] wr_class;
  logic       wr_full;
  logic       deletable;
  logic       delete_block;
  logic       delete_idle;
  logic       write;
  logic       overflow;

  always_ff @(posedge wr_clk) begin
    rd_pointer_at_wr_q <= gray_to_binary(rd_gray_at_wr);
    wr_level_q         <= wr_pointer_q - rd_pointer_at_wr_q;
  end

  // block class
  assign wr_marker = (wr_block[1:0] == HEADER_CONTROL) && (wr_block[9:2] == TYPE_MARKER);

  always_comb begin
    if (wr_block[1:0] == HEADER_DATA) begin
      wr_class = CLASS_DATA;
    end else if (wr_idle) begin
      wr_class = CLASS_IDLE;
    end else if (wr_marker) begin
      wr_class = CLASS_MARKER;
    end else begin
      wr_class = CLASS_CONTROL;
    end
  end

  assign wr_full = (wr_gray_q == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]});

  // The deskew buffer drops every block it reads while rd_dropping is 1
  // (flushed, or hunting before its marker), and that state ends only with a
  // marker that it reads. A block that arrives while the write side sees
  // rd_dropping at 1, with every marker written so far already read, is
  // therefore dropped too and may be deleted. The read pointer for that test
  // is taken three rx_clk cycles before rd_dropping, more than a core_clk
  // cycle plus both 470 ps crossing bounds, so the view never shows a marker
  // read before rd_dropping can show the hunt that took it.
  logic [4:0] rd_pointer_seen_q;
  logic [4:0] marker_pointer_q;
  logic [4:0] seen_past_marker;
  logic       marker_unread_q;
  logic       marker_passed;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_busy_q) begin
      rd_pointer_seen_q <= '0;
    end else begin
      rd_pointer_seen_q <= rd_pointer_at_wr_q;
    end
  end

  // The view trails the read pointer by at most seven entries and moves two
  // a cycle at most, so seen_past_marker stays 9 or more while the marker is
  // unread and reads 0 to 7 for some cycle once the view has passed it.
  assign seen_past_marker = rd_pointer_seen_q - marker_pointer_q - 5'd1;
  assign marker_passed    = (seen_past_marker < 5'd8);

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_busy_q) begin
      marker_unread_q  <= 1'b0;
      marker_pointer_q <= '0;
    end else if (write && wr_marker) begin
      marker_unread_q  <= 1'b1;
      marker_pointer_q <= wr_pointer_q;
    end else if (marker_passed) begin
      marker_unread_q  <= 1'b0;
    end
  end

  assign deletable    = wr_idle || (dropping_at_wr && !marker_unread_q && !wr_marker);
  assign delete_block = wr_valid && !wr_busy_q && deletable && delete_flag_q && (delete_wait_q == 2'd0);
  assign delete_idle  = delete_block && wr_idle;
  assign write        = wr_valid && !wr_busy_q && !delete_block && !wr_full;
  assign overflow     = wr_valid && !wr_busy_q && !delete_block && wr_full;

  // delete while above the set point, from assert to negate value
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_busy_q) begin
      delete_flag_q <= 1'b0;
    end else if (wr_level_q >= 5'(DELETE_ASSERT)) begin
      delete_flag_q <= 1'b1;
    end else if (wr_level_q <= 5'(DELETE_NEGATE)) begin
      delete_flag_q <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n || wr_busy_q) begin
      delete_wait_q <= '0;
    end else if (delete_block) begin
      delete_wait_q <= 2'(REGULATION_WAIT - 1);
    end else if (delete_wait_q != 2'd0) begin
      delete_wait_q <= delete_wait_q - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Write pointer and storage
  // ---------------------------------------------------------------------------
  logic [4:0] wr_pointer_next;

  assign wr_pointer_next = wr_pointer_q + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer_q <= '0;
      wr_gray_q    <= '0;
    end else if (write) begin
      wr_pointer_q <= wr_pointer_next;
      wr_gray_q    <= binary_to_gray(wr_pointer_next);
    end
  end

  logic [65:0] entry;

  assign entry = {wr_block[65:2], wr_class};

  // gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write && (wr_pointer_q[3:0] == 4'(i));

    clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      memory[i] <= entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Event toggles
  // ---------------------------------------------------------------------------
  logic       delete_toggle_q;
  logic       overflow_toggle_q;
  logic [1:0] overflow_wait_q;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      delete_toggle_q <= 1'b0;
    end else if (delete_idle) begin
      delete_toggle_q <= !delete_toggle_q;
    end
  end

  // Overflows closer than OVERFLOW_WAIT cycles are reported once
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      overflow_toggle_q <= 1'b0;
      overflow_wait_q   <= '0;
    end else if (overflow && overflow_wait_q == 2'd0) begin
      overflow_toggle_q <= !overflow_toggle_q;
      overflow_wait_q   <= 2'(OVERFLOW_WAIT - 1);
    end else if (overflow_wait_q != 2'd0) begin
      overflow_wait_q <= overflow_wait_q - 2'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings into core_clk
  // ---------------------------------------------------------------------------
  logic       wr_request_at_rd;
  logic       wr_ack_at_rd;
  logic [4:0] wr_gray_at_rd;
  logic       locked_at_rd;
  logic       delete_toggle_at_rd;
  logic       overflow_toggle_at_rd;

  sync_bit u_sync_wr_request (
    .clk      (rd_clk),
    .data_in  (wr_request_q),
    .data_out (wr_request_at_rd)
  );

  sync_bit u_sync_wr_ack (
    .clk      (rd_clk),
    .data_in  (wr_ack_q),
    .data_out (wr_ack_at_rd)
  );

  for (genvar i = 0; i < 5; i++) begin : g_sync_wr_gray
    sync_bit u_sync (
      .clk      (rd_clk),
      .data_in  (wr_gray_q[i]),
      .data_out (wr_gray_at_rd[i])
    );
  end

  sync_bit u_sync_locked (
    .clk      (rd_clk),
    .data_in  (wr_locked),
    .data_out (locked_at_rd)
  );

  sync_bit u_sync_delete (
    .clk      (rd_clk),
    .data_in  (delete_toggle_q),
    .data_out (delete_toggle_at_rd)
  );

  sync_bit u_sync_overflow (
    .clk      (rd_clk),
    .data_in  (overflow_toggle_q),
    .data_out (overflow_toggle_at_rd)
  );

  // ---------------------------------------------------------------------------
  // Reset handshake, read side
  // ---------------------------------------------------------------------------
  // An acknowledge is taken only after REQUEST_DWELL cycles of request, so
  // that one left over from the previous clear has crossed back low by then,
  // whatever the length of a core reset.
  logic       rd_clear;
  logic [2:0] rd_dwell_q;
  logic [1:0] rd_lead_q;
  logic       rd_cleared_q;

  assign rd_clear = rd_busy_q && rd_request_q && (rd_dwell_q == 3'(REQUEST_DWELL)) && wr_ack_at_rd;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_busy_q    <= 1'b1;
      rd_request_q <= 1'b1;
      rd_dwell_q   <= '0;
      rd_lead_q    <= '0;
      rd_cleared_q <= 1'b0;
    end else if (!rd_busy_q || !rd_request_q) begin
      // running, or waiting for the acknowledge to drop
      if (wr_request_at_rd) begin
        rd_busy_q    <= 1'b1;
        rd_request_q <= 1'b1;
        rd_dwell_q   <= '0;
        rd_lead_q    <= '0;
        rd_cleared_q <= 1'b0;
      end else if (!wr_ack_at_rd) begin
        rd_busy_q <= 1'b0;
      end
    end else begin
      // requesting
      if (rd_dwell_q != 3'(REQUEST_DWELL)) begin
        rd_dwell_q <= rd_dwell_q + 3'd1;
      end
      if (rd_clear) begin
        rd_cleared_q <= 1'b1;
      end
      if (rd_cleared_q && rd_lead_q != 2'(CLEAR_LEAD)) begin
        rd_lead_q <= rd_lead_q + 2'd1;
      end
      if (rd_lead_q == 2'(CLEAR_LEAD)) begin
        rd_request_q <= 1'b0;
      end
    end
  end

  assign rd_busy = rd_busy_q;

  // ---------------------------------------------------------------------------
  // Read level and idle insertion
  // ---------------------------------------------------------------------------
  logic [4:0] wr_pointer_at_rd_q;
  logic [4:0] rd_level_q;
  logic       insert_flag_q;
  logic [1:0] insert_wait_q;
  logic       filled_q;
  logic       regulate;
  logic       rd_empty;
  logic       can_pop;
  logic       insert_idle;
  logic       pop;

  always_ff @(posedge rd_clk) begin
    wr_pointer_at_rd_q <= gray_to_binary(wr_gray_at_rd);
    rd_level_q         <= wr_pointer_at_rd_q - rd_pointer_q;
  end

  // insert while below the set point, from assert to negate value
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_busy_q) begin
      insert_flag_q <= 1'b0;
    end else if (rd_level_q <= 5'(INSERT_ASSERT)) begin
      insert_flag_q <= 1'b1;
    end else if (rd_level_q >= 5'(INSERT_NEGATE)) begin
      insert_flag_q <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_busy_q) begin
      insert_wait_q <= '0;
    end else if (insert_idle) begin
      insert_wait_q <= 2'(REGULATION_WAIT - 1);
    end else if (insert_wait_q != 2'd0) begin
      insert_wait_q <= insert_wait_q - 2'd1;
    end
  end

  // The first fill up to the set point after busy or a relock is no insertion
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_busy_q || !locked_at_rd) begin
      filled_q <= 1'b0;
    end else if (rd_level_q >= 5'(INSERT_NEGATE)) begin
      filled_q <= 1'b1;
    end
  end

  // Without lock the read side only drains
  assign regulate    = filled_q && locked_at_rd;
  assign rd_empty    = (rd_gray_q == wr_gray_at_rd);
  assign can_pop     = !rd_empty && !rd_busy_q && !rd_stop && (filled_q || !locked_at_rd);
  assign insert_idle = can_pop && regulate && insert_flag_q && (insert_wait_q == 2'd0);
  assign pop         = can_pop && !insert_idle;

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------
  logic [4:0] rd_pointer_next;

  assign rd_pointer_next = rd_pointer_q + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer_q <= '0;
      rd_gray_q    <= '0;
    end else if (pop) begin
      rd_pointer_q <= rd_pointer_next;
      rd_gray_q    <= binary_to_gray(rd_pointer_next);
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  logic [65:0] head;
  logic        head_idle;

  assign head      = memory[rd_pointer_q[3:0]];
  assign head_idle = (head[1:0] == CLASS_IDLE);

  // idles are popped and dropped here
  always_ff @(posedge rd_clk) begin
    if (pop) begin
      rd_payload   <= head[65:2];
      rd_is_data   <= (head[1:0] == CLASS_DATA);
      rd_is_marker <= (head[1:0] == CLASS_MARKER);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= pop && !head_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Events in core_clk
  // ---------------------------------------------------------------------------
  // The toggles take three more flops than the write request, so the toggle
  // reset of an rx reset lands while busy is already set and is not counted.
  logic [2:0] delete_delay_q;
  logic [2:0] overflow_delay_q;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      delete_delay_q   <= '0;
      overflow_delay_q <= '0;
      rd_idle_deleted  <= 1'b0;
      rd_overflow      <= 1'b0;
      rd_idle_inserted <= 1'b0;
    end else begin
      delete_delay_q   <= {delete_delay_q[1:0], delete_toggle_at_rd};
      overflow_delay_q <= {overflow_delay_q[1:0], overflow_toggle_at_rd};
      rd_idle_deleted  <= (delete_delay_q[2] ^ delete_delay_q[1]) && !rd_busy_q;
      rd_overflow      <= (overflow_delay_q[2] ^ overflow_delay_q[1]) && !rd_busy_q;
      rd_idle_inserted <= insert_idle;
    end
  end

  assign rd_locked = locked_at_rd;

endmodule
