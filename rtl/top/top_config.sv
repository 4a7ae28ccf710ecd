// ============================================================================
// top_config.sv   Configuration packets into registers and memories
// ============================================================================

module top_config #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic                    s1_valid,
  input  logic [LANES-1:0][63:0]  s1_payload,
  input  logic [LANES-1:0][63:0]  s2_payload,
  input  logic [LANES-1:0]        blk_config,
  input  logic                    cfg_accept,

  output logic                    cfg_error,
  output logic [2:0]              cfg_error_lane,
  output logic [7:0]              cfg_error_cause,
  output logic [7:0]              cfg_error_detail,
  output logic                    cmd_valid,
  output logic [3:0]              cmd_code,
  output logic [7:0]              cmd_number,

  output logic                    map_we,
  output logic [6:0]              map_waddr,
  output logic [63:0]             map_wdata,
  output logic [LANES-1:0]        dict_we,
  output logic [LANES-1:0][7:0]   dict_waddr,
  output logic [LANES-1:0][127:0] dict_wdata,
  output logic [LANES-1:0]        force_we,
  output logic [LANES-1:0][5:0]   force_waddr,
  output logic [LANES-1:0][255:0] force_wdata,
  output logic [LANES-1:0][31:0]  lane_sig_data,
  output logic [LANES-1:0][1:0]   lane_sig_we
);

  localparam logic [3:0] SPACE_GLOBAL = 4'd0;
  localparam logic [3:0] SPACE_MAP    = 4'd1;
  localparam logic [3:0] SPACE_DICT   = 4'd2;
  localparam logic [3:0] SPACE_FORCE  = 4'd3;
  localparam logic [3:0] SPACE_LANE   = 4'd4;

  localparam logic [7:0] CAUSE_SPACE   = 8'd4;
  localparam logic [7:0] CAUSE_ADDRESS = 8'd5;
  localparam logic [7:0] CAUSE_CHUNK   = 8'd6;

  // ---------------------------------------------------------------------------
  // Field checks per lane
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][3:0]  space;
  logic [LANES-1:0][3:0]  chunk;
  logic [LANES-1:0][11:0] addr;
  logic [LANES-1:0][31:0] data;
  logic [LANES-1:0][3:0]  last_chunk;
  logic [LANES-1:0]       space_ok;
  logic [LANES-1:0]       addr_ok;
  logic [LANES-1:0]       lane_bad;
  logic [LANES-1:0][7:0]  lane_cause;
  logic [LANES-1:0]       commit;
  logic [LANES-1:0]       stage;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      space[lane] = s1_payload[lane][11:8];
      chunk[lane] = s1_payload[lane][15:12];
      addr[lane]  = s1_payload[lane][27:16];
      data[lane]  = s1_payload[lane][63:32];

      case (space[lane])
        SPACE_GLOBAL: begin
          space_ok[lane]   = lane == 0;
          addr_ok[lane]    = addr[lane] == 12'd0;
          last_chunk[lane] = 4'd0;
        end
        SPACE_MAP: begin
          space_ok[lane]   = lane == 0;
          addr_ok[lane]    = addr[lane] < 12'd128;
          last_chunk[lane] = 4'd1;
        end
        SPACE_DICT: begin
          space_ok[lane]   = 1'b1;
          addr_ok[lane]    = addr[lane] < 12'd256;
          last_chunk[lane] = 4'd3;
        end
        SPACE_FORCE: begin
          space_ok[lane]   = 1'b1;
          addr_ok[lane]    = addr[lane] < 12'd64;
          last_chunk[lane] = 4'd7;
        end
        SPACE_LANE: begin
          space_ok[lane]   = 1'b1;
          addr_ok[lane]    = addr[lane] == 12'd0;
          last_chunk[lane] = 4'd1;
        end
        default: begin
          space_ok[lane]   = 1'b0;
          addr_ok[lane]    = 1'b0;
          last_chunk[lane] = 4'd0;
        end
      endcase

      if (!space_ok[lane]) begin
        lane_cause[lane] = CAUSE_SPACE;
      end else if (!addr_ok[lane]) begin
        lane_cause[lane] = CAUSE_ADDRESS;
      end else begin
        lane_cause[lane] = CAUSE_CHUNK;
      end
      lane_bad[lane] = blk_config[lane] && !(space_ok[lane] && addr_ok[lane] && chunk[lane] <= last_chunk[lane]);
      commit[lane]   = blk_config[lane] && chunk[lane] == last_chunk[lane];
      stage[lane]    = blk_config[lane] && chunk[lane] < last_chunk[lane];
    end
  end

  // Lowest lane in error
  always_comb begin
    cfg_error        = |lane_bad;
    cfg_error_lane   = '0;
    cfg_error_cause  = '0;
    cfg_error_detail = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_bad[lane]) begin
        cfg_error_lane   = 3'(lane);
        cfg_error_cause  = lane_cause[lane];
        cfg_error_detail = {space[lane], chunk[lane]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Global register (COMMAND)
  // ---------------------------------------------------------------------------
  assign cmd_valid  = commit[0] && space[0] == SPACE_GLOBAL && addr_ok[0];
  assign cmd_code   = data[0][3:0];
  assign cmd_number = data[0][15:8];

  // ---------------------------------------------------------------------------
  // Staging registers, written at stage 3
  // ---------------------------------------------------------------------------
  // Slot acceptance reaches one registered enable per lane, and the chunk is
  // written one edge later from the stage 2 payload register. A commit on the
  // lane cannot share that slot, so a dictionary or force commit, which reads
  // staging at stage 3, still sees every chunk before it.
  logic [LANES-1:0]            stage_we_q;
  logic [LANES-1:0][6:0][31:0] staging_q;
  logic [LANES-1:0][6:0]       staging_we;
  logic [LANES-1:0][6:0]       staging_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_we_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        stage_we_q[lane] <= cfg_accept && stage[lane];
      end
    end
  end

  // One gate per lane and word
  for (genvar lane = 0; lane < LANES; lane++) begin : g_staging_lane
    for (genvar index = 0; index < 7; index++) begin : g_staging_word
      assign staging_we[lane][index] = stage_we_q[lane] && s2_payload[lane][15:12] == 4'(index);

      clock_gate u_gate (
        .clk         (clk),
        .enable      (staging_we[lane][index]),
        .test_enable (test_enable),
        .gated_clk   (staging_clk[lane][index])
      );

      always_ff @(posedge staging_clk[lane][index]) begin
        staging_q[lane][index] <= s2_payload[lane][63:32];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Map write at stage 2
  // ---------------------------------------------------------------------------
  // The map commits a stage ahead of the staging write, so a chunk 0 taken in
  // the slot just before comes from the stage 2 payload register instead.
  logic        map_low_bypass;
  logic [31:0] map_low;

  assign map_low_bypass = stage_we_q[0] && s2_payload[0][15:12] == 4'd0;
  assign map_low        = map_low_bypass ? s2_payload[0][63:32] : staging_q[0][0];

  assign map_we    = cfg_accept && commit[0] && space[0] == SPACE_MAP;
  assign map_waddr = addr[0][6:0];
  assign map_wdata = {data[0], map_low};

  // ---------------------------------------------------------------------------
  // Dictionary and force writes at stage 3
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] dict_commit_q;
  logic [LANES-1:0] force_commit_q;
  logic [LANES-1:0] sig_commit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dict_commit_q  <= '0;
      force_commit_q <= '0;
      sig_commit_q   <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        dict_commit_q[lane]  <= cfg_accept && commit[lane] && space[lane] == SPACE_DICT;
        force_commit_q[lane] <= cfg_accept && commit[lane] && space[lane] == SPACE_FORCE;
        sig_commit_q[lane]   <= cfg_accept && commit[lane] && space[lane] == SPACE_LANE;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dict_we[lane]     = dict_commit_q[lane];
      dict_waddr[lane]  = s2_payload[lane][23:16];
      dict_wdata[lane]  = {s2_payload[lane][63:32], staging_q[lane][2:0]};
      force_we[lane]    = force_commit_q[lane];
      force_waddr[lane] = s2_payload[lane][21:16];
      force_wdata[lane] = {s2_payload[lane][63:32], staging_q[lane]};
    end
  end

  // ---------------------------------------------------------------------------
  // Signature words beside the decode
  // ---------------------------------------------------------------------------
  // The signature port takes its words from these copies and not from the
  // staging and payload registers in the memory field. sig_low_q mirrors
  // staging chunk 0, which every space shares, and is written at stage 3 like
  // staging.
  logic [LANES-1:0][31:0] sig_word_q;
  logic [LANES-1:0]       sig_word_we;
  logic [LANES-1:0]       sig_word_clk;
  logic [LANES-1:0]       sig_low_we_q;
  logic [LANES-1:0][31:0] sig_low_q;
  logic [LANES-1:0]       sig_low_clk;
  logic [LANES-1:0][31:0] sig_low;

  // Configuration word at stage 3, taken from every configuration block
  // before the slot is accepted
  for (genvar lane = 0; lane < LANES; lane++) begin : g_sig_word
    assign sig_word_we[lane] = s1_valid && blk_config[lane];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sig_word_we[lane]),
      .test_enable (test_enable),
      .gated_clk   (sig_word_clk[lane])
    );

    always_ff @(posedge sig_word_clk[lane]) begin
      sig_word_q[lane] <= data[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sig_low_we_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        sig_low_we_q[lane] <= cfg_accept && stage[lane] && chunk[lane] == 4'd0;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sig_low
    clock_gate u_gate (
      .clk         (clk),
      .enable      (sig_low_we_q[lane]),
      .test_enable (test_enable),
      .gated_clk   (sig_low_clk[lane])
    );

    always_ff @(posedge sig_low_clk[lane]) begin
      sig_low_q[lane] <= sig_word_q[lane];
    end
  end

  // Chunk 0 as staging holds it at stage 2
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      sig_low[lane] = sig_low_we_q[lane] ? sig_word_q[lane] : sig_low_q[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Expected signature, low word at stage 2 and high word at stage 3
  // ---------------------------------------------------------------------------
  // Two commits in a row on one lane ask for the port at the same edge. The
  // older high word wins and the younger low word is dropped. Nothing is lost,
  // because no chunk lies between the two commits and that low word equals
  // the one already written. The data register loads for every valid lane
  // commit before acceptance is known, so only the write enables wait for
  // acceptance. The partition reads the data only with a write enable.
  logic [LANES-1:0][31:0] sig_data_q;
  logic [LANES-1:0]       sig_data_we;
  logic [LANES-1:0]       sig_data_clk;
  logic [LANES-1:0][1:0]  sig_we_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sig_we_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (sig_commit_q[lane]) begin
          sig_we_q[lane] <= 2'b10;
        end else begin
          sig_we_q[lane] <= {1'b0, cfg_accept && commit[lane] && space[lane] == SPACE_LANE};
        end
      end
    end
  end

  // The reset edge passes the gate too
  for (genvar lane = 0; lane < LANES; lane++) begin : g_sig_data
    assign sig_data_we[lane] = !rst_n || sig_commit_q[lane] || (s1_valid && commit[lane] && space[lane] == SPACE_LANE);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sig_data_we[lane]),
      .test_enable (test_enable),
      .gated_clk   (sig_data_clk[lane])
    );

    always_ff @(posedge sig_data_clk[lane]) begin
      if (!rst_n) begin
        sig_data_q[lane] <= '0;
      end else if (sig_commit_q[lane]) begin
        sig_data_q[lane] <= sig_word_q[lane];
      end else begin
        sig_data_q[lane] <= sig_low[lane];
      end
    end
  end

  assign lane_sig_data = sig_data_q;
  assign lane_sig_we   = sig_we_q;

endmodule
