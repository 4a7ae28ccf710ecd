// ============================================================================
// top_align.sv   Deskew alignment, pop control and lane monitoring
// ============================================================================

module top_align #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic [LANES-1:0][4:0] dsk_count,
  input  logic [LANES-1:0]      dsk_marker,
  input  logic [LANES-1:0][65:0] dsk_data,
  input  logic [LANES-1:0][3:0] lane_status,
  output logic                  dsk_pop,
  output logic                  dsk_align,
  output logic                  slot_arrive,

  input  logic                  marker_accept,
  input  logic [LANES-1:0][7:0] marker_seq,
  output logic                  marker_error,
  output logic [7:0]            marker_cause,
  output logic [7:0]            marker_detail,
  output logic                  marker_first,
  output logic [5:0]            aligned_skew,

  input  logic                  slot_stop,
  output logic                  lane_stop,
  output logic [LANES-1:0]      lane_down,
  output logic [LANES-1:0][3:0] lane_down_status,
  output logic [LANES-1:0]      lane_error,
  output logic [LANES-1:0][1:0] lane_error_flags
);

  localparam logic [7:0] CAUSE_UNEQUAL  = 8'd2;
  localparam logic [7:0] CAUSE_SEQUENCE = 8'd3;

  typedef enum logic [2:0] {
    WAIT_UP,
    DRAIN,
    HOLD,
    HUNT,
    ALIGNED
  } align_state_t;

  // A flush that ends between one lane's marker and another lane's copy of it
  // makes the lanes hunt different markers. The flush is therefore held,
  // after a reset as after a stop, until the last lane has just passed the
  // marker that the others passed. A lane that holds a marker for
  // HUNT_CYCLES while another lane has none lost a block, and the hunt
  // starts again.
  localparam logic [5:0] DRAIN_CYCLES = 6'd6;
  localparam logic [5:0] HUNT_CYCLES  = 6'd36;

  // ---------------------------------------------------------------------------
  // Partition view, registered once
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][4:0] count_q;
  logic [LANES-1:0]      marker_q;
  logic [LANES-1:0][3:0] status_q;
  logic [LANES-1:0][3:0] status_prev_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q       <= '0;
      marker_q      <= '0;
      status_q      <= '0;
      status_prev_q <= '0;
    end else begin
      count_q       <= dsk_count;
      marker_q      <= dsk_marker;
      status_q      <= lane_status;
      status_prev_q <= status_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane down and lane error detection
  // ---------------------------------------------------------------------------
  align_state_t state_q;
  logic         all_up;

  always_comb begin
    all_up = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      all_up = all_up && status_q[lane][3];
    end
  end

  // Overflow flags count only while aligned. Before that, a lane holding a
  // marker copy that the others passed may overflow, and the hunt that
  // follows flushes it. Flags still set when the first marker slot is popped
  // are reported then.
  logic first_pop;

  assign first_pop = (state_q == HUNT) && dsk_pop;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_down[lane]        = status_prev_q[lane][3] && !status_q[lane][3];
      lane_down_status[lane] = status_q[lane];
      lane_error_flags[lane] = first_pop ? status_q[lane][1:0] : status_q[lane][1:0] & ~status_prev_q[lane][1:0];
      lane_error[lane]       = all_up && (state_q == ALIGNED || first_pop) && |lane_error_flags[lane];
    end
    lane_stop = |lane_down || |lane_error;
  end

  // ---------------------------------------------------------------------------
  // Alignment states
  // ---------------------------------------------------------------------------
  // The partition registers dsk_align, so it shows the flush's markers on
  // dsk_marker until two edges after the top releases the flush, and
  // marker_q follows one edge later. The hunt therefore waits five cycles
  // before it trusts count_q and marker_q.
  logic       stop_any;
  logic       hunt_late;
  logic       restart;
  logic [2:0] hold_q;
  logic [5:0] timer_q;
  logic       timer_full_q;
  logic       align_q;

  // The flush ends only just after the last lane has passed the common
  // marker. Numbers that have been equal for long mean that the next marker
  // may already be reaching the earliest lane, which the flush would drop.
  logic                  same_number;
  logic                  number_moved;
  logic [LANES-1:0][7:0] number_q;
  logic [LANES-1:0][7:0] number_prev_q;
  logic [LANES-1:0]      marker_prev_q;
  logic [2:0]            since_move_q;
  logic                  number_we;
  logic                  number_clk;

  // The numbers are compared only once the drain timer has run out, and
  // both stages have loaded again by then, so they take edges only in DRAIN.
  assign number_we = state_q == DRAIN;

  clock_gate u_number_gate (
    .clk         (clk),
    .enable      (number_we),
    .test_enable (test_enable),
    .gated_clk   (number_clk)
  );

  always_ff @(posedge number_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      number_q[lane] <= dsk_data[lane][15:8];
    end
    number_prev_q <= number_q;
    marker_prev_q <= marker_q;
  end

  always_comb begin
    same_number = 1'b1;
    for (int lane = 1; lane < LANES; lane++) begin
      same_number = same_number && (number_q[lane] == number_q[0]);
    end
  end

  assign number_moved = (number_q != number_prev_q) || (marker_q != marker_prev_q);

  // Moves count only once the drain timer has run out, when the partitions
  // show the markers passed and no longer their buffers' heads.
  always_ff @(posedge clk) begin
    if (!rst_n || state_q != DRAIN || timer_q != DRAIN_CYCLES) begin
      since_move_q <= 3'd7;
    end else if (number_moved) begin
      since_move_q <= '0;
    end else if (since_move_q != 3'd7) begin
      since_move_q <= since_move_q + 3'd1;
    end
  end

  assign stop_any  = slot_stop || lane_stop;
  assign hunt_late = (state_q == HUNT) && |marker_q && timer_full_q;
  assign restart   = stop_any || hunt_late;

  // Every partition is held in flush while a lane is down and while the
  // flush drains, so the lanes keep reading their elastic buffers and never
  // overflow while the top waits.
  //
  // timer_full_q is 1 exactly while timer_q stands at HUNT_CYCLES, which only
  // the hunt's count reaches, so the pop decision reads one flop and no 6-bit
  // compare. A restart clears both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q      <= WAIT_UP;
      hold_q       <= '0;
      timer_q      <= '0;
      timer_full_q <= 1'b0;
      align_q      <= 1'b0;
    end else begin
      align_q <= restart || state_q == WAIT_UP || state_q == DRAIN;
      if (restart) begin
        state_q      <= all_up ? DRAIN : WAIT_UP;
        timer_q      <= '0;
        timer_full_q <= 1'b0;
      end else begin
        case (state_q)
          WAIT_UP: begin
            if (all_up) begin
              state_q <= DRAIN;
              timer_q <= '0;
            end
          end
          DRAIN: begin
            if (!all_up) begin
              state_q <= WAIT_UP;
            end else if (timer_q == DRAIN_CYCLES) begin
              if (&marker_q && same_number && since_move_q < 3'd4) begin
                state_q <= HOLD;
                hold_q  <= 3'd4;
                timer_q <= '0;
              end
            end else begin
              timer_q <= timer_q + 6'd1;
            end
          end
          HOLD: begin
            if (hold_q == 3'd0) begin
              state_q <= HUNT;
            end
            hold_q <= hold_q - 3'd1;
          end
          HUNT: begin
            if (dsk_pop) begin
              state_q <= ALIGNED;
            end else if (|marker_q) begin
              timer_q      <= timer_q + 6'd1;
              timer_full_q <= timer_q == HUNT_CYCLES - 6'd1;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign dsk_align = align_q;

  // ---------------------------------------------------------------------------
  // Pop decision
  // ---------------------------------------------------------------------------
  // One pop is in flight at most, because count_q is one edge behind the
  // partition's count. The decision uses registers only.
  logic             pop_q;
  logic [LANES-1:0] room;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      room[lane] = pop_q ? count_q[lane] > 5'd1 : count_q[lane] != 5'd0;
    end
  end

  // The hunt's restart wins over its pop. When the last marker flag rises
  // in the cycle in which the timer stands at HUNT_CYCLES, the top starts
  // the hunt again and pops nothing, so the skew figure never reads 36.
  assign dsk_pop = (state_q == ALIGNED && &room) || (state_q == HUNT && &marker_q && !timer_full_q);

  // ---------------------------------------------------------------------------
  // Lane skew at the aligning pop
  // ---------------------------------------------------------------------------
  // The hunt timer counts the cycles from the earliest lane's marker flag to
  // the pop, which is the lanes' skew as the deskew buffers see it. The
  // register keeps the ungated clock with a load enable, so that it needs no
  // new branch in the clock tree.
  logic [5:0] aligned_skew_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned_skew_q <= '0;
    end else if (first_pop) begin
      aligned_skew_q <= timer_q;
    end
  end

  assign aligned_skew = aligned_skew_q;

  // ---------------------------------------------------------------------------
  // Slot tracking
  // ---------------------------------------------------------------------------
  // Slots popped before a stop are dropped on their way to stage 1, so the
  // partial contents of a flushed buffer raise no further errors.
  logic stop_q;
  logic popped_q;
  logic kill;

  assign kill = stop_any || stop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_q    <= 1'b0;
      popped_q <= 1'b0;
      stop_q   <= 1'b0;
    end else begin
      pop_q    <= dsk_pop;
      popped_q <= pop_q && !kill;
      stop_q   <= stop_any;
    end
  end

  assign slot_arrive = popped_q && !kill;

  // ---------------------------------------------------------------------------
  // Marker slot checks
  // ---------------------------------------------------------------------------
  logic             seq_valid_q;
  logic [7:0]       last_seq_q;
  logic [7:0]       seq_next;
  logic [LANES-1:0] seq_diff;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      seq_diff[lane] = marker_seq[lane] != marker_seq[0];
    end
    seq_next = last_seq_q + 8'd1;
    marker_first = !seq_valid_q;
    if (|seq_diff) begin
      marker_error  = 1'b1;
      marker_cause  = CAUSE_UNEQUAL;
      marker_detail = 8'(seq_diff);
    end else if (seq_valid_q && marker_seq[0] != seq_next) begin
      marker_error  = 1'b1;
      marker_cause  = CAUSE_SEQUENCE;
      marker_detail = marker_seq[0];
    end else begin
      marker_error  = 1'b0;
      marker_cause  = '0;
      marker_detail = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_valid_q <= 1'b0;
      last_seq_q  <= '0;
    end else if (restart || state_q != ALIGNED) begin
      seq_valid_q <= 1'b0;
    end else if (marker_accept) begin
      seq_valid_q <= 1'b1;
      last_seq_q  <= marker_seq[0];
    end
  end

endmodule
