// ============================================================================
// top_sequencer.sv   Slot acceptance, restore and readback schedule
// ============================================================================

module top_sequencer #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             s1_valid,
  input  logic [LANES-1:0] s1_present,
  input  logic [LANES-1:0] blk_marker,
  input  logic [7:0]       marker_seq0,
  input  logic             slot_dict,
  input  logic             slot_lit_first,
  input  logic             slot_lit_second,
  input  logic             slot_marker,
  input  logic             slot_partial_marker,
  input  logic             slot_control,
  input  logic             slot_bad,
  input  logic [2:0]       bad_lane,
  input  logic [7:0]       bad_type,
  input  logic [LANES-1:0] class_diff,

  input  logic             marker_error,
  input  logic [7:0]       marker_cause,
  input  logic [7:0]       marker_detail,
  input  logic             marker_first,
  input  logic [5:0]       aligned_skew,
  output logic             marker_accept,

  input  logic             cfg_error,
  input  logic [2:0]       cfg_error_lane,
  input  logic [7:0]       cfg_error_cause,
  input  logic [7:0]       cfg_error_detail,
  input  logic             cmd_valid,
  input  logic [3:0]       cmd_code,
  input  logic [7:0]       cmd_number,
  output logic             cfg_accept,

  input  logic             last_column,
  output logic             col_dict_accept,
  output logic             lit_first_accept,
  output logic             lit_pending,
  output logic             pair_confirm,
  output logic             pos_clear,
  output logic             s2_dict_col,
  output logic             s2_readback,

  input  logic             lane_stop,
  output logic             slot_stop,
  input  logic [7:0]       stop_number,
  input  logic             stop_pending,

  input  logic [LANES-1:0] lane_sig_done,
  input  logic [LANES-1:0] lane_sig_match,

  output logic             event_valid,
  output logic [3:0]       event_kind,
  output logic [3:0]       event_lane,
  output logic [15:0]      event_info,
  output logic             event_stop,
  output logic             report_start,
  output logic             readback_done,
  output logic [7:0]       readback_mismatch
);

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] KIND_RESTORE_DONE = 4'd1;
  localparam logic [3:0] KIND_ALIGN_ERROR  = 4'd5;
  localparam logic [3:0] KIND_PROTOCOL     = 4'd6;
  localparam logic [3:0] KIND_RESUMED      = 4'd8;
  localparam logic [3:0] KIND_ALIGNED      = 4'd10;

  localparam logic [7:0] ALIGN_PARTIAL = 8'd1;
  localparam logic [7:0] ALIGN_DROPPED = 8'd4;

  localparam logic [7:0] CAUSE_BAD_TYPE  = 8'd1;
  localparam logic [7:0] CAUSE_MIXED     = 8'd2;
  localparam logic [7:0] CAUSE_LONE_HALF = 8'd3;
  localparam logic [7:0] CAUSE_COMMAND   = 8'd7;
  localparam logic [7:0] CAUSE_STATE     = 8'd8;
  localparam logic [7:0] CAUSE_STALE     = 8'd9;

  localparam logic [3:0] CMD_RESTORE  = 4'd1;
  localparam logic [3:0] CMD_READBACK = 4'd2;
  localparam logic [3:0] CMD_RESUME   = 4'd3;
  localparam logic [3:0] CMD_REPORT   = 4'd4;

  typedef enum logic [1:0] {
    IDLE,
    RESTORE,
    READBACK
  } mode_t;

  mode_t mode_q;
  logic  stopped_q;
  logic  lit_pending_q;

  // ---------------------------------------------------------------------------
  // Slot evaluation at stage 2
  // ---------------------------------------------------------------------------
  logic        restore_go;
  logic        readback_go;
  logic        report_go;
  logic        resume_go;
  logic        restore_end;
  logic        column_step;
  logic        ev_valid;
  logic [3:0]  ev_kind;
  logic [3:0]  ev_lane;
  logic [15:0] ev_info;
  logic        ev_stop;

  always_comb begin
    col_dict_accept  = 1'b0;
    lit_first_accept = 1'b0;
    pair_confirm     = 1'b0;
    cfg_accept       = 1'b0;
    marker_accept    = 1'b0;
    restore_go       = 1'b0;
    readback_go      = 1'b0;
    report_go        = 1'b0;
    resume_go        = 1'b0;
    ev_valid         = 1'b0;
    ev_kind          = '0;
    ev_lane          = '0;
    ev_info          = '0;
    ev_stop          = 1'b0;

    // A first literal half must be followed at once by its second half
    if (!stopped_q && lit_pending_q && !(s1_valid && &s1_present && slot_lit_second)) begin
      ev_valid = 1'b1;
      ev_kind  = KIND_PROTOCOL;
      ev_info  = {CAUSE_LONE_HALF, 8'd0};
      ev_stop  = 1'b1;
    end else if (s1_valid) begin
      if (!(&s1_present)) begin
        ev_valid = 1'b1;
        ev_kind  = KIND_ALIGN_ERROR;
        ev_info  = {ALIGN_DROPPED, 8'(s1_present)};
        ev_stop  = 1'b1;
      end else if (slot_partial_marker) begin
        ev_valid = 1'b1;
        ev_kind  = KIND_ALIGN_ERROR;
        ev_info  = {ALIGN_PARTIAL, 8'(blk_marker)};
        ev_stop  = 1'b1;
      end else if (slot_marker) begin
        if (marker_error) begin
          ev_valid = 1'b1;
          ev_kind  = KIND_ALIGN_ERROR;
          ev_info  = {marker_cause, marker_detail};
          ev_stop  = 1'b1;
        end else begin
          marker_accept = 1'b1;
          ev_valid      = marker_first;
          ev_kind       = KIND_ALIGNED;
          ev_info       = {8'd0, marker_seq0};
        end
      end else if (stopped_q) begin
        // Only a RESUME is looked at while stopped
        if (slot_control && cmd_valid && cmd_code == CMD_RESUME) begin
          ev_valid = 1'b1;
          if (cmd_number == stop_number && !stop_pending) begin
            resume_go = 1'b1;
            ev_kind   = KIND_RESUMED;
            ev_info   = {8'd0, cmd_number};
          end else begin
            ev_kind   = KIND_PROTOCOL;
            ev_info   = {CAUSE_STALE, cmd_number};
          end
        end
      end else if (slot_bad) begin
        ev_valid = 1'b1;
        ev_kind  = KIND_PROTOCOL;
        ev_lane  = {1'b0, bad_lane};
        ev_info  = {CAUSE_BAD_TYPE, bad_type};
        ev_stop  = 1'b1;
      end else if (slot_dict || slot_lit_first) begin
        if (mode_q == RESTORE) begin
          col_dict_accept  = slot_dict;
          lit_first_accept = slot_lit_first;
        end else begin
          ev_valid = 1'b1;
          ev_kind  = KIND_PROTOCOL;
          ev_info  = {CAUSE_STATE, 8'd0};
          ev_stop  = 1'b1;
        end
      end else if (slot_lit_second) begin
        if (lit_pending_q) begin
          pair_confirm = 1'b1;
        end else begin
          ev_valid = 1'b1;
          ev_kind  = KIND_PROTOCOL;
          ev_info  = {CAUSE_LONE_HALF, 8'd0};
          ev_stop  = 1'b1;
        end
      end else if (slot_control) begin
        if (cfg_error) begin
          ev_valid = 1'b1;
          ev_kind  = KIND_PROTOCOL;
          ev_lane  = {1'b0, cfg_error_lane};
          ev_info  = {cfg_error_cause, cfg_error_detail};
          ev_stop  = 1'b1;
        end else if (cmd_valid) begin
          case (cmd_code)
            CMD_RESTORE: begin
              if (mode_q == IDLE) begin
                cfg_accept = 1'b1;
                restore_go = 1'b1;
              end else begin
                ev_valid = 1'b1;
                ev_kind  = KIND_PROTOCOL;
                ev_info  = {CAUSE_STATE, 4'd0, cmd_code};
                ev_stop  = 1'b1;
              end
            end
            CMD_READBACK: begin
              if (mode_q == IDLE) begin
                cfg_accept  = 1'b1;
                readback_go = 1'b1;
              end else begin
                ev_valid = 1'b1;
                ev_kind  = KIND_PROTOCOL;
                ev_info  = {CAUSE_STATE, 4'd0, cmd_code};
                ev_stop  = 1'b1;
              end
            end
            CMD_RESUME: begin
              ev_valid = 1'b1;
              ev_kind  = KIND_PROTOCOL;
              ev_info  = {CAUSE_STALE, cmd_number};
            end
            CMD_REPORT: begin
              cfg_accept = 1'b1;
              report_go  = 1'b1;
            end
            default: begin
              ev_valid = 1'b1;
              ev_kind  = KIND_PROTOCOL;
              ev_info  = {CAUSE_COMMAND, 4'd0, cmd_code};
              ev_stop  = 1'b1;
            end
          endcase
        end else begin
          cfg_accept = 1'b1;
        end
      end else begin
        ev_valid = 1'b1;
        ev_kind  = KIND_PROTOCOL;
        ev_info  = {CAUSE_MIXED, 8'(class_diff)};
        ev_stop  = 1'b1;
      end
    end

    // End of the restore
    column_step = col_dict_accept || pair_confirm;
    restore_end = column_step && last_column;
    if (restore_end) begin
      ev_valid = 1'b1;
      ev_kind  = KIND_RESTORE_DONE;
    end

    slot_stop = ev_valid && ev_stop;
  end

  assign pos_clear = restore_go;

  // ---------------------------------------------------------------------------
  // Mode and stop state
  // ---------------------------------------------------------------------------
  logic             stop_any;
  logic [LANES-1:0] rb_done_q;
  logic [LANES-1:0] rb_match_q;

  assign stop_any = slot_stop || lane_stop;

  // A stop ends a restore, while a readback always runs to its end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q    <= IDLE;
      stopped_q <= 1'b0;
    end else begin
      if (stop_any) begin
        stopped_q <= 1'b1;
      end else if (resume_go) begin
        stopped_q <= 1'b0;
      end

      if (mode_q == READBACK) begin
        if (&rb_done_q) begin
          mode_q <= IDLE;
        end
      end else if (readback_go) begin
        mode_q <= READBACK;
      end else if (stop_any || restore_end) begin
        mode_q <= IDLE;
      end else if (restore_go) begin
        mode_q <= RESTORE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2 flags
  // ---------------------------------------------------------------------------
  logic s2_dict_col_q;
  logic s2_readback_q;
  logic report_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lit_pending_q <= 1'b0;
      s2_dict_col_q <= 1'b0;
      s2_readback_q <= 1'b0;
      report_q      <= 1'b0;
    end else begin
      lit_pending_q <= lit_first_accept;
      s2_dict_col_q <= col_dict_accept;
      s2_readback_q <= readback_go;
      report_q      <= report_go;
    end
  end

  assign lit_pending  = lit_pending_q;
  assign s2_dict_col  = s2_dict_col_q;
  assign s2_readback  = s2_readback_q;
  assign report_start = report_q;

  // ---------------------------------------------------------------------------
  // Readback completion
  // ---------------------------------------------------------------------------
  logic rb_done_event_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_done_q       <= '0;
      rb_match_q      <= '0;
      rb_done_event_q <= 1'b0;
    end else begin
      rb_done_event_q <= mode_q == READBACK && &rb_done_q;
      if (readback_go) begin
        rb_done_q  <= '0;
        rb_match_q <= '0;
      end else if (mode_q == READBACK) begin
        rb_done_q  <= rb_done_q | lane_sig_done;
        rb_match_q <= rb_match_q | (lane_sig_done & lane_sig_match);
      end
    end
  end

  assign readback_done     = rb_done_event_q;
  assign readback_mismatch = 8'(~rb_match_q);

  // ---------------------------------------------------------------------------
  // Slot event register
  // ---------------------------------------------------------------------------
  logic        event_valid_q;
  logic [3:0]  event_kind_q;
  logic [3:0]  event_lane_q;
  logic [15:0] event_info_q;
  logic        event_stop_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid_q <= 1'b0;
      event_kind_q  <= '0;
      event_lane_q  <= '0;
      event_info_q  <= '0;
      event_stop_q  <= 1'b0;
    end else begin
      event_valid_q <= ev_valid;
      event_kind_q  <= ev_kind;
      event_lane_q  <= ev_lane;
      event_info_q  <= ev_info;
      event_stop_q  <= ev_stop;
    end
  end

  // The lane skew joins the ALIGNED word behind the event register, so the
  // slot evaluation ahead of it is unchanged.
  logic       event_aligned;
  logic [5:0] event_skew;

  assign event_aligned = event_valid_q && event_kind_q == KIND_ALIGNED;
  assign event_skew    = event_aligned ? aligned_skew : 6'd0;

  assign event_valid = event_valid_q;
  assign event_kind  = event_kind_q;
  assign event_lane  = event_lane_q;
  assign event_info  = {event_info_q[15:14], event_info_q[13:8] | event_skew, event_info_q[7:0]};
  assign event_stop  = event_stop_q;

endmodule
