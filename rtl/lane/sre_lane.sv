// ============================================================================
// sre_lane.sv   Lane partition of the restore engine
// ============================================================================

module sre_lane #(
  parameter int DESKEW_DEPTH = 28
) (
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [65:0]  rx_data,

  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic [65:0]  dsk_data,
  output logic         dsk_valid,
  output logic [4:0]   dsk_count,
  output logic         dsk_marker,
  input  logic         dsk_pop,
  input  logic         dsk_align,

  input  logic [127:0] col_data,
  input  logic         col_valid,
  input  logic         col_readback,
  output logic [127:0] chain_out,
  output logic         chain_shift,
  input  logic [127:0] chain_in,

  input  logic [31:0]  lane_sig_data,
  input  logic [1:0]   lane_sig_we,
  output logic         lane_sig_done,
  output logic         lane_sig_match,
  output logic [3:0]   lane_status,
  output logic [7:0]   lane_idle_del,
  output logic [7:0]   lane_idle_ins,
  input  logic         lane_count_clear,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // core_rst_n arrives late in the cycle from the top, so it is registered
  // once before it fans out to the core_clk logic.
  logic core_reset_n;

  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  logic rx_reset_n;

  sync_reset u_rx_reset (
    .clk        (rx_clk),
    .rst_n      (rx_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rx_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Clock gate test enable
  // ---------------------------------------------------------------------------
  // Every gate is open in scan shift and in test mode, so each gated flop
  // shifts and captures like an ungated one.
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  // ---------------------------------------------------------------------------
  // Block lock and descrambler
  // ---------------------------------------------------------------------------
  logic [65:0] aligned_block;
  logic        aligned_valid;
  logic        locked;
  logic [65:0] plain_block;
  logic        plain_idle;
  logic        plain_valid;

  lane_rx_align u_rx_align (
    .clk         (rx_clk),
    .rst_n       (rx_reset_n),
    .rx_data     (rx_data),
    .block       (aligned_block),
    .block_valid (aligned_valid),
    .locked      (locked)
  );

  lane_descramble u_descramble (
    .clk       (rx_clk),
    .rst_n     (rx_reset_n),
    .block_in  (aligned_block),
    .valid_in  (aligned_valid),
    .block_out (plain_block),
    .idle_out  (plain_idle),
    .valid_out (plain_valid)
  );

  // ---------------------------------------------------------------------------
  // Elastic buffer
  // ---------------------------------------------------------------------------
  logic [63:0] elastic_payload;
  logic        elastic_valid;
  logic        elastic_is_data;
  logic        elastic_is_marker;
  logic        elastic_busy;
  logic        elastic_locked;
  logic        elastic_overflow;
  logic        idle_deleted;
  logic        idle_inserted;
  logic        deskew_stop;
  logic        deskew_dropping;
  logic        align;

  lane_elastic u_elastic (
    .wr_clk           (rx_clk),
    .wr_rst_n         (rx_reset_n),
    .wr_block         (plain_block),
    .wr_idle          (plain_idle),
    .wr_valid         (plain_valid),
    .wr_locked        (locked),
    .rd_clk           (core_clk),
    .rd_rst_n         (core_reset_n),
    .rd_stop          (deskew_stop),
    .rd_dropping      (deskew_dropping),
    .rd_payload       (elastic_payload),
    .rd_valid         (elastic_valid),
    .rd_is_data       (elastic_is_data),
    .rd_is_marker     (elastic_is_marker),
    .rd_busy          (elastic_busy),
    .rd_locked        (elastic_locked),
    .rd_overflow      (elastic_overflow),
    .rd_idle_deleted  (idle_deleted),
    .rd_idle_inserted (idle_inserted),
    .test_enable      (test_enable)
  );

  // ---------------------------------------------------------------------------
  // Deskew buffer
  // ---------------------------------------------------------------------------
  logic deskew_overflow;

  lane_deskew #(
    .DESKEW_DEPTH (DESKEW_DEPTH)
  ) u_deskew (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .test_enable  (test_enable),
    .flush        (elastic_busy),
    .in_payload   (elastic_payload),
    .in_valid     (elastic_valid),
    .in_is_data   (elastic_is_data),
    .in_is_marker (elastic_is_marker),
    .stop         (deskew_stop),
    .dsk_data     (dsk_data),
    .dsk_valid    (dsk_valid),
    .dsk_count    (dsk_count),
    .dsk_marker   (dsk_marker),
    .dsk_pop      (dsk_pop),
    .dsk_align    (dsk_align),
    .align        (align),
    .dropping     (deskew_dropping),
    .overflow     (deskew_overflow)
  );

  // ---------------------------------------------------------------------------
  // Chains and signature
  // ---------------------------------------------------------------------------
  logic         readback_start;
  logic [127:0] capture;
  logic         capture_valid;
  logic         capture_last;
  logic [63:0]  expected;

  lane_chain u_chain (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (test_enable),
    .col_data       (col_data),
    .col_valid      (col_valid),
    .col_readback   (col_readback),
    .chain_out      (chain_out),
    .chain_shift    (chain_shift),
    .chain_in       (chain_in),
    .readback_start (readback_start),
    .capture        (capture),
    .capture_valid  (capture_valid),
    .capture_last   (capture_last)
  );

  lane_signature u_signature (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .test_enable    (test_enable),
    .readback_start (readback_start),
    .capture        (capture),
    .capture_valid  (capture_valid),
    .capture_last   (capture_last),
    .expected       (expected),
    .done           (lane_sig_done),
    .match          (lane_sig_match)
  );

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------
  lane_regs u_regs (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .test_enable      (test_enable),
    .sig_data         (lane_sig_data),
    .sig_we           (lane_sig_we),
    .expected         (expected),
    .idle_deleted     (idle_deleted),
    .idle_inserted    (idle_inserted),
    .count_clear      (lane_count_clear),
    .idle_del_count   (lane_idle_del),
    .idle_ins_count   (lane_idle_ins),
    .align            (align),
    .busy             (elastic_busy),
    .locked           (elastic_locked),
    .elastic_overflow (elastic_overflow),
    .deskew_overflow  (deskew_overflow),
    .status           (lane_status)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The chains are stitched in the layout, which reconnects scan_out
  assign scan_out = 4'd0;

endmodule
