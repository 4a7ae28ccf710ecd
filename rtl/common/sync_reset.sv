// ============================================================================
// sync_reset.sv   Reset synchronizer, asynchronous assert
// ============================================================================

module sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_qn;
  logic second_qn;

  // ---------------------------------------------------------------------------
  // Two stages
  // ---------------------------------------------------------------------------
  // The cells have only an inverted output. The first stage is preset to 1
  // and captures the inverse of 1, the second is cleared to 0 and captures the
  // inverse of the first, so the release reaches the output without inverters.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (second_qn)
  );

  // ---------------------------------------------------------------------------
  // Test bypass
  // ---------------------------------------------------------------------------
  assign rst_sync_n = test_mode ? rst_n : second_qn;

endmodule
