// ============================================================================
// top_status.sv   Event queue and status port
// ============================================================================

module top_status #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  input  logic                  slot_event_valid,
  input  logic [3:0]            slot_event_kind,
  input  logic [3:0]            slot_event_lane,
  input  logic [15:0]           slot_event_info,
  input  logic                  slot_event_stop,

  input  logic [LANES-1:0]      lane_down,
  input  logic [LANES-1:0][3:0] lane_down_status,
  input  logic [LANES-1:0]      lane_error,
  input  logic [LANES-1:0][1:0] lane_error_flags,

  input  logic                  readback_done,
  input  logic [7:0]            readback_mismatch,

  input  logic                  report_start,
  input  logic [LANES-1:0][7:0] lane_idle_del,
  input  logic [LANES-1:0][7:0] lane_idle_ins,
  output logic [LANES-1:0]      lane_count_clear,

  output logic [7:0]            stop_number,
  output logic                  stop_pending,

  output logic [31:0]           status_data,
  output logic                  status_valid,
  input  logic                  status_ready
);

  localparam logic [3:0] KIND_READBACK_DONE = 4'd2;
  localparam logic [3:0] KIND_LANE_DOWN     = 4'd3;
  localparam logic [3:0] KIND_LANE_ERROR    = 4'd4;
  localparam logic [3:0] KIND_COUNTERS      = 4'd7;
  localparam logic [3:0] KIND_LOST          = 4'd9;

  localparam int DEPTH = 8;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][31:0] entry_q;
  logic [DEPTH-1:0][31:0] entry_shifted;
  logic [DEPTH-1:0]       entry_we;
  logic [DEPTH-1:0]       entry_clk;
  logic [3:0]             fill_q;
  logic [3:0]             base;
  logic                   pop;
  logic                   room;
  logic                   push_request;
  logic                   push;
  logic [31:0]            push_data;

  assign status_valid  = fill_q != 4'd0;
  assign status_data   = entry_q[0];
  assign pop           = status_valid && status_ready;
  assign base          = fill_q - 4'(pop);
  assign room          = base != 4'(DEPTH);
  assign entry_shifted = {32'd0, entry_q[DEPTH-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
    end else begin
      fill_q <= base + 4'(push);
    end
  end

  // An entry loads on a pop and on a push into it. The push term compares
  // fill_q and not base, because every entry loads on a pop anyway. That
  // keeps status_ready, which arrives late, two gates from the enables.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_we[index] = !rst_n || pop || (push_request && fill_q == 4'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_we[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      if (!rst_n) begin
        entry_q[index] <= '0;
      end else if (push && base == 4'(index)) begin
        entry_q[index] <= push_data;
      end else begin
        entry_q[index] <= entry_shifted[index];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pending lane and readback events
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]      down_pend_q;
  logic [LANES-1:0][3:0] down_info_q;
  logic [LANES-1:0]      error_pend_q;
  logic [LANES-1:0][1:0] error_info_q;
  logic                  rb_pend_q;
  logic [7:0]            rb_info_q;

  logic [LANES-1:0]      take_down;
  logic [LANES-1:0]      take_error;
  logic                  take_rb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_pend_q  <= '0;
      down_info_q  <= '0;
      error_pend_q <= '0;
      error_info_q <= '0;
      rb_pend_q    <= 1'b0;
      rb_info_q    <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_down[lane]) begin
          down_pend_q[lane] <= 1'b1;
          down_info_q[lane] <= lane_down_status[lane];
        end else if (take_down[lane]) begin
          down_pend_q[lane] <= 1'b0;
        end
        if (lane_error[lane]) begin
          error_pend_q[lane] <= 1'b1;
          error_info_q[lane] <= lane_error_flags[lane] | (take_error[lane] ? 2'b00 : error_info_q[lane]);
        end else if (take_error[lane]) begin
          error_pend_q[lane] <= 1'b0;
        end
      end
      if (readback_done) begin
        rb_pend_q <= 1'b1;
        rb_info_q <= readback_mismatch;
      end else if (take_rb) begin
        rb_pend_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter reports
  // ---------------------------------------------------------------------------
  // Each lane's counters are cleared by a one-cycle pulse and sampled in that
  // same cycle, so an idle counted at the clearing edge is kept by the lane
  // for the next report.
  //
  // A REPORT that comes while lanes of an earlier one are left waits in
  // report_wait_q and gets its own eight lanes after those. The count stops
  // at 255, so a REPORT that finds 255 waiting raises no events.
  logic [LANES-1:0] report_left_q;
  logic [7:0]       report_wait_q;
  logic             report_load;
  logic [LANES-1:0] clear_q;
  logic [2:0]       clear_lane_q;
  logic             sample_q;
  logic             held_q;
  logic [2:0]       held_lane_q;
  logic [15:0]      held_info_q;
  logic             take_held;
  logic [2:0]       next_report;

  always_comb begin
    next_report = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (report_left_q[lane]) begin
        next_report = 3'(lane);
      end
    end
  end

  assign report_load = report_left_q == '0 && (report_start || report_wait_q != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_wait_q <= '0;
    end else if (report_load && !report_start) begin
      report_wait_q <= report_wait_q - 8'd1;
    end else if (!report_load && report_start && report_wait_q != 8'hff) begin
      report_wait_q <= report_wait_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_left_q <= '0;
      clear_q       <= '0;
      clear_lane_q  <= '0;
      sample_q      <= 1'b0;
      held_q        <= 1'b0;
    end else begin
      clear_q  <= '0;
      sample_q <= 1'b0;
      if (report_load) begin
        report_left_q <= '1;
      end else if (|report_left_q && !held_q && !sample_q) begin
        report_left_q[next_report] <= 1'b0;
        clear_q[next_report]       <= 1'b1;
        clear_lane_q               <= next_report;
        sample_q                   <= 1'b1;
      end
      if (sample_q) begin
        held_q <= 1'b1;
      end else if (take_held) begin
        held_q <= 1'b0;
      end
    end
  end

  // Sampled counters
  logic held_we;
  logic held_clk;

  assign held_we = !rst_n || sample_q;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_we),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_lane_q <= '0;
      held_info_q <= '0;
    end else begin
      held_lane_q <= clear_lane_q;
      held_info_q <= {lane_idle_del[clear_lane_q], lane_idle_ins[clear_lane_q]};
    end
  end

  assign lane_count_clear = clear_q;

  // ---------------------------------------------------------------------------
  // Event selection and numbering
  // ---------------------------------------------------------------------------
  // A slot event cannot wait, because the next slot may bring another one.
  // It is counted as lost when the queue is full. All other events wait for
  // room, slot events first, then LOST, lane down, lane error, readback and
  // counters.
  logic [7:0]  number_q;
  logic [7:0]  stop_number_q;
  logic [7:0]  lost_q;
  logic        lost_event;
  logic        take_lost;
  logic        take_stop;
  logic [3:0]  kind;
  logic [3:0]  lane_field;
  logic [15:0] info;
  logic        any_down;
  logic        any_error;
  logic [2:0]  down_lane;
  logic [2:0]  error_lane;

  always_comb begin
    down_lane  = '0;
    error_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (down_pend_q[lane]) begin
        down_lane = 3'(lane);
      end
      if (error_pend_q[lane]) begin
        error_lane = 3'(lane);
      end
    end
    any_down  = |down_pend_q;
    any_error = |error_pend_q;
  end

  // An event waits for an entry, with or without room
  assign push_request = slot_event_valid || lost_q != 8'd0 || any_down || any_error || rb_pend_q || held_q;

  always_comb begin
    push       = 1'b0;
    lost_event = 1'b0;
    take_lost  = 1'b0;
    take_stop  = 1'b0;
    take_down  = '0;
    take_error = '0;
    take_rb    = 1'b0;
    take_held  = 1'b0;
    kind       = '0;
    lane_field = '0;
    info       = '0;

    if (slot_event_valid) begin
      push       = room;
      lost_event = !room;
      take_stop  = slot_event_stop;
      kind       = slot_event_kind;
      lane_field = slot_event_lane;
      info       = slot_event_info;
    end else if (room) begin
      if (lost_q != 8'd0) begin
        push       = 1'b1;
        take_lost  = 1'b1;
        kind       = KIND_LOST;
        info       = {lost_q, stop_number_q};
      end else if (any_down) begin
        push                 = 1'b1;
        take_stop            = 1'b1;
        take_down[down_lane] = 1'b1;
        kind                 = KIND_LANE_DOWN;
        lane_field           = {1'b0, down_lane};
        info                 = {12'd0, down_info_q[down_lane]};
      end else if (any_error) begin
        push                   = 1'b1;
        take_stop              = 1'b1;
        take_error[error_lane] = 1'b1;
        kind                   = KIND_LANE_ERROR;
        lane_field             = {1'b0, error_lane};
        info                   = {14'd0, error_info_q[error_lane]};
      end else if (rb_pend_q) begin
        push    = 1'b1;
        take_rb = 1'b1;
        kind    = KIND_READBACK_DONE;
        info    = {8'd0, rb_info_q};
      end else if (held_q) begin
        push       = 1'b1;
        take_held  = 1'b1;
        kind       = KIND_COUNTERS;
        lane_field = {1'b0, held_lane_q};
        info       = held_info_q;
      end
    end

    push_data = {number_q, kind, lane_field, info};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      number_q      <= '0;
      stop_number_q <= '0;
      lost_q        <= '0;
    end else begin
      if (push || lost_event) begin
        number_q <= number_q + 8'd1;
      end
      if (take_stop) begin
        stop_number_q <= number_q;
      end
      if (lost_event) begin
        lost_q <= lost_q == 8'hff ? lost_q : lost_q + 8'd1;
      end else if (take_lost) begin
        lost_q <= '0;
      end
    end
  end

  assign stop_number  = stop_number_q;
  assign stop_pending = (slot_event_valid && slot_event_stop) || any_down || any_error;

endmodule
