// ============================================================================
// top_decode.sv   Lane block decoders and slot classification
// ============================================================================

module top_decode #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  input  logic [LANES-1:0][65:0] dsk_data,
  input  logic [LANES-1:0]       dsk_valid,
  input  logic                   slot_arrive,

  output logic                   s1_valid,
  output logic [LANES-1:0]       s1_present,
  output logic [LANES-1:0][63:0] s1_payload,
  output logic [LANES-1:0][63:0] s2_payload,

  output logic [LANES-1:0]       blk_config,
  output logic [LANES-1:0]       blk_marker,
  output logic [LANES-1:0][7:0]  marker_seq,

  output logic                   slot_dict,
  output logic                   slot_lit_first,
  output logic                   slot_lit_second,
  output logic                   slot_marker,
  output logic                   slot_partial_marker,
  output logic                   slot_control,
  output logic                   slot_bad,
  output logic [2:0]             bad_lane,
  output logic [7:0]             bad_type,
  output logic [LANES-1:0]       class_diff
);

  localparam logic [1:0] KIND_LIT_FIRST  = 2'd0;
  localparam logic [1:0] KIND_LIT_SECOND = 2'd1;
  localparam logic [1:0] KIND_CONTROL    = 2'd2;
  localparam logic [1:0] KIND_MARKER     = 2'd3;

  localparam logic [7:0] TYPE_DICT   = 8'h55;
  localparam logic [7:0] TYPE_CONFIG = 8'h66;
  localparam logic [7:0] TYPE_NOOP   = 8'h33;

  // ---------------------------------------------------------------------------
  // Stage 1 transport registers
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][1:0]  s1_kind_q;
  logic [LANES-1:0][63:0] s1_payload_q;
  logic [LANES-1:0]       s1_present_q;
  logic                   s1_valid_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      s1_kind_q[lane]    <= dsk_data[lane][65:64];
      s1_payload_q[lane] <= dsk_data[lane][63:0];
    end
    if (!rst_n) begin
      s1_valid_q   <= 1'b0;
      s1_present_q <= '0;
    end else begin
      s1_valid_q   <= slot_arrive;
      s1_present_q <= dsk_valid;
    end
  end

  assign s1_valid   = s1_valid_q;
  assign s1_present = s1_present_q;
  assign s1_payload = s1_payload_q;

  // ---------------------------------------------------------------------------
  // Stage 2 payload registers
  // ---------------------------------------------------------------------------
  // The first literal half, the dictionary index and the configuration word
  // of a commit are all taken from here one stage later. Every reader waits
  // for a flag that an accepted slot set, so the stage loads only behind a
  // valid stage 1 slot.
  logic [LANES-1:0][63:0] s2_payload_q;
  logic [LANES-1:0]       s2_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_stage2
    clock_gate u_gate (
      .clk         (clk),
      .enable      (s1_valid_q),
      .test_enable (test_enable),
      .gated_clk   (s2_clk[lane])
    );

    always_ff @(posedge s2_clk[lane]) begin
      s2_payload_q[lane] <= s1_payload_q[lane];
    end
  end

  assign s2_payload = s2_payload_q;

  // ---------------------------------------------------------------------------
  // Block kind per lane
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]      blk_lit_first;
  logic [LANES-1:0]      blk_lit_second;
  logic [LANES-1:0]      blk_dict;
  logic [LANES-1:0]      blk_noop;
  logic [LANES-1:0]      blk_bad;
  logic [LANES-1:0]      blk_control;
  logic [LANES-1:0][2:0] blk_class;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      blk_control[lane]    = s1_kind_q[lane] == KIND_CONTROL;
      blk_lit_first[lane]  = s1_kind_q[lane] == KIND_LIT_FIRST;
      blk_lit_second[lane] = s1_kind_q[lane] == KIND_LIT_SECOND;
      blk_marker[lane]     = s1_kind_q[lane] == KIND_MARKER;
      blk_dict[lane]       = blk_control[lane] && s1_payload_q[lane][7:0] == TYPE_DICT;
      blk_config[lane]     = blk_control[lane] && s1_payload_q[lane][7:0] == TYPE_CONFIG;
      blk_noop[lane]       = blk_control[lane] && s1_payload_q[lane][7:0] == TYPE_NOOP;
      blk_bad[lane]        = blk_control[lane] && !blk_dict[lane] && !blk_config[lane] && !blk_noop[lane];
      marker_seq[lane]     = s1_payload_q[lane][15:8];
    end
  end

  // Class codes only serve the mixed-slot report
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (blk_lit_first[lane]) begin
        blk_class[lane] = 3'd0;
      end else if (blk_lit_second[lane]) begin
        blk_class[lane] = 3'd1;
      end else if (blk_dict[lane]) begin
        blk_class[lane] = 3'd2;
      end else if (blk_marker[lane]) begin
        blk_class[lane] = 3'd3;
      end else begin
        blk_class[lane] = 3'd4;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot classification
  // ---------------------------------------------------------------------------
  always_comb begin
    slot_dict           = &blk_dict;
    slot_lit_first      = &blk_lit_first;
    slot_lit_second     = &blk_lit_second;
    slot_marker         = &blk_marker;
    slot_partial_marker = |blk_marker && !(&blk_marker);
    slot_control        = &(blk_config | blk_noop);
    slot_bad            = |blk_bad;
    for (int lane = 0; lane < LANES; lane++) begin
      class_diff[lane] = blk_class[lane] != blk_class[0];
    end
  end

  // Lowest lane with an unknown control type
  always_comb begin
    bad_lane = '0;
    bad_type = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (blk_bad[lane]) begin
        bad_lane = 3'(lane);
        bad_type = s1_payload_q[lane][7:0];
      end
    end
  end

endmodule
