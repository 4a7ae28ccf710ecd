// ============================================================================
// sre_top.sv   Restore engine top level
// ============================================================================

module sre_top (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          rx_clk_0,
  input  logic          rx_rst_n_0,
  input  logic [65:0]   rx_data_0,

  input  logic          rx_clk_1,
  input  logic          rx_rst_n_1,
  input  logic [65:0]   rx_data_1,

  input  logic          rx_clk_2,
  input  logic          rx_rst_n_2,
  input  logic [65:0]   rx_data_2,

  input  logic          rx_clk_3,
  input  logic          rx_rst_n_3,
  input  logic [65:0]   rx_data_3,

  input  logic          rx_clk_4,
  input  logic          rx_rst_n_4,
  input  logic [65:0]   rx_data_4,

  input  logic          rx_clk_5,
  input  logic          rx_rst_n_5,
  input  logic [65:0]   rx_data_5,

  input  logic          rx_clk_6,
  input  logic          rx_rst_n_6,
  input  logic [65:0]   rx_data_6,

  input  logic          rx_clk_7,
  input  logic          rx_rst_n_7,
  input  logic [65:0]   rx_data_7,

  output logic [1023:0] chain_out,
  output logic [7:0]    chain_shift,
  input  logic [1023:0] chain_in,

  output logic [31:0]   status_data,
  output logic          status_valid,
  input  logic          status_ready,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int LANES = 8;

  // ---------------------------------------------------------------------------
  // Clock gate test enable
  // ---------------------------------------------------------------------------
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] lane_rst_n;
  logic             top_rst_n;

  top_reset #(
    .LANES (LANES)
  ) u_reset (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .lane_rst_n (lane_rst_n),
    .top_rst_n  (top_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][65:0]  dsk_data;
  logic [LANES-1:0]        dsk_valid;
  logic [LANES-1:0][4:0]   dsk_count;
  logic [LANES-1:0]        dsk_marker;
  logic                    dsk_pop;
  logic                    dsk_align;
  logic [LANES-1:0][127:0] col_data;
  logic [LANES-1:0]        col_valid;
  logic [LANES-1:0]        col_readback;
  logic [LANES-1:0][31:0]  lane_sig_data;
  logic [LANES-1:0][1:0]   lane_sig_we;
  logic [LANES-1:0]        lane_sig_done;
  logic [LANES-1:0]        lane_sig_match;
  logic [LANES-1:0][3:0]   lane_status;
  logic [LANES-1:0][7:0]   lane_idle_del;
  logic [LANES-1:0][7:0]   lane_idle_ins;
  logic [LANES-1:0]        lane_count_clear;

  sre_lane u_lane0 (
    .rx_clk           (rx_clk_0),
    .rx_rst_n         (rx_rst_n_0),
    .rx_data          (rx_data_0),
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[0]),
    .dsk_data         (dsk_data[0]),
    .dsk_valid        (dsk_valid[0]),
    .dsk_count        (dsk_count[0]),
    .dsk_marker       (dsk_marker[0]),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .col_data         (col_data[0]),
    .col_valid        (col_valid[0]),
    .col_readback     (col_readback[0]),
    .chain_out        (chain_out[127:0]),
    .chain_shift      (chain_shift[0]),
    .chain_in         (chain_in[127:0]),
    .lane_sig_data    (lane_sig_data[0]),
    .lane_sig_we      (lane_sig_we[0]),
    .lane_sig_done    (lane_sig_done[0]),
    .lane_sig_match   (lane_sig_match[0]),
    .lane_status      (lane_status[0]),
    .lane_idle_del    (lane_idle_del[0]),
    .lane_idle_ins    (lane_idle_ins[0]),
    .lane_count_clear (lane_count_clear[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  sre_lane u_lane1 (
    .rx_clk           (rx_clk_1),
    .rx_rst_n         (rx_rst_n_1),
    .rx_data          (rx_data_1),
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[1]),
    .dsk_data         (dsk_data[1]),
    .dsk_valid        (dsk_valid[1]),
    .dsk_count        (dsk_count[1]),
    .dsk_marker       (dsk_marker[1]),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .col_data         (col_data[1]),
    .col_valid        (col_valid[1]),
    .col_readback     (col_readback[1]),
    .chain_out        (chain_out[255:128]),
    .chain_shift      (chain_shift[1]),
    .chain_in         (chain_in[255:128]),
    .lane_sig_data    (lane_sig_data[1]),
    .lane_sig_we      (lane_sig_we[1]),
    .lane_sig_done    (lane_sig_done[1]),
    .lane_sig_match   (lane_sig_match[1]),
    .lane_status      (lane_status[1]),
    .lane_idle_del    (lane_idle_del[1]),
    .lane_idle_ins    (lane_idle_ins[1]),
    .lane_count_clear (lane_count_clear[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  sre_lane u_lane2 (
    .rx_clk           (rx_clk_2),
    .rx_rst_n         (rx_rst_n_2),
    .rx_data          (rx_data_2),
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[2]),
    .dsk_data         (dsk_data[2]),
    .dsk_valid        (dsk_valid[2]),
    .dsk_count        (dsk_count[2]),
    .dsk_marker       (dsk_marker[2]),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .col_data         (col_data[2]),
    .col_valid        (col_valid[2]),
    .col_readback     (col_readback[2]),
    .chain_out        (chain_out[383:256]),
    .chain_shift      (chain_shift[2]),
    .chain_in         (chain_in[383:256]),
    .lane_sig_data    (lane_sig_data[2]),
    .lane_sig_we      (lane_sig_we[2]),
    .lane_sig_done    (lane_sig_done[2]),
    .lane_sig_match   (lane_sig_match[2]),
    .lane_status      (lane_status[2]),
    .lane_idle_del    (lane_idle_del[2]),
    .lane_idle_ins    (lane_idle_ins[2]),
    .lane_count_clear (lane_count_clear[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  sre_lane u_lane3 (
    .rx_clk           (rx_clk_3),
    .rx_rst_n         (rx_rst_n_3),
    .rx_data          (rx_data_3),
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[3]),
    .dsk_data         (dsk_data[3]),
    .dsk_valid        (dsk_valid[3]),
    .dsk_count        (dsk_count[3]),
    .dsk_marker       (dsk_marker[3]),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .col_data         (col_data[3]),
    .col_valid        (col_valid[3]),
    .col_readback     (col_readback[3]),
    .chain_out        (chain_out[511:384]),
    .chain_shift      (chain_shift[3]),
    .chain_in         (chain_in[511:384]),
    .lane_sig_data    (lane_sig_data[3]),
    .lane_sig_we      (lane_sig_we[3]),
    .lane_sig_done    (lane_sig_done[3]),
    .lane_sig_match   (lane_sig_match[3]),
    .lane_status      (lane_status[3]),
    .lane_idle_del    (lane_idle_del[3]),
    .lane_idle_ins    (lane_idle_ins[3]),
    .lane_count_clear (lane_count_clear[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  sre_lane u_lane4 (
    .rx_clk           (rx_clk_4),
    .rx_rst_n         (rx_rst_n_4),
    .rx_data          (rx_data_4),
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[4]),
    .dsk_data         (dsk_data[4]),
    .dsk_valid        (dsk_valid[4]),
    .dsk_count        (dsk_count[4]),
    .dsk_marker       (dsk_marker[4]),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .col_data         (col_data[4]),
    .col_valid        (col_valid[4]),
    .col_readback     (col_readback[4]),
    .chain_out        (chain_out[639:512]),
    .chain_shift      (chain_shift[4]),
    .chain_in         (chain_in[639:512]),
    .lane_sig_data    (lane_sig_data[4]),
    .lane_sig_we      (lane_sig_we[4]),
    .lane_sig_done    (lane_sig_done[4]),
    .lane_sig_match   (lane_sig_match[4]),
    .lane_status      (lane_status[4]),
    .lane_idle_del    (lane_idle_del[4]),
    .lane_idle_ins    (lane_idle_ins[4]),
    .lane_count_clear (lane_count_clear[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16])
  );

  sre_lane u_lane5 (
    .rx_clk           (rx_clk_5),
    .rx_rst_n         (rx_rst_n_5),
    .rx_data          (rx_data_5),
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[5]),
    .dsk_data         (dsk_data[5]),
    .dsk_valid        (dsk_valid[5]),
    .dsk_count        (dsk_count[5]),
    .dsk_marker       (dsk_marker[5]),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .col_data         (col_data[5]),
    .col_valid        (col_valid[5]),
    .col_readback     (col_readback[5]),
    .chain_out        (chain_out[767:640]),
    .chain_shift      (chain_shift[5]),
    .chain_in         (chain_in[767:640]),
    .lane_sig_data    (lane_sig_data[5]),
    .lane_sig_we      (lane_sig_we[5]),
    .lane_sig_done    (lane_sig_done[5]),
    .lane_sig_match   (lane_sig_match[5]),
    .lane_status      (lane_status[5]),
    .lane_idle_del    (lane_idle_del[5]),
    .lane_idle_ins    (lane_idle_ins[5]),
    .lane_count_clear (lane_count_clear[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20])
  );

  sre_lane u_lane6 (
    .rx_clk           (rx_clk_6),
    .rx_rst_n         (rx_rst_n_6),
    .rx_data          (rx_data_6),
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[6]),
    .dsk_data         (dsk_data[6]),
    .dsk_valid        (dsk_valid[6]),
    .dsk_count        (dsk_count[6]),
    .dsk_marker       (dsk_marker[6]),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .col_data         (col_data[6]),
    .col_valid        (col_valid[6]),
    .col_readback     (col_readback[6]),
    .chain_out        (chain_out[895:768]),
    .chain_shift      (chain_shift[6]),
    .chain_in         (chain_in[895:768]),
    .lane_sig_data    (lane_sig_data[6]),
    .lane_sig_we      (lane_sig_we[6]),
    .lane_sig_done    (lane_sig_done[6]),
    .lane_sig_match   (lane_sig_match[6]),
    .lane_status      (lane_status[6]),
    .lane_idle_del    (lane_idle_del[6]),
    .lane_idle_ins    (lane_idle_ins[6]),
    .lane_count_clear (lane_count_clear[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24])
  );

  sre_lane u_lane7 (
    .rx_clk           (rx_clk_7),
    .rx_rst_n         (rx_rst_n_7),
    .rx_data          (rx_data_7),
    .core_clk         (core_clk),
    .core_rst_n       (lane_rst_n[7]),
    .dsk_data         (dsk_data[7]),
    .dsk_valid        (dsk_valid[7]),
    .dsk_count        (dsk_count[7]),
    .dsk_marker       (dsk_marker[7]),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .col_data         (col_data[7]),
    .col_valid        (col_valid[7]),
    .col_readback     (col_readback[7]),
    .chain_out        (chain_out[1023:896]),
    .chain_shift      (chain_shift[7]),
    .chain_in         (chain_in[1023:896]),
    .lane_sig_data    (lane_sig_data[7]),
    .lane_sig_we      (lane_sig_we[7]),
    .lane_sig_done    (lane_sig_done[7]),
    .lane_sig_match   (lane_sig_match[7]),
    .lane_status      (lane_status[7]),
    .lane_idle_del    (lane_idle_del[7]),
    .lane_idle_ins    (lane_idle_ins[7]),
    .lane_count_clear (lane_count_clear[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28])
  );

  // ---------------------------------------------------------------------------
  // Alignment and pop control
  // ---------------------------------------------------------------------------
  logic                  slot_arrive;
  logic                  marker_accept;
  logic [LANES-1:0][7:0] marker_seq;
  logic                  marker_error;
  logic [7:0]            marker_cause;
  logic [7:0]            marker_detail;
  logic                  marker_first;
  logic [5:0]            aligned_skew;
  logic                  slot_stop;
  logic                  lane_stop;
  logic [LANES-1:0]      lane_down;
  logic [LANES-1:0][3:0] lane_down_status;
  logic [LANES-1:0]      lane_error;
  logic [LANES-1:0][1:0] lane_error_flags;

  top_align #(
    .LANES (LANES)
  ) u_align (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .test_enable      (test_enable),
    .dsk_count        (dsk_count),
    .dsk_marker       (dsk_marker),
    .dsk_data         (dsk_data),
    .lane_status      (lane_status),
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
    .slot_arrive      (slot_arrive),
    .marker_accept    (marker_accept),
    .marker_seq       (marker_seq),
    .marker_error     (marker_error),
    .marker_cause     (marker_cause),
    .marker_detail    (marker_detail),
    .marker_first     (marker_first),
    .aligned_skew     (aligned_skew),
    .slot_stop        (slot_stop),
    .lane_stop        (lane_stop),
    .lane_down        (lane_down),
    .lane_down_status (lane_down_status),
    .lane_error       (lane_error),
    .lane_error_flags (lane_error_flags)
  );

  // ---------------------------------------------------------------------------
  // Stage 1 and 2 decode
  // ---------------------------------------------------------------------------
  logic                   s1_valid;
  logic [LANES-1:0]       s1_present;
  logic [LANES-1:0][63:0] s1_payload;
  logic [LANES-1:0][63:0] s2_payload;
  logic [LANES-1:0]       blk_config;
  logic [LANES-1:0]       blk_marker;
  logic                   slot_dict;
  logic                   slot_lit_first;
  logic                   slot_lit_second;
  logic                   slot_marker;
  logic                   slot_partial_marker;
  logic                   slot_control;
  logic                   slot_bad;
  logic [2:0]             bad_lane;
  logic [7:0]             bad_type;
  logic [LANES-1:0]       class_diff;

  top_decode #(
    .LANES (LANES)
  ) u_decode (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .test_enable         (test_enable),
    .dsk_data            (dsk_data),
    .dsk_valid           (dsk_valid),
    .slot_arrive         (slot_arrive),
    .s1_valid            (s1_valid),
    .s1_present          (s1_present),
    .s1_payload          (s1_payload),
    .s2_payload          (s2_payload),
    .blk_config          (blk_config),
    .blk_marker          (blk_marker),
    .marker_seq          (marker_seq),
    .slot_dict           (slot_dict),
    .slot_lit_first      (slot_lit_first),
    .slot_lit_second     (slot_lit_second),
    .slot_marker         (slot_marker),
    .slot_partial_marker (slot_partial_marker),
    .slot_control        (slot_control),
    .slot_bad            (slot_bad),
    .bad_lane            (bad_lane),
    .bad_type            (bad_type),
    .class_diff          (class_diff)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------
  logic                    cfg_accept;
  logic                    cfg_error;
  logic [2:0]              cfg_error_lane;
  logic [7:0]              cfg_error_cause;
  logic [7:0]              cfg_error_detail;
  logic                    cmd_valid;
  logic [3:0]              cmd_code;
  logic [7:0]              cmd_number;
  logic                    map_we;
  logic [6:0]              map_waddr;
  logic [63:0]             map_wdata;
  logic [LANES-1:0]        dict_we;
  logic [LANES-1:0][7:0]   dict_waddr;
  logic [LANES-1:0][127:0] dict_wdata;
  logic [LANES-1:0]        force_we;
  logic [LANES-1:0][5:0]   force_waddr;
  logic [LANES-1:0][255:0] force_wdata;

  top_config #(
    .LANES (LANES)
  ) u_config (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .test_enable      (test_enable),
    .s1_valid         (s1_valid),
    .s1_payload       (s1_payload),
    .s2_payload       (s2_payload),
    .blk_config       (blk_config),
    .cfg_accept       (cfg_accept),
    .cfg_error        (cfg_error),
    .cfg_error_lane   (cfg_error_lane),
    .cfg_error_cause  (cfg_error_cause),
    .cfg_error_detail (cfg_error_detail),
    .cmd_valid        (cmd_valid),
    .cmd_code         (cmd_code),
    .cmd_number       (cmd_number),
    .map_we           (map_we),
    .map_waddr        (map_waddr),
    .map_wdata        (map_wdata),
    .dict_we          (dict_we),
    .dict_waddr       (dict_waddr),
    .dict_wdata       (dict_wdata),
    .force_we         (force_we),
    .force_waddr      (force_waddr),
    .force_wdata      (force_wdata),
    .lane_sig_data    (lane_sig_data),
    .lane_sig_we      (lane_sig_we)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic        last_column;
  logic        col_dict_accept;
  logic        lit_first_accept;
  logic        lit_pending;
  logic        pair_confirm;
  logic        pos_clear;
  logic        s2_dict_col;
  logic        s2_readback;
  logic [7:0]  stop_number;
  logic        stop_pending;
  logic        event_valid;
  logic [3:0]  event_kind;
  logic [3:0]  event_lane;
  logic [15:0] event_info;
  logic        event_stop;
  logic        report_start;
  logic        readback_done;
  logic [7:0]  readback_mismatch;

  top_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                 (core_clk),
    .rst_n               (top_rst_n),
    .s1_valid            (s1_valid),
    .s1_present          (s1_present),
    .blk_marker          (blk_marker),
    .marker_seq0         (marker_seq[0]),
    .slot_dict           (slot_dict),
    .slot_lit_first      (slot_lit_first),
    .slot_lit_second     (slot_lit_second),
    .slot_marker         (slot_marker),
    .slot_partial_marker (slot_partial_marker),
    .slot_control        (slot_control),
    .slot_bad            (slot_bad),
    .bad_lane            (bad_lane),
    .bad_type            (bad_type),
    .class_diff          (class_diff),
    .marker_error        (marker_error),
    .marker_cause        (marker_cause),
    .marker_detail       (marker_detail),
    .marker_first        (marker_first),
    .aligned_skew        (aligned_skew),
    .marker_accept       (marker_accept),
    .cfg_error           (cfg_error),
    .cfg_error_lane      (cfg_error_lane),
    .cfg_error_cause     (cfg_error_cause),
    .cfg_error_detail    (cfg_error_detail),
    .cmd_valid           (cmd_valid),
    .cmd_code            (cmd_code),
    .cmd_number          (cmd_number),
    .cfg_accept          (cfg_accept),
    .last_column         (last_column),
    .col_dict_accept     (col_dict_accept),
    .lit_first_accept    (lit_first_accept),
    .lit_pending         (lit_pending),
    .pair_confirm        (pair_confirm),
    .pos_clear           (pos_clear),
    .s2_dict_col         (s2_dict_col),
    .s2_readback         (s2_readback),
    .lane_stop           (lane_stop),
    .slot_stop           (slot_stop),
    .stop_number         (stop_number),
    .stop_pending        (stop_pending),
    .lane_sig_done       (lane_sig_done),
    .lane_sig_match      (lane_sig_match),
    .event_valid         (event_valid),
    .event_kind          (event_kind),
    .event_lane          (event_lane),
    .event_info          (event_info),
    .event_stop          (event_stop),
    .report_start        (report_start),
    .readback_done       (readback_done),
    .readback_mismatch   (readback_mismatch)
  );

  // ---------------------------------------------------------------------------
  // Map and force rows
  // ---------------------------------------------------------------------------
  logic                    map_ce;
  logic [6:0]              map_addr;
  logic [63:0]             map_rdata;
  logic [LANES-1:0]        force_ce;
  logic [LANES-1:0][5:0]   force_addr;
  logic [LANES-1:0][255:0] force_rdata;
  logic                    force_valid;

  top_force #(
    .LANES (LANES)
  ) u_force (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .pos_clear        (pos_clear),
    .col_dict_accept  (col_dict_accept),
    .lit_first_accept (lit_first_accept),
    .pair_confirm     (pair_confirm),
    .s2_dict_col      (s2_dict_col),
    .last_column      (last_column),
    .map_we           (map_we),
    .map_waddr        (map_waddr),
    .map_ce           (map_ce),
    .map_addr         (map_addr),
    .map_rdata        (map_rdata),
    .force_we         (force_we),
    .force_waddr      (force_waddr),
    .force_ce         (force_ce),
    .force_addr       (force_addr),
    .force_valid      (force_valid)
  );

  sram_map u_map (
    .clk   (core_clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_wdata),
    .rdata (map_rdata)
  );

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]        dict_ce;
  logic [LANES-1:0][7:0]   dict_addr;
  logic [LANES-1:0][127:0] dict_rdata;

  top_merge #(
    .LANES (LANES)
  ) u_merge (
    .clk          (core_clk),
    .rst_n        (top_rst_n),
    .test_enable  (test_enable),
    .s1_payload   (s1_payload),
    .s2_payload   (s2_payload),
    .s2_dict_col  (s2_dict_col),
    .lit_pending  (lit_pending),
    .pair_confirm (pair_confirm),
    .s2_readback  (s2_readback),
    .dict_we      (dict_we),
    .dict_waddr   (dict_waddr),
    .dict_ce      (dict_ce),
    .dict_addr    (dict_addr),
    .dict_rdata   (dict_rdata),
    .force_valid  (force_valid),
    .force_rdata  (force_rdata),
    .col_data     (col_data),
    .col_valid    (col_valid),
    .col_readback (col_readback)
  );

  // ---------------------------------------------------------------------------
  // Dictionary and force memories
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_memory
    sram_dict u_dict (
      .clk   (core_clk),
      .ce    (dict_ce[lane]),
      .we    (dict_we[lane]),
      .addr  (dict_addr[lane]),
      .wdata (dict_wdata[lane]),
      .rdata (dict_rdata[lane])
    );

    sram_force u_force (
      .clk   (core_clk),
      .ce    (force_ce[lane]),
      .we    (force_we[lane]),
      .addr  (force_addr[lane]),
      .wdata (force_wdata[lane]),
      .rdata (force_rdata[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Status port
  // ---------------------------------------------------------------------------
  top_status #(
    .LANES (LANES)
  ) u_status (
    .clk               (core_clk),
    .rst_n             (top_rst_n),
    .test_enable       (test_enable),
    .slot_event_valid  (event_valid),
    .slot_event_kind   (event_kind),
    .slot_event_lane   (event_lane),
    .slot_event_info   (event_info),
    .slot_event_stop   (event_stop),
    .lane_down         (lane_down),
    .lane_down_status  (lane_down_status),
    .lane_error        (lane_error),
    .lane_error_flags  (lane_error_flags),
    .readback_done     (readback_done),
    .readback_mismatch (readback_mismatch),
    .report_start      (report_start),
    .lane_idle_del     (lane_idle_del),
    .lane_idle_ins     (lane_idle_ins),
    .lane_count_clear  (lane_count_clear),
    .stop_number       (stop_number),
    .stop_pending      (stop_pending),
    .status_data       (status_data),
    .status_valid      (status_valid),
    .status_ready      (status_ready)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Each partition's four chains run from scan_in[4K+3:4K] to
  // scan_out[4K+3:4K]. The top's own flops form chains 32 to 35, which are
  // stitched after placement, so those outputs stay low until then.
  assign scan_out[35:32] = '0;

  // ---------------------------------------------------------------------------
  // Column latency checks
  // ---------------------------------------------------------------------------
  // Both kinds take six cycles from the deskew output register that holds the
  // column's first block to the cycle in which chain_shift is high. Outside a
  // readback every shift must belong to a column accepted at that distance.
  // The raw reset disables them too, because before the first reset the
  // pipelined reset and the stage registers hold any value.
  // A configuration commit never meets a staging write of its own lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_staging_order
    assert property (@(posedge core_clk) disable iff (!top_rst_n || !core_rst_n)
      u_config.dict_commit_q[lane] || u_config.force_commit_q[lane] || u_config.sig_commit_q[lane]
      |-> !u_config.stage_we_q[lane]);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_latency
    assert property (@(posedge core_clk) disable iff (!top_rst_n || !core_rst_n)
      $past(col_dict_accept, 5) && $past(dsk_valid[lane] && dsk_data[lane][65:64] == 2'd2 && dsk_data[lane][7:0] == 8'h55, 6)
      |-> chain_shift[lane]);

    assert property (@(posedge core_clk) disable iff (!top_rst_n || !core_rst_n)
      $past(pair_confirm, 4) && $past(dsk_valid[lane] && dsk_data[lane][65:64] == 2'd0, 6)
      |-> chain_shift[lane]);

    assert property (@(posedge core_clk) disable iff (!top_rst_n || !core_rst_n)
      chain_shift[lane] && u_sequencer.mode_q != u_sequencer.READBACK
      |-> $past(col_dict_accept, 5) || $past(pair_confirm, 4));
  end

endmodule
