// ============================================================================
// lane_deskew.sv   Deskew buffer, marker hunt and pop register
// ============================================================================

module lane_deskew #(
  parameter int DESKEW_DEPTH = 28
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        flush,

  // from the elastic buffer
  input  logic [63:0] in_payload,
  input  logic        in_valid,
  input  logic        in_is_data,
  input  logic        in_is_marker,
  output logic        stop,

  // to and from the top
  output logic [65:0] dsk_data,
  output logic        dsk_valid,
  output logic [4:0]  dsk_count,
  output logic        dsk_marker,
  input  logic        dsk_pop,
  input  logic        dsk_align,

  output logic        align,
  output logic        dropping,
  output logic        overflow
);

  localparam logic [1:0] KIND_LIT_FIRST  = 2'd0;
  localparam logic [1:0] KIND_LIT_SECOND = 2'd1;
  localparam logic [1:0] KIND_CONTROL    = 2'd2;
  localparam logic [1:0] KIND_MARKER     = 2'd3;
  localparam logic [7:0] TYPE_MARKER     = 8'h4B;

  localparam logic [4:0] LAST_SLOT = 5'(DESKEW_DEPTH - 1);
  localparam logic [4:0] FULL      = 5'(DESKEW_DEPTH);

  // The elastic read side sees stop one cycle late and has one block in its
  // output register, so stopping at one free entry never overfills.
  localparam logic [4:0] NEARLY_FULL = 5'(DESKEW_DEPTH - 1);

  // Packed, so that each entry is a plain register on its own gated clock
  logic [DESKEW_DEPTH-1:0][65:0] memory;

  logic       align_q;
  logic       clear;
  logic       pop_q;
  logic       hunting_q;
  logic       marker_stored_q;
  logic       previous_first_q;
  logic       pending_first_q;
  logic [4:0] stored_q;
  logic [4:0] wr_pointer_q;
  logic [4:0] rd_pointer_q;

  // ---------------------------------------------------------------------------
  // Align request
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_q <= 1'b0;
    end else begin
      align_q <= dsk_align;
    end
  end

  assign align = align_q;
  assign clear = align_q || flush;

  // ---------------------------------------------------------------------------
  // Classification
  // ---------------------------------------------------------------------------
  logic       is_first;
  logic [1:0] kind;
  logic       accept;
  logic       room;
  logic       write;

  // A data block is a second half only behind a first half
  assign is_first = in_is_data && !previous_first_q;

  always_comb begin
    if (in_is_data) begin
      kind = is_first ? KIND_LIT_FIRST : KIND_LIT_SECOND;
    end else if (in_is_marker) begin
      kind = KIND_MARKER;
    end else begin
      kind = KIND_CONTROL;
    end
  end

  // while hunting nothing is written before a marker
  assign accept   = in_valid && !clear && (!hunting_q || marker_stored_q || in_is_marker);
  assign room     = (stored_q != FULL) || pop_q;
  assign write    = accept && room;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      previous_first_q <= 1'b0;
    end else if (in_valid) begin
      previous_first_q <= is_first;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  logic [65:0] entry;

  assign entry = {kind, in_payload};

  // gate per entry
  for (genvar i = 0; i < DESKEW_DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = write && (wr_pointer_q == 5'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      memory[i] <= entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      wr_pointer_q <= '0;
    end else if (write) begin
      wr_pointer_q <= (wr_pointer_q == LAST_SLOT) ? 5'd0 : wr_pointer_q + 5'd1;
    end
  end

  // entries in memory, less the ones read out
  logic [4:0] stored_next;

  always_comb begin
    if (write && !pop_q) begin
      stored_next = stored_q + 5'd1;
    end else if (!write && pop_q) begin
      stored_next = stored_q - 5'd1;
    end else begin
      stored_next = stored_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stored_q <= '0;
    end else begin
      stored_q <= stored_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Releasable count
  // ---------------------------------------------------------------------------
  // A first half is held back while it is the last entry written. Any later
  // entry releases it, so a lone half still reaches the top.
  logic [4:0] count_q;
  logic [1:0] released;
  logic       pop_accept;
  logic [4:0] count_less_one;
  logic [4:0] count_plus_one;
  logic [4:0] count_plus_two;
  logic [4:0] count_kept;
  logic [4:0] count_popped;

  // A first half behind a first half follows a dropped second half, and it
  // releases the earlier one like any other entry.
  always_comb begin
    if (!write) begin
      released = 2'd0;
    end else if (kind == KIND_LIT_FIRST) begin
      released = {1'b0, pending_first_q};
    end else if (pending_first_q) begin
      released = 2'd2;
    end else begin
      released = 2'd1;
    end
  end

  // sums ahead of the write decision
  assign count_less_one = count_q - 5'd1;
  assign count_plus_one = count_q + 5'd1;
  assign count_plus_two = count_q + 5'd2;

  always_comb begin
    case (released)
      2'd1: begin
        count_kept   = count_plus_one;
        count_popped = count_q;
      end
      2'd2: begin
        count_kept   = count_plus_two;
        count_popped = count_plus_one;
      end
      default: begin
        count_kept   = count_q;
        count_popped = count_less_one;
      end
    endcase
  end

  // dsk_pop enters only as the last select, so its input budget holds
  assign pop_accept = dsk_pop && (count_q != 5'd0) && !clear;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_first_q <= 1'b0;
    end else if (write) begin
      pending_first_q <= (kind == KIND_LIT_FIRST);
    end
  end

  // dsk_count is a copy of the count that drives the port alone
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      count_q   <= '0;
      dsk_count <= '0;
    end else if (pop_accept) begin
      count_q   <= count_popped;
      dsk_count <= count_popped;
    end else begin
      count_q   <= count_kept;
      dsk_count <= count_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Marker hunt
  // ---------------------------------------------------------------------------
  logic hunting_next;
  logic marker_stored_next;

  assign hunting_next       = hunting_q && !pop_accept;
  assign marker_stored_next = marker_stored_q || (hunting_q && write && in_is_marker);

  // ---------------------------------------------------------------------------
  // Markers passed during a flush
  // ---------------------------------------------------------------------------
  // While the top holds the flush, dsk_marker shows that a marker has arrived
  // since the lane came up and dsk_data the number of the last one. The top
  // ends the flush once every lane has passed the same marker, so that all
  // lanes hunt the next one.
  logic [7:0] passed_number_q;
  logic       passed_q;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      passed_q <= 1'b0;
    end else if (in_valid && in_is_marker) begin
      passed_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_number_q <= '0;
    end else if (in_valid && in_is_marker) begin
      passed_number_q <= in_payload[15:8];
    end
  end

  // Registered copy of hunting without a stored marker, for the elastic
  // write side, since the crossing needs a register as its source
  logic dropping_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dropping_q <= 1'b1;
    end else begin
      dropping_q <= hunting_next && !marker_stored_next;
    end
  end

  assign dropping = dropping_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      hunting_q       <= 1'b1;
      marker_stored_q <= 1'b0;
      dsk_marker      <= rst_n && align_q && passed_q;
    end else begin
      hunting_q       <= hunting_next;
      marker_stored_q <= marker_stored_next && hunting_next;
      dsk_marker      <= marker_stored_next && hunting_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Pop register and output
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pop_q <= 1'b0;
    end else begin
      pop_q <= pop_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rd_pointer_q <= '0;
    end else if (pop_q) begin
      rd_pointer_q <= (rd_pointer_q == LAST_SLOT) ? 5'd0 : rd_pointer_q + 5'd1;
    end
  end

  logic [65:0] head;

  // a read mux over the entries that exist, for any pointer value
  always_comb begin
    head = memory[0];
    for (int i = 1; i < DESKEW_DEPTH; i++) begin
      if (rd_pointer_q == 5'(i)) begin
        head = memory[i];
      end
    end
  end

  // loaded every cycle, so it shows the head once pop_q has read it
  always_ff @(posedge clk) begin
    if (align_q) begin
      dsk_data <= {KIND_MARKER, 48'd0, passed_number_q, TYPE_MARKER};
    end else begin
      dsk_data <= head;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      dsk_valid <= 1'b0;
    end else begin
      dsk_valid <= pop_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Flow control and overflow
  // ---------------------------------------------------------------------------
  logic stop_if_up;
  logic stop_if_same;
  logic stop_if_down;
  logic stop_next;

  // compares ahead of the write decision
  assign stop_if_up   = (stored_q >= NEARLY_FULL - 5'd1);
  assign stop_if_same = (stored_q >= NEARLY_FULL);
  assign stop_if_down = (stored_q >= NEARLY_FULL + 5'd1);

  always_comb begin
    if (write && !pop_q) begin
      stop_next = stop_if_up;
    end else if (!write && pop_q) begin
      stop_next = stop_if_down;
    end else begin
      stop_next = stop_if_same;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      stop     <= 1'b0;
      overflow <= 1'b0;
    end else begin
      stop     <= stop_next;
      overflow <= accept && !room;
    end
  end

endmodule
