// ============================================================================
// sre_array.sv   Emulation array model: 1024 chains of 1024 cells
// ============================================================================

`timescale 1ns/1fs

module sre_array
  import sre_tb_pkg::*;
  import sre_scoreboard_pkg::*;
(
  input  wire                   core_clk,
  input  wire [COLUMN_BITS-1:0] chain_out,
  input  wire [LANES-1:0]       chain_shift,
  output wire [COLUMN_BITS-1:0] chain_in
);

  // Set by the testbench at time zero
  sre_cells cells;

  // A lane shifts at the edge that ends a cycle with its chain_shift high.
  // chain_in shows the last cell, updated after the edge.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    lane_bits_t last_cell = '0;

    assign chain_in[lane*CHAIN_BITS +: CHAIN_BITS] = last_cell;

    always @(posedge core_clk) begin
      if (chain_shift[lane] === 1'b1) cells.shift(lane, chain_out[lane*CHAIN_BITS +: CHAIN_BITS]);
      last_cell <= cells.last[lane];
    end
  end

endmodule
