// ============================================================================
// ICGx1_ASAP7_75t_R.v   Simulation model of the integrated clock gate
// ============================================================================

// The latch is open while CLK is low, so an enable that settles before the
// rising edge passes that edge, and a change while CLK is high waits.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);

  reg open_q;

  always @(CLK or ENA or SE) begin
    if (!CLK)
      open_q = ENA | SE;
  end

  assign GCLK = CLK & open_q;

endmodule
