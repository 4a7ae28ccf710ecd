// ============================================================================
// top_force.sv   Shift position, map read and force row select
// ============================================================================

module top_force #(
  parameter int LANES = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pos_clear,
  input  logic                  col_dict_accept,
  input  logic                  lit_first_accept,
  input  logic                  pair_confirm,
  input  logic                  s2_dict_col,
  output logic                  last_column,

  input  logic                  map_we,
  input  logic [6:0]            map_waddr,
  output logic                  map_ce,
  output logic [6:0]            map_addr,
  input  logic [63:0]           map_rdata,

  input  logic [LANES-1:0]      force_we,
  input  logic [LANES-1:0][5:0] force_waddr,
  output logic [LANES-1:0]      force_ce,
  output logic [LANES-1:0][5:0] force_addr,
  output logic                  force_valid
);

  // ---------------------------------------------------------------------------
  // Shift position
  // ---------------------------------------------------------------------------
  // A literal column reads the map with its first half and moves the
  // position with its second, so no slot can use the position in between.
  logic [9:0] pos_q;
  logic [2:0] entry_sel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_q <= '0;
    end else if (pos_clear) begin
      pos_q <= '0;
    end else if (col_dict_accept || pair_confirm) begin
      pos_q <= pos_q + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    entry_sel_q <= pos_q[2:0];
  end

  assign last_column = &pos_q;

  // ---------------------------------------------------------------------------
  // Map port, stage 2
  // ---------------------------------------------------------------------------
  assign map_ce   = col_dict_accept || lit_first_accept || map_we;
  assign map_addr = map_we ? map_waddr : pos_q[9:3];

  // ---------------------------------------------------------------------------
  // Force row select and force ports, stage 3
  // ---------------------------------------------------------------------------
  logic       entry_valid;
  logic [5:0] entry_row;
  logic       force_read;
  logic       force_valid_q;

  assign entry_valid = map_rdata[8*entry_sel_q + 7];
  assign entry_row   = map_rdata[8*entry_sel_q +: 6];
  assign force_read  = (s2_dict_col || pair_confirm) && entry_valid;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      force_ce[lane]   = force_read || force_we[lane];
      force_addr[lane] = force_we[lane] ? force_waddr[lane] : entry_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      force_valid_q <= 1'b0;
    end else begin
      force_valid_q <= force_read;
    end
  end

  assign force_valid = force_valid_q;

endmodule
