// ============================================================================
// lane_regs.sv   Expected signature, idle counters and lane status
// ============================================================================

module lane_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic [31:0] sig_data,
  input  logic [1:0]  sig_we,
  output logic [63:0] expected,

  input  logic        idle_deleted,
  input  logic        idle_inserted,
  input  logic        count_clear,
  output logic [7:0]  idle_del_count,
  output logic [7:0]  idle_ins_count,

  input  logic        align,
  input  logic        busy,
  input  logic        locked,
  input  logic        elastic_overflow,
  input  logic        deskew_overflow,
  output logic [3:0]  status
);

  // ---------------------------------------------------------------------------
  // Expected signature
  // ---------------------------------------------------------------------------
  // One gate per word, also open in reset. The enable takes sig_we straight
  // from the port, which the top drives from a register, through one OR gate.
  for (genvar w = 0; w < 2; w++) begin : g_expected
    logic word_load;
    logic word_clk;

    assign word_load = !rst_n || sig_we[w];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_load),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        expected[32 * w +: 32] <= '0;
      end else begin
        expected[32 * w +: 32] <= sig_data;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Idle counters
  // ---------------------------------------------------------------------------
  // The clear is registered on entry, and a clear keeps an event of its own
  // cycle, so none is lost between reports.
  logic clear_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
    end else begin
      clear_q <= count_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_del_count <= '0;
    end else if (clear_q) begin
      idle_del_count <= {7'd0, idle_deleted};
    end else if (idle_deleted && idle_del_count != 8'hFF) begin
      idle_del_count <= idle_del_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_ins_count <= '0;
    end else if (clear_q) begin
      idle_ins_count <= {7'd0, idle_inserted};
    end else if (idle_inserted && idle_ins_count != 8'hFF) begin
      idle_ins_count <= idle_ins_count + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  logic up_q;
  logic locked_q;
  logic elastic_overflow_q;
  logic deskew_overflow_q;

  // an overflow in the cycle of an align request stays set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_q               <= 1'b0;
      locked_q           <= 1'b0;
      elastic_overflow_q <= 1'b0;
      deskew_overflow_q  <= 1'b0;
    end else begin
      up_q               <= !busy && locked;
      locked_q           <= locked;
      elastic_overflow_q <= elastic_overflow || (elastic_overflow_q && !align);
      deskew_overflow_q  <= deskew_overflow || (deskew_overflow_q && !align);
    end
  end

  assign status = {up_q, locked_q, elastic_overflow_q, deskew_overflow_q};

endmodule
