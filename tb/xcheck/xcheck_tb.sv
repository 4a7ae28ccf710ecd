// ============================================================================
// xcheck_tb.sv   Unknown control outputs after both resets
// ============================================================================

`timescale 1ns/1fs

module xcheck_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int  LANES         = 8;
  localparam int  RESET_CYCLES  = 16;
  localparam int  SETTLE_CYCLES = 8;
  localparam int  CHECK_CYCLES  = 16;
  localparam real CORE_PERIOD   = 0.941176;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // The rx clocks are spread evenly over +-100 ppm and start at staggered
  // phases, so no two lanes see the release at the same point of their cycle.
  logic             core_clk = 1'b0;
  logic [LANES-1:0] rx_clk   = '0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_clock
    localparam real PERIOD = CORE_PERIOD * (1.0 + (2.0 * lane - 7.0) * 100.0e-6 / 7.0);

    initial begin
      #(0.113 * lane);
      forever #(PERIOD / 2.0) rx_clk[lane] = !rx_clk[lane];
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------
  logic             core_rst_n   = 1'b0;
  logic [LANES-1:0] rx_rst_n     = '0;
  logic [65:0]      rx_data      = '0;
  logic [1023:0]    chain_in     = '0;
  logic             status_ready = 1'b1;
  logic             scan_en      = 1'b0;
  logic             test_mode    = 1'b0;
  logic [35:0]      scan_in      = '0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic [1023:0] chain_out;
  logic [7:0]    chain_shift;
  logic [31:0]   status_data;
  logic          status_valid;
  logic [35:0]   scan_out;

  sre_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk_0     (rx_clk[0]),
    .rx_rst_n_0   (rx_rst_n[0]),
    .rx_data_0    (rx_data),
    .rx_clk_1     (rx_clk[1]),
    .rx_rst_n_1   (rx_rst_n[1]),
    .rx_data_1    (rx_data),
    .rx_clk_2     (rx_clk[2]),
    .rx_rst_n_2   (rx_rst_n[2]),
    .rx_data_2    (rx_data),
    .rx_clk_3     (rx_clk[3]),
    .rx_rst_n_3   (rx_rst_n[3]),
    .rx_data_3    (rx_data),
    .rx_clk_4     (rx_clk[4]),
    .rx_rst_n_4   (rx_rst_n[4]),
    .rx_data_4    (rx_data),
    .rx_clk_5     (rx_clk[5]),
    .rx_rst_n_5   (rx_rst_n[5]),
    .rx_data_5    (rx_data),
    .rx_clk_6     (rx_clk[6]),
    .rx_rst_n_6   (rx_rst_n[6]),
    .rx_data_6    (rx_data),
    .rx_clk_7     (rx_clk[7]),
    .rx_rst_n_7   (rx_rst_n[7]),
    .rx_data_7    (rx_data),
    .chain_out    (chain_out),
    .chain_shift  (chain_shift),
    .chain_in     (chain_in),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reset length
  // ---------------------------------------------------------------------------
  // Both resets are held until the core clock and every rx clock have each
  // given RESET_CYCLES rising edges, the longer of the two minimum lengths.
  int               core_edges = 0;
  logic [LANES-1:0] rx_counted;

  always @(posedge core_clk) core_edges <= core_edges + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rx_count
    int edges = 0;

    always @(posedge rx_clk[lane]) edges <= edges + 1;

    assign rx_counted[lane] = edges >= RESET_CYCLES;
  end

  // ---------------------------------------------------------------------------
  // Release and check
  // ---------------------------------------------------------------------------
  realtime status_valid_x;
  realtime chain_shift_x [8];
  int      failures;

  initial begin
    status_valid_x = 0.0;
    foreach (chain_shift_x[bit_index]) chain_shift_x[bit_index] = 0.0;

    wait (core_edges >= RESET_CYCLES && rx_counted == '1);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n   = '1;
    $display("resets released at %0.3f ns after %0d core cycles", $realtime, core_edges);

    repeat (SETTLE_CYCLES) @(posedge core_clk);
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      if ($isunknown(status_valid) && status_valid_x == 0.0) status_valid_x = $realtime;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(chain_shift[bit_index]) && chain_shift_x[bit_index] == 0.0) begin
          chain_shift_x[bit_index] = $realtime;
        end
      end
    end

    // Control outputs
    failures = 0;
    if (status_valid_x != 0.0) begin
      $error("status_valid is unknown at %0.3f ns", status_valid_x);
      failures++;
    end
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (chain_shift_x[bit_index] != 0.0) begin
        $error("chain_shift[%0d] is unknown at %0.3f ns", bit_index, chain_shift_x[bit_index]);
        failures++;
      end
    end

    // Data outputs, for information
    $display("status_data: %0d unknown bits of 32", count_unknown(status_data));
    $display("chain_out: %0d unknown bits of 1024", count_unknown(chain_out));

    if (failures == 0) $display("xcheck PASS: status_valid and chain_shift[7:0] known from %0d to %0d cycles after release",
                                SETTLE_CYCLES, SETTLE_CYCLES + CHECK_CYCLES);
    else $display("xcheck FAIL: %0d control outputs unknown after reset", failures);
    $finish;
  end

  function automatic int count_unknown(input logic [1023:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 1024; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

endmodule
