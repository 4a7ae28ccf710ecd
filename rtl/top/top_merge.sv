// ============================================================================
// top_merge.sv   Literal assembly, force merge and merged column
// ============================================================================

module top_merge #(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic [LANES-1:0][63:0]  s1_payload,
  input  logic [LANES-1:0][63:0]  s2_payload,
  input  logic                    s2_dict_col,
  input  logic                    lit_pending,
  input  logic                    pair_confirm,
  input  logic                    s2_readback,

  input  logic [LANES-1:0]        dict_we,
  input  logic [LANES-1:0][7:0]   dict_waddr,
  output logic [LANES-1:0]        dict_ce,
  output logic [LANES-1:0][7:0]   dict_addr,
  input  logic [LANES-1:0][127:0] dict_rdata,

  input  logic                    force_valid,
  input  logic [LANES-1:0][255:0] force_rdata,

  output logic [LANES-1:0][127:0] col_data,
  output logic [LANES-1:0]        col_valid,
  output logic [LANES-1:0]        col_readback
);

  // ---------------------------------------------------------------------------
  // Dictionary ports, stage 3
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dict_ce[lane]   = s2_dict_col || dict_we[lane];
      dict_addr[lane] = dict_we[lane] ? dict_waddr[lane] : s2_payload[lane][15:8];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3 registers
  // ---------------------------------------------------------------------------
  // The second half comes straight from stage 1 and joins the first half,
  // which has waited one cycle in stage 2.
  logic                    column3_q;
  logic                    literal3_q;
  logic                    readback3_q;
  logic [LANES-1:0][127:0] literal_q;
  logic [LANES-1:0]        literal_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column3_q   <= 1'b0;
      literal3_q  <= 1'b0;
      readback3_q <= 1'b0;
    end else begin
      column3_q   <= s2_dict_col || pair_confirm;
      literal3_q  <= pair_confirm;
      readback3_q <= s2_readback;
    end
  end

  // A pair can be confirmed only in the cycle after a first half was
  // accepted, so the registered lit_pending opens the gate a cycle early.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_literal
    clock_gate u_gate (
      .clk         (clk),
      .enable      (lit_pending),
      .test_enable (test_enable),
      .gated_clk   (literal_clk[lane])
    );

    always_ff @(posedge literal_clk[lane]) begin
      literal_q[lane] <= {s1_payload[lane], s2_payload[lane]};
    end
  end

  // ---------------------------------------------------------------------------
  // Literal select and force merge, stage 4
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][127:0] column;
  logic [LANES-1:0][127:0] mask;
  logic [LANES-1:0][127:0] value;
  logic [LANES-1:0][127:0] merged;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      column[lane] = literal3_q ? literal_q[lane] : dict_rdata[lane];
      mask[lane]   = force_valid ? force_rdata[lane][127:0] : '0;
      value[lane]  = force_rdata[lane][255:128];
      merged[lane] = (column[lane] & ~mask[lane]) | (value[lane] & mask[lane]);
    end
  end

  // ---------------------------------------------------------------------------
  // Merged column registers
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][127:0] col_data_q;
  logic [LANES-1:0]        col_data_clk;
  logic [LANES-1:0]        col_valid_q;
  logic [LANES-1:0]        col_readback_q;

  // The partitions read col_data only with col_valid, so the column loads
  // only behind column3_q and holds otherwise.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    clock_gate u_gate (
      .clk         (clk),
      .enable      (column3_q),
      .test_enable (test_enable),
      .gated_clk   (col_data_clk[lane])
    );

    always_ff @(posedge col_data_clk[lane]) begin
      col_data_q[lane] <= merged[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      col_valid_q    <= '0;
      col_readback_q <= '0;
    end else begin
      col_valid_q    <= {LANES{column3_q}};
      col_readback_q <= {LANES{readback3_q}};
    end
  end

  assign col_data     = col_data_q;
  assign col_valid    = col_valid_q;
  assign col_readback = col_readback_q;

endmodule
