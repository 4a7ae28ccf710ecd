// ============================================================================
// lane_descramble.sv   Self-synchronizing descrambler, 64 bits a cycle
// ============================================================================

module lane_descramble (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [65:0] block_in,
  input  logic        valid_in,
  output logic [65:0] block_out,
  output logic        idle_out,
  output logic        valid_out
);

  localparam logic [1:0] HEADER_CONTROL = 2'b10;
  localparam logic [7:0] TYPE_IDLE      = 8'h1E;

  // ---------------------------------------------------------------------------
  // Serial stream
  // ---------------------------------------------------------------------------
  // stream[58 + k] is payload bit k of this block and stream[57:0] holds the
  // last 58 scrambled bits before it, so d[n] = s[n] ^ s[n-39] ^ s[n-58]
  // takes stream bits 58 + k, 19 + k and k.
  logic [57:0]  history_q;
  logic [121:0] stream;
  logic [63:0]  payload;

  assign stream  = {block_in[65:2], history_q};
  assign payload = stream[121:58] ^ stream[82:19] ^ stream[63:0];

  always_ff @(posedge clk) begin
    history_q <= block_in[65:8];
    block_out <= {payload, block_in[1:0]};
  end

  // ---------------------------------------------------------------------------
  // Idle flag
  // ---------------------------------------------------------------------------
  // The idle decode is registered beside the block, so that the elastic
  // buffer's idle deletion and the entry gate enables behind it start at flops.
  always_ff @(posedge clk) begin
    idle_out <= (block_in[1:0] == HEADER_CONTROL) && (payload[7:0] == TYPE_IDLE);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

endmodule
