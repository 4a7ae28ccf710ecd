// ============================================================================
// DFFASRHQNx1_ASAP7_75t_R.v   Simulation model of the set/reset flop
// ============================================================================

// RESETN low presets the inverted state (QN high), SETN low clears it (QN
// low), and with both low QN is low, as in the cell's Liberty view.
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= !D;
  end

endmodule
