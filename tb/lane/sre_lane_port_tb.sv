// ============================================================================
// sre_lane_port_tb.sv   Readback and column contract at the partition
// ============================================================================

`timescale 1ns/1fs

module sre_lane_port_tb;

  localparam int     CHAIN_LENGTH    = 1024;
  localparam int     READBACK_SHIFTS = CHAIN_LENGTH + 2;
  localparam int     SLIP            = 23;
  localparam int     MAX_REPORTS     = 40;
  localparam longint WATCHDOG_EDGES  = 40000;

  // expected signature writes
  localparam int     WRITE_NONE      = 0;
  localparam int     WRITE_WORDS     = 1;
  localparam int     WRITE_BOTH      = 2;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real  period_ns = 0.941;
  logic core_clk  = 1'b0;
  logic rx_clk    = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = !core_clk;
  end

  // rx at the same rate, a third of a cycle late
  initial begin
    #(period_ns / 3.0);
    forever #(period_ns / 2.0) rx_clk = !rx_clk;
  end

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic         core_rst_n       = 1'b0;
  logic         rx_rst_n         = 1'b0;
  logic [65:0]  rx_data          = '0;
  logic         col_valid        = 1'b0;
  logic         col_readback     = 1'b0;
  logic [127:0] col_data         = '0;
  logic [31:0]  lane_sig_data    = '0;
  logic [1:0]   lane_sig_we      = 2'b00;
  logic [127:0] chain_in         = '0;

  logic [65:0]  dsk_data;
  logic         dsk_valid;
  logic [4:0]   dsk_count;
  logic         dsk_marker;
  logic [127:0] chain_out;
  logic         chain_shift;
  logic         lane_sig_done;
  logic         lane_sig_match;
  logic [3:0]   lane_status;
  logic [7:0]   lane_idle_del;
  logic [7:0]   lane_idle_ins;
  logic [3:0]   scan_out;

  sre_lane dut (
    .rx_clk           (rx_clk),
    .rx_rst_n         (rx_rst_n),
    .rx_data          (rx_data),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dsk_data         (dsk_data),
    .dsk_valid        (dsk_valid),
    .dsk_count        (dsk_count),
    .dsk_marker       (dsk_marker),
    .dsk_pop          (1'b0),
    .dsk_align        (1'b0),
    .col_data         (col_data),
    .col_valid        (col_valid),
    .col_readback     (col_readback),
    .chain_out        (chain_out),
    .chain_shift      (chain_shift),
    .chain_in         (chain_in),
    .lane_sig_data    (lane_sig_data),
    .lane_sig_we      (lane_sig_we),
    .lane_sig_done    (lane_sig_done),
    .lane_sig_match   (lane_sig_match),
    .lane_status      (lane_status),
    .lane_idle_del    (lane_idle_del),
    .lane_idle_ins    (lane_idle_ins),
    .lane_count_clear (1'b0),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Link of idles
  // ---------------------------------------------------------------------------
  logic [57:0] scrambler = '1;
  logic [65:0] carry     = '0;

  always @(posedge rx_clk) begin
    logic [65:0]  block;
    logic [63:0]  scrambled;
    logic [131:0] wide;
    logic         bit_out;

    block = {56'd0, 8'h1E, 2'b10};

    // s[n] = d[n] ^ s[n-39] ^ s[n-58], scrambler[57] holding s[n-1]
    for (int k = 0; k < 64; k++) begin
      bit_out      = block[2 + k] ^ scrambler[19] ^ scrambler[0];
      scrambled[k] = bit_out;
      scrambler    = {bit_out, scrambler[57:1]};
    end

    // words not aligned to blocks
    wide    = ({66'd0, scrambled, block[1:0]} << SLIP) | {66'd0, carry};
    rx_data <= wide[65:0];
    carry   = wide[131:66];
  end

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------
  longint edge_number = 0;
  int     errors      = 0;
  string  case_name   = "reset";

  // edges counted from the col_readback of the running readback
  longint start_edge = 0;
  bit     running    = 1'b0;

  function automatic void fail(input string message);
    if (errors < MAX_REPORTS) begin
      if (running) begin
        $display("ERROR edge %0d (X+%0d), %s: %s", edge_number, edge_number - start_edge, case_name, message);
      end else begin
        $display("ERROR edge %0d, %s: %s", edge_number, case_name, message);
      end
    end
    errors++;
  endfunction

  function automatic logic [63:0] misr_step(input logic [63:0] signature, input logic [127:0] chain_bits);
    logic [63:0] stepped;
    stepped = {signature[62:0], 1'b0} ^ (signature[63] ? 64'h1B : 64'd0);
    return stepped ^ chain_bits[63:0] ^ chain_bits[127:64];
  endfunction

  // ---------------------------------------------------------------------------
  // Array of 128 chains
  // ---------------------------------------------------------------------------
  // A ring of columns, cell 0 at cell_head
  logic [127:0] cells [CHAIN_LENGTH];
  int           cell_head = 0;

  initial begin
    for (int index = 0; index < CHAIN_LENGTH; index++) cells[index] = '0;
  end

  function automatic logic [127:0] array_cell(input int index);
    return cells[(cell_head - index) & (CHAIN_LENGTH - 1)];
  endfunction

  function automatic logic [63:0] array_signature();
    logic [63:0] signature;
    signature = '0;
    for (int index = CHAIN_LENGTH - 1; index >= 0; index--) signature = misr_step(signature, array_cell(index));
    return signature;
  endfunction

  // signature once a column has been shifted in
  function automatic logic [63:0] pushed_signature(input logic [127:0] column);
    logic [63:0] signature;
    signature = '0;
    for (int index = CHAIN_LENGTH - 2; index >= 0; index--) signature = misr_step(signature, array_cell(index));
    return misr_step(signature, column);
  endfunction

  // ---------------------------------------------------------------------------
  // Reference of the column and readback contract
  // ---------------------------------------------------------------------------
  // out_model and capture_model are the chain output and capture registers.
  // A readback started at edge X shifts in the cycles that follow edges X+1
  // to X+1026, and inputs sampled at those edges are ignored.
  bit           checking       = 1'b0;
  bit           lane_watch     = 1'b0;
  bit           column_due     = 1'b0;
  logic [127:0] column_model   = '0;
  logic [127:0] out_model      = '0;
  logic [127:0] capture_model  = '0;
  logic [63:0]  expected_model = '0;
  logic [63:0]  misr_model     = '0;
  bit           exp_shift      = 1'b0;
  bit           exp_done       = 1'b0;
  bit           exp_match      = 1'b0;

  // array before the readback, checked once it has ended
  logic [127:0] snapshot [CHAIN_LENGTH];
  bit           array_check_due = 1'b0;
  longint       array_check_edge = 0;
  int           readback_shifts = 0;

  int readbacks_started = 0;
  int readbacks_done    = 0;
  int columns_taken     = 0;

  // outputs in the cycle after each edge
  always @(negedge core_clk) begin
    if (checking) begin
      if (chain_shift !== exp_shift) begin
        fail($sformatf("chain_shift %b, expected %b", chain_shift, exp_shift));
      end
      if (chain_out !== out_model) begin
        fail($sformatf("chain_out %h, expected %h", chain_out, out_model));
      end
      if (lane_sig_done !== exp_done) begin
        fail($sformatf("lane_sig_done %b, expected %b", lane_sig_done, exp_done));
      end else if (exp_done && lane_sig_match !== exp_match) begin
        fail($sformatf("lane_sig_match %b, expected %b", lane_sig_match, exp_match));
      end
      if (dsk_valid !== 1'b0 || dsk_count !== 5'd0) begin
        fail($sformatf("deskew output valid %b count %0d with no marker sent", dsk_valid, dsk_count));
      end
    end
    if (lane_watch && lane_status !== 4'b1100) begin
      fail($sformatf("lane_status %b, expected 1100", lane_status));
    end
  end

  always @(posedge core_clk) begin
    bit     shift_edge;
    bit     during;
    int     moved;
    int     first_moved;

    edge_number++;

    // first shift of a readback
    if (running && edge_number == start_edge + 2) begin
      for (int index = 0; index < CHAIN_LENGTH; index++) snapshot[index] = array_cell(index);
      misr_model       = array_signature();
      array_check_due  = 1'b1;
      array_check_edge = start_edge + READBACK_SHIFTS + 2;
      readback_shifts  = 0;
    end

    // array
    if (chain_shift === 1'b1) begin
      cell_head        = (cell_head + 1) & (CHAIN_LENGTH - 1);
      cells[cell_head] = chain_out;
      readback_shifts++;
    end
    chain_in <= array_cell(CHAIN_LENGTH - 1);

    // array after the readback
    if (array_check_due && edge_number == array_check_edge) begin
      array_check_due = 1'b0;
      if (readback_shifts != READBACK_SHIFTS) begin
        fail($sformatf("readback made %0d shifts up to edge X+%0d, expected %0d",
                       readback_shifts, READBACK_SHIFTS + 2, READBACK_SHIFTS));
      end
      moved       = 0;
      first_moved = -1;
      for (int index = 0; index < CHAIN_LENGTH; index++) begin
        if (array_cell(index) !== snapshot[index]) begin
          moved++;
          if (first_moved < 0) first_moved = index;
        end
      end
      if (moved != 0) begin
        fail($sformatf("array differs from before the readback in %0d cells, first cell %0d holds %h, had %h",
                       moved, first_moved, array_cell(first_moved), snapshot[first_moved]));
      end
    end

    // reference
    if (!core_rst_n) begin
      running        = 1'b0;
      column_due     = 1'b0;
      out_model      = '0;
      capture_model  = '0;
      expected_model = '0;
      exp_shift      = 1'b0;
      exp_done       = 1'b0;
    end else begin
      shift_edge = running && edge_number >= start_edge + 2 && edge_number <= start_edge + READBACK_SHIFTS + 1;
      during     = running && edge_number >= start_edge + 1 && edge_number <= start_edge + READBACK_SHIFTS;

      exp_done = running && edge_number == start_edge + READBACK_SHIFTS + 1;
      if (exp_done) begin
        exp_match = misr_model == expected_model;
        readbacks_done++;
      end

      // the loop: capture takes chain_in, output takes capture
      if (shift_edge) begin
        out_model     = capture_model;
        capture_model = chain_in;
      end else if (column_due) begin
        out_model = column_model;
      end

      exp_shift = during || column_due;

      if (lane_sig_we[0]) expected_model[31:0]  = lane_sig_data;
      if (lane_sig_we[1]) expected_model[63:32] = lane_sig_data;

      column_due = col_valid && !during;
      if (column_due) begin
        column_model = col_data;
        columns_taken++;
      end

      if (col_readback && !during) begin
        running    = 1'b1;
        start_edge = edge_number;
        readbacks_started++;
      end else if (running && edge_number > start_edge + READBACK_SHIFTS + 2) begin
        running = 1'b0;
      end
    end

    if (edge_number > WATCHDOG_EDGES) begin
      $display("ERROR watchdog: still running after %0d edges", edge_number);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  logic [127:0] restored [CHAIN_LENGTH];

  int valid_offsets    [] = '{1, 2, 3, 700, 1024, 1025, 1026, 1027, 1028};
  int readback_offsets [] = '{1, 2, 1025, 1026, 1027};

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_idle();
    while (running || column_due || array_check_due) @(negedge core_clk);
    wait_cycles(2);
  endtask

  task automatic lane_up(input string name);
    case_name = name;
    for (int waited = 0; waited < 4000 && !lane_status[3]; waited++) @(negedge core_clk);
    if (!lane_status[3]) begin
      fail($sformatf("lane not up, lane_status %b", lane_status));
    end
    wait_cycles(16);
    lane_watch = 1'b1;
  endtask

  function automatic logic [127:0] random_column();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // WRITE_BOTH sends the low word to both halves first
  task automatic write_expected(input logic [63:0] value, input int mode);
    lane_sig_data = value[31:0];
    lane_sig_we   = (mode == WRITE_BOTH) ? 2'b11 : 2'b01;
    @(negedge core_clk);
    lane_sig_data = value[63:32];
    lane_sig_we   = 2'b10;
    @(negedge core_clk);
    lane_sig_we   = 2'b00;
    lane_sig_data = $urandom;
  endtask

  // readback at edge X, one more col_valid or col_readback at X+offset
  task automatic readback_case(input string name, input bit extra_readback, input bit extra_column, input int offset,
                               input logic [63:0] miss, input int mode);
    logic [127:0] extra_data;
    longint       x_edge;
    longint       last_edge;
    int           started;
    int           done;
    int           taken;

    case_name  = name;
    extra_data = random_column();
    if (mode != WRITE_NONE) begin
      write_expected(((extra_column && offset < 0) ? pushed_signature(extra_data) : array_signature()) ^ miss, mode);
    end
    wait_cycles(3);

    started   = readbacks_started;
    done      = readbacks_done;
    taken     = columns_taken;
    x_edge    = edge_number + 2;
    last_edge = (offset > 0) ? x_edge + offset : x_edge;

    // inputs set after each falling edge are sampled at the next rising edge
    for (longint target = edge_number + 1; target <= last_edge; target++) begin
      col_readback = (target == x_edge) || (extra_readback && target == x_edge + offset);
      col_valid    = extra_column && target == x_edge + offset;
      col_data     = col_valid ? extra_data : random_column();
      @(negedge core_clk);
    end
    col_readback = 1'b0;
    col_valid    = 1'b0;
    col_data     = random_column();
    wait_idle();

    // the reference saw what the case meant to send
    if (readbacks_started - started != ((extra_readback && offset > READBACK_SHIFTS) ? 2 : 1)) begin
      fail($sformatf("%0d readbacks started", readbacks_started - started));
    end
    if (readbacks_done - done != readbacks_started - started) begin
      fail($sformatf("%0d readbacks ended", readbacks_done - done));
    end
    if (columns_taken - taken != ((extra_column && (offset < 0 || offset > READBACK_SHIFTS)) ? 1 : 0)) begin
      fail($sformatf("%0d columns taken", columns_taken - taken));
    end
  endtask

  initial begin
    int seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // resets
    wait_cycles(16);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
    wait_cycles(8);
    checking = 1'b1;

    lane_up("lane up");

    // restore of 1,024 columns
    case_name = "restore";
    for (int position = 0; position < CHAIN_LENGTH; position++) begin
      restored[position] = random_column();
      col_data           = restored[position];
      col_valid          = 1'b1;
      @(negedge core_clk);
    end
    col_valid = 1'b0;
    col_data  = random_column();
    wait_idle();
    for (int position = 0; position < CHAIN_LENGTH; position++) begin
      if (array_cell(CHAIN_LENGTH - 1 - position) !== restored[position]) begin
        fail($sformatf("column %0d not in cell %0d after the restore", position, CHAIN_LENGTH - 1 - position));
        break;
      end
    end

    // readbacks alone, with a wrong expected value, and after a column
    readback_case("readback alone",             1'b0, 1'b0,  0, 64'd0, WRITE_WORDS);
    readback_case("wrong expected signature",   1'b0, 1'b0,  0, 64'h1 << 40, WRITE_BOTH);
    readback_case("expected written by 11, 10", 1'b0, 1'b0,  0, 64'd0, WRITE_BOTH);
    readback_case("col_valid at X-1",           1'b0, 1'b1, -1, 64'd0, WRITE_WORDS);

    // col_valid during and after the readback
    foreach (valid_offsets[index]) begin
      readback_case($sformatf("col_valid at X+%0d", valid_offsets[index]), 1'b0, 1'b1, valid_offsets[index], 64'd0, WRITE_WORDS);
    end

    // col_readback during and after the readback
    foreach (readback_offsets[index]) begin
      readback_case($sformatf("col_readback at X+%0d", readback_offsets[index]), 1'b1, 1'b0, readback_offsets[index], 64'd0, WRITE_WORDS);
    end

    // core reset, which clears the loop registers and the expected value
    case_name  = "core reset";
    lane_watch = 1'b0;
    checking   = 1'b0;
    core_rst_n = 1'b0;
    wait_cycles(8);
    core_rst_n = 1'b1;
    wait_cycles(8);
    checking = 1'b1;
    lane_up("lane up after the core reset");
    readback_case("readback after the core reset", 1'b0, 1'b0, 0, 64'd0, WRITE_NONE);
    readback_case("readback with the expected value", 1'b0, 1'b0, 0, 64'd0, WRITE_WORDS);

    case_name  = "end";
    lane_watch = 1'b0;
    if (errors == 0) begin
      $display("%0d readbacks and %0d columns checked in %0d edges", readbacks_done, columns_taken, edge_number);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
