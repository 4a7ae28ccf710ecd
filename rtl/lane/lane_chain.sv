// ============================================================================
// lane_chain.sv   Column and chain registers, readback loop
// ============================================================================

module lane_chain #(
  parameter int CHAIN_LENGTH   = 1024,
  parameter int LOOP_REGISTERS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [127:0] col_data,
  input  logic         col_valid,
  input  logic         col_readback,

  output logic [127:0] chain_out,
  output logic         chain_shift,
  input  logic [127:0] chain_in,

  // to the signature
  output logic         readback_start,
  output logic [127:0] capture,
  output logic         capture_valid,
  output logic         capture_last
);

  localparam int READBACK_SHIFTS = CHAIN_LENGTH + LOOP_REGISTERS;

  // captures number 1 .. CHAIN_LENGTH see the whole array once
  localparam logic [10:0] LAST_SIGNED = 11'(LOOP_REGISTERS + 1);

  // ---------------------------------------------------------------------------
  // Column register
  // ---------------------------------------------------------------------------
  logic [127:0] column_q;
  logic         column_valid_q;

  // loaded every cycle, so col_valid drives one flop only
  always_ff @(posedge clk) begin
    column_q <= col_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid_q <= 1'b0;
    end else begin
      column_valid_q <= col_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Readback schedule
  // ---------------------------------------------------------------------------
  // The array shifts at every edge that ends a cycle with chain_shift high,
  // and the capture register and the chain output register move only then.
  // chain_shift is always high while a readback is active, so the active flag
  // alone marks the shift edges of a readback.
  logic        request_q;
  logic        active_q;
  logic [10:0] shifts_left_q;
  logic        start;
  logic        shift_edge;
  logic        last_shift;
  logic        active_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= col_readback;
    end
  end

  assign start       = request_q && !active_q;
  assign shift_edge  = active_q;
  assign last_shift  = shift_edge && (shifts_left_q == 11'd1);
  assign active_next = start || (active_q && !last_shift);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q      <= 1'b0;
      shifts_left_q <= '0;
    end else if (start) begin
      active_q      <= 1'b1;
      shifts_left_q <= 11'(READBACK_SHIFTS);
    end else if (shift_edge) begin
      active_q      <= !last_shift;
      shifts_left_q <= shifts_left_q - 11'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Chain output and capture
  // ---------------------------------------------------------------------------
  // A column that arrives while the readback is active is dropped. In the
  // last shift cycle active_next is already 0, so the shift term needs the
  // active flag as well.
  logic column_take;

  assign column_take = column_valid_q && !active_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_shift <= 1'b0;
    end else begin
      chain_shift <= active_next || column_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out <= '0;
    end else if (shift_edge) begin
      chain_out <= capture;
    end else if (column_take) begin
      chain_out <= column_q;
    end
  end

  // capture gate, also open in reset
  logic capture_load;
  logic capture_clk;

  assign capture_load = !rst_n || shift_edge;

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= chain_in;
    end
  end

  // ---------------------------------------------------------------------------
  // Signature strobes
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_start <= 1'b0;
      capture_valid  <= 1'b0;
      capture_last   <= 1'b0;
    end else begin
      readback_start <= start;
      capture_valid  <= shift_edge && (shifts_left_q >= LAST_SIGNED);
      capture_last   <= shift_edge && (shifts_left_q == LAST_SIGNED);
    end
  end

endmodule
