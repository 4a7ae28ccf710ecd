// ============================================================================
// lane_signature.sv   Readback signature and compare
// ============================================================================

module lane_signature (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,
  input  logic         readback_start,
  input  logic [127:0] capture,
  input  logic         capture_valid,
  input  logic         capture_last,
  input  logic [63:0]  expected,
  output logic         done,
  output logic         match
);

  // x^64 + x^4 + x^3 + x + 1, Galois form shifting towards bit 63
  localparam logic [63:0] TAPS = 64'h1B;

  logic [63:0] signature_q;
  logic [63:0] stepped;
  logic [63:0] folded;
  logic        final_q;

  assign stepped = {signature_q[62:0], 1'b0} ^ (signature_q[63] ? TAPS : 64'd0);
  assign folded  = capture[63:0] ^ capture[127:64];

  // ---------------------------------------------------------------------------
  // Signature register
  // ---------------------------------------------------------------------------
  logic signature_load;
  logic signature_clk;

  assign signature_load = readback_start || capture_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (signature_load),
    .test_enable (test_enable),
    .gated_clk   (signature_clk)
  );

  // Cleared by the start of each readback only, since it is compared after one
  always_ff @(posedge signature_clk) begin
    if (readback_start) begin
      signature_q <= '0;
    end else begin
      signature_q <= stepped ^ folded;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      final_q <= 1'b0;
      done    <= 1'b0;
      match   <= 1'b0;
    end else begin
      final_q <= capture_valid && capture_last;
      done    <= final_q;
      match   <= final_q && (signature_q == expected);
    end
  end

endmodule
