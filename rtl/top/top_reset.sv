// ============================================================================
// top_reset.sv   Core reset synchronizer and distribution pipelines
// ============================================================================

module top_reset #(
  parameter int LANES = 8
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_mode,
  output logic [LANES-1:0] lane_rst_n,
  output logic             top_rst_n
);

  logic sync_rst_n;

  sync_reset u_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (sync_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Distribution pipelines
  // ---------------------------------------------------------------------------
  // The top logic gets three flops and each partition two, because the
  // partition registers its core_rst_n once more on entry. The release then
  // reaches every register at the same edge.
  logic [LANES-1:0][1:0] lane_pipe_q;
  logic [2:0]            top_pipe_q;

  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_pipe_q[lane] <= {lane_pipe_q[lane][0], sync_rst_n};
    end
    top_pipe_q <= {top_pipe_q[1:0], sync_rst_n};
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_rst_n[lane] = lane_pipe_q[lane][1];
    end
  end

  assign top_rst_n = top_pipe_q[2];

endmodule
