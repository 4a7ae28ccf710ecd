// ============================================================================
// sre_lane_port_tb.sv   Readback, column and deskew contracts at the partition
// ============================================================================

`timescale 1ns/1fs

module sre_lane_port_tb;

  localparam int     CHAIN_LENGTH    = 1024;
  localparam int     DESKEW_DEPTH    = 28;
  localparam int     READBACK_SHIFTS = CHAIN_LENGTH + 2;
  localparam int     SLIP            = 23;
  localparam int     MAX_REPORTS     = 100;
  localparam longint WATCHDOG_EDGES  = 60000;

  // expected signature writes
  localparam int     WRITE_NONE      = 0;
  localparam int     WRITE_WORDS     = 1;
  localparam int     WRITE_BOTH      = 2;

  // deskew kinds and link blocks
  localparam logic [1:0]  KIND_LIT_FIRST  = 2'd0;
  localparam logic [1:0]  KIND_LIT_SECOND = 2'd1;
  localparam logic [1:0]  KIND_CONTROL    = 2'd2;
  localparam logic [1:0]  KIND_MARKER     = 2'd3;
  localparam logic [65:0] IDLE_BLOCK      = {56'd0, 8'h1E, 2'b10};
  localparam logic [65:0] NOOP_BLOCK      = {56'd0, 8'h33, 2'b10};
  localparam logic [65:0] BAD_BLOCK       = {56'd0, 8'h1E, 2'b00};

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
  real rx_ppm   = 0.0;
  real rx_delay = 0.0;
  real rx_lag   = 1.0 / 3.0;

  // A delay written to rx_delay stretches the next low phase once, which
  // moves the rx phase. rx_ppm raises the rx rate.
  initial begin
    #(period_ns / 3.0);
    forever begin
      #(period_ns / (2.0 + 2.0e-6 * rx_ppm)) rx_clk = !rx_clk;
      if (!rx_clk && rx_delay != 0.0) begin
        #(rx_delay);
        rx_delay = 0.0;
      end
    end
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
  logic         dsk_pop          = 1'b0;
  logic         dsk_align        = 1'b0;
  logic         test_mode        = 1'b0;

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
    .dsk_pop          (dsk_pop),
    .dsk_align        (dsk_align),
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
    .test_mode        (test_mode),
    .scan_in          (4'd0),
    .scan_out         (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Link, idles between queued blocks
  // ---------------------------------------------------------------------------
  logic [57:0] scrambler = '1;
  logic [65:0] carry     = '0;
  logic [65:0] link_queue [$];
  longint      link_taken = 0;

  always @(posedge rx_clk) begin
    logic [65:0]  block;
    logic [63:0]  scrambled;
    logic [131:0] wide;
    logic         bit_out;

    block = IDLE_BLOCK;
    if (link_queue.size() != 0) begin
      block = link_queue.pop_front();
      link_taken++;
    end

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
  bit           deskew_watch   = 1'b0;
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
      if (!deskew_watch && (dsk_valid !== 1'b0 || dsk_count !== 5'd0)) begin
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
  // Reference of the deskew interface
  // ---------------------------------------------------------------------------
  // Nothing is written in a hunt before its marker, so the hunted marker is
  // stored from the edge at which dsk_count leaves 0. The flag of markers
  // passed in a flush is checked only once the last marker sent has had time
  // to cross the elastic buffer.
  localparam int PASS_EDGES = 40;

  bit          align_model   = 1'b0;
  bit          flushed_model = 1'b0;
  bit          hunting_model = 1'b1;
  bit          head_model    = 1'b0;
  bit          pop_model     = 1'b0;
  bit          valid_model   = 1'b0;
  int          markers_sent  = 0;
  longint      marker_edge   = 0;
  logic [7:0]  marker_number = '0;
  logic [65:0] popped [$];

  // entry last written at each deskew slot
  logic [65:0] slot_model [DESKEW_DEPTH];
  bit          slot_known [DESKEW_DEPTH];

  always @(posedge core_clk) begin
    bit taken;

    if (!core_rst_n) begin
      align_model   = 1'b0;
      flushed_model = 1'b0;
      hunting_model = 1'b1;
      head_model    = 1'b0;
      pop_model     = 1'b0;
      valid_model   = 1'b0;
      markers_sent  = 0;
    end else begin
      taken         = dsk_pop && dsk_count != 5'd0 && !align_model;
      valid_model   = pop_model && !align_model;
      pop_model     = taken;
      flushed_model = align_model;
      if (align_model) begin
        hunting_model = 1'b1;
        head_model    = 1'b0;
      end else if (taken) begin
        hunting_model = 1'b0;
      end
      align_model = dsk_align;
    end
  end

  always @(negedge core_clk) begin
    bit passed_known;

    if (deskew_watch) begin
      passed_known = markers_sent == 0 || edge_number - marker_edge > PASS_EDGES;
      if (flushed_model) begin
        if (dsk_count !== 5'd0) begin
          fail($sformatf("dsk_count %0d in a flush", dsk_count));
        end
        if (passed_known && dsk_marker !== (markers_sent != 0)) begin
          fail($sformatf("dsk_marker %b in a flush after %0d markers", dsk_marker, markers_sent));
        end
        if (passed_known && markers_sent != 0 && dsk_data !== {KIND_MARKER, 48'd0, marker_number, 8'h4B}) begin
          fail($sformatf("dsk_data %h in a flush, last marker %h", dsk_data, marker_number));
        end
      end else begin
        head_model = head_model || (hunting_model && dsk_count != 5'd0);
        if (dsk_marker !== (hunting_model && head_model)) begin
          fail($sformatf("dsk_marker %b, expected %b", dsk_marker, hunting_model && head_model));
        end
      end
      if (dsk_valid !== valid_model) begin
        fail($sformatf("dsk_valid %b, expected %b", dsk_valid, valid_model));
      end else if (valid_model) begin
        popped.push_back(dsk_data);
      end
      if (lane_status[3:2] !== 2'b11 || lane_status[0] !== 1'b0) begin
        fail($sformatf("lane_status %b, expected 11x0", lane_status));
      end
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

  // ---------------------------------------------------------------------------
  // Deskew cases
  // ---------------------------------------------------------------------------
  localparam int QUIET_EDGES = 40;
  localparam int HOLD_BLOCKS = 20;
  localparam int HOLD_LEAD   = 8;

  // blocks that the deskew buffer stores, in the order sent
  logic [65:0] sent_blocks [$];

  function automatic void send(input logic [65:0] block);
    link_queue.push_back(block);
    if (block[1:0] == 2'b01 || (block[1:0] == 2'b10 && block[9:2] != 8'h1E)) begin
      sent_blocks.push_back(block);
    end
  endfunction

  function automatic void send_marker(input logic [7:0] number);
    send({48'd0, number, 8'h4B, 2'b10});
    marker_number = number;
    marker_edge   = edge_number + link_queue.size();
    markers_sent++;
  endfunction

  function automatic logic [65:0] data_block();
    return {$urandom, $urandom, 2'b01};
  endfunction

  // popped entries against the blocks sent, giving the number missing
  function automatic int missing_entries();
    int         index;
    bit         first;
    logic [1:0] kind;

    index = 0;
    first = 1'b0;
    foreach (popped[k]) begin
      while (index < sent_blocks.size() && sent_blocks[index][65:2] !== popped[k][63:0]) index++;
      if (index == sent_blocks.size()) begin
        fail($sformatf("popped entry %0d, %h, was not sent or is out of order", k, popped[k]));
        return sent_blocks.size();
      end

      // a data block is a second half behind a first half
      if (sent_blocks[index][1:0] == 2'b01) begin
        kind  = first ? KIND_LIT_SECOND : KIND_LIT_FIRST;
        first = !first;
      end else begin
        kind  = (sent_blocks[index][9:2] == 8'h4B) ? KIND_MARKER : KIND_CONTROL;
        first = 1'b0;
      end
      if (popped[k][65:64] !== kind) begin
        fail($sformatf("popped entry %0d has kind %0d, expected %0d", k, popped[k][65:64], kind));
      end
      index++;
    end
    return sent_blocks.size() - popped.size();
  endfunction

  // Writes start at slot 0 after a flush, and every entry is popped in
  // order, so the drained buffer rests with both pointers at the slot after
  // the last entry, and dsk_data shows what that slot last took.
  function automatic void check_resting_entry();
    int slot;

    foreach (popped[k]) begin
      slot_model[k % DESKEW_DEPTH] = popped[k];
      slot_known[k % DESKEW_DEPTH] = 1'b1;
    end
    slot = popped.size() % DESKEW_DEPTH;
    if (slot_known[slot] && dsk_data !== slot_model[slot]) begin
      fail($sformatf("dsk_data %h at rest on slot %0d, which last took %h", dsk_data, slot, slot_model[slot]));
    end
  endfunction

  task automatic pop_once();
    dsk_pop = 1'b1;
    @(negedge core_clk);
    dsk_pop = 1'b0;
  endtask

  // pop until the link and the buffers have been quiet for a while
  task automatic drain();
    int quiet;

    dsk_pop = 1'b1;
    quiet   = 0;
    while (quiet < QUIET_EDGES) begin
      @(negedge core_clk);
      quiet = (link_queue.size() == 0 && dsk_count == 5'd0 && !dsk_valid) ? quiet + 1 : 0;
    end
    dsk_pop = 1'b0;
  endtask

  task automatic align_pulse(input int cycles);
    dsk_align = 1'b1;
    wait_cycles(cycles);
    dsk_align = 1'b0;
    wait_cycles(24);
    sent_blocks.delete();
    popped.delete();
  endtask

  // flush, hunt, pop of the hunted marker and a later marker
  task automatic hunt_case();
    int missing;

    lane_watch   = 1'b0;
    deskew_watch = 1'b1;
    case_name    = "flush before any marker";
    dsk_align    = 1'b1;
    wait_cycles(24);

    case_name = "marker in a flush";
    send_marker(8'h41);
    wait_cycles(PASS_EDGES + 16);
    if (dsk_marker !== 1'b1) begin
      fail("no dsk_marker after a marker in the flush");
    end
    align_pulse(1);

    case_name = "hunt";
    send_marker(8'h42);
    send(NOOP_BLOCK);
    send(data_block());
    send(data_block());
    wait_cycles(40);
    if (dsk_marker !== 1'b1 || dsk_count !== 5'd4) begin
      fail($sformatf("dsk_marker %b and dsk_count %0d with the hunted marker stored", dsk_marker, dsk_count));
    end
    pop_once();
    wait_cycles(8);

    case_name = "marker after the hunt";
    send_marker(8'h43);
    send(NOOP_BLOCK);
    wait_cycles(40);
    drain();
    check_resting_entry();
    missing = missing_entries();
    if (missing != 0) begin
      fail($sformatf("%0d entries missing", missing));
    end
  endtask

  // five entries leave the drained buffer resting on slot 5
  task automatic resting_case();
    int missing;

    case_name = "empty buffer resting on slot 5";
    align_pulse(8);
    send_marker(8'h60);
    send(NOOP_BLOCK);
    send(data_block());
    send(data_block());
    send(NOOP_BLOCK);
    wait_cycles(40);
    drain();
    check_resting_entry();
    missing = missing_entries();
    if (missing != 0) begin
      fail($sformatf("%0d entries missing", missing));
    end
  endtask

  // The hunted marker stays at the head, so the deskew buffer stops the
  // elastic read side and the data blocks fill the elastic buffer. Blocks
  // that are not written follow, three bad headers before each idle so that
  // every idle is deleted, and 15 bad headers in all so that the lock holds.
  // The pops free the buffers while these blocks arrive.
  task automatic overflow_case(input int blocks, output int missing);
    case_name = $sformatf("elastic buffer with %0d blocks", blocks);
    align_pulse(8);
    if (lane_status[1] !== 1'b0) begin
      fail("elastic_overflow not cleared by dsk_align");
    end

    send_marker(8'(blocks));
    repeat (blocks) send(data_block());
    repeat (HOLD_BLOCKS / 4) begin
      repeat (3) send(BAD_BLOCK);
      send(IDLE_BLOCK);
    end
    send(NOOP_BLOCK);

    while (link_queue.size() > HOLD_BLOCKS + 1 - HOLD_LEAD) @(negedge core_clk);
    drain();
    check_resting_entry();
    missing = missing_entries();
    if (lane_status[1] !== (missing != 0)) begin
      fail($sformatf("elastic_overflow %b with %0d blocks dropped", lane_status[1], missing));
    end
  endtask

  // Every clock gate is open in test mode, so the deskew entry at the read
  // pointer takes the deskew input in every cycle, though a hunt writes
  // nothing. The case ends the bench, since the open gates also reload the
  // chain and signature registers.
  task automatic test_mode_case();
    logic [65:0] block;

    case_name = "gates open in test mode";
    align_pulse(8);
    checking     = 1'b0;
    deskew_watch = 1'b0;
    block        = data_block();
    test_mode    = 1'b1;
    repeat (40) link_queue.push_back(block);
    while (link_queue.size() > 8) @(negedge core_clk);
    if (dsk_data[65] !== 1'b0 || dsk_data[63:0] !== block[65:2]) begin
      fail($sformatf("dsk_data %h in test mode, expected the data block %h", dsk_data, block[65:2]));
    end
    test_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Deskew writes after a short align
  // ---------------------------------------------------------------------------
  // The host sends literal pairs, a dictionary block every few slots, an idle
  // every IDLE_SPACING slots and markers at least MARKER_SPACING slots apart.
  // It keeps one block at most in the link queue, so a block leaves the link
  // at the first rx_clk edge after it is queued. A block queued in the cycle
  // that ends at edge N is said to be sent at edge N.
  localparam int MARKER_SPACING  = 132;
  localparam int IDLE_SPACING    = 100;
  localparam int CONTROL_SPACING = 9;
  localparam int LEAD_EDGES      = 48;
  localparam int HELD_EDGES      = 18;
  localparam int FULL_EDGES      = 4;
  localparam int HELD_LAG        = 13;
  localparam int REFERENCE_SLOTS = 64;
  localparam int RUN_LIMIT       = 3000;
  localparam int LISTED_MISSES   = 2;

  // The partition takes more than ARRIVAL_MARGIN cycles from rx_data to its
  // deskew buffer, so a marker sent no earlier than ARRIVAL_MARGIN edges
  // before the last edge that samples dsk_align at 1 is written after the
  // flush and must be the hunted one.
  localparam int ARRIVAL_MARGIN  = 8;

  localparam int POP_NONE = 0;
  localparam int POP_ANY  = 1;
  localparam int POP_LAG  = 2;

  // host
  bit          host_feed        = 1'b0;
  bit          host_second      = 1'b0;
  int          host_idle_gap    = 0;
  int          host_control_gap = 0;
  logic [7:0]  host_index       = '0;
  logic [7:0]  host_number      = 8'h80;
  longint      host_pushed      = 0;
  longint      host_marker_edge = -MARKER_SPACING;
  longint      marker_arrival   = 0;
  int          pop_mode         = POP_NONE;

  // non-idle blocks from the marker M on, with the edge each was sent at
  bit          tracking = 1'b0;
  logic [65:0] reference        [$];
  longint      reference_serial [$];
  longint      reference_edge   [$];

  // entries popped after the align, with the edge of each pop
  bit          collecting = 1'b0;
  logic [65:0] delivered      [$];
  longint      delivered_edge [$];

  // results by group
  string       group_names [$];
  int          runs_done   [string];
  int          runs_failed [string];

  always @(negedge core_clk) begin
    if (collecting && dsk_valid === 1'b1) begin
      delivered.push_back(dsk_data);
      delivered_edge.push_back(edge_number - 1);
    end
  end

  function automatic string signed_text(input longint value);
    return $sformatf("%s%0d", (value < 0) ? "-" : "+", (value < 0) ? -value : value);
  endfunction

  function automatic bit is_marker(input logic [65:0] block);
    return block[1:0] == 2'b10 && block[9:2] == 8'h4B;
  endfunction

  function automatic string block_text(input logic [65:0] block);
    if (block[1:0] == 2'b01) return $sformatf("data %h", block[65:2]);
    if (is_marker(block))    return $sformatf("marker %h", block[17:10]);
    return $sformatf("control type %h, %h", block[9:2], block[65:10]);
  endfunction

  // single asks for a one-slot block, so that no pair is split by a marker
  function automatic logic [65:0] host_block(input bit single);
    host_idle_gap++;
    if (host_second) begin
      host_second = 1'b0;
      return data_block();
    end
    if (host_idle_gap >= IDLE_SPACING) begin
      host_idle_gap = 0;
      return IDLE_BLOCK;
    end
    host_control_gap++;
    if (single || host_control_gap >= CONTROL_SPACING) begin
      host_control_gap = 0;
      host_index++;
      return {48'd0, host_index, 8'h55, 2'b10};
    end
    host_second = 1'b1;
    return data_block();
  endfunction

  // one cycle of the host, its inputs sampled at edge_number + 1
  task automatic host_cycle();
    logic [65:0] block;
    longint      sent;

    sent = edge_number + 1;
    if (host_feed && sent == marker_arrival && (link_queue.size() != 0 || host_second)) begin
      fail($sformatf("marker for edge %0d not sent, %0d blocks queued, pair open %b", sent, link_queue.size(), host_second));
    end
    if (host_feed && link_queue.size() == 0) begin
      if (sent == marker_arrival && !host_second) begin
        send_marker(host_number);
        host_marker_edge = sent;
        host_number++;
        host_idle_gap++;
      end else begin
        send(host_block(sent + 1 == marker_arrival));
      end
      block = link_queue[$];
      if (tracking && block != IDLE_BLOCK) begin
        reference.push_back(block);
        reference_serial.push_back(host_pushed);
      end
      host_pushed++;
    end

    case (pop_mode)
      POP_ANY: dsk_pop = dsk_count != 5'd0;
      POP_LAG: dsk_pop = dsk_count >= 5'(HELD_LAG);
      default: dsk_pop = 1'b0;
    endcase

    @(negedge core_clk);

    while (reference_edge.size() < reference.size() && reference_serial[reference_edge.size()] < link_taken) begin
      reference_edge.push_back(edge_number);
    end
  endtask

  // flush and the hunt of a first marker, which the top pops
  task automatic host_align();
    case_name = "hunt ahead of the short aligns";
    host_feed = 1'b1;
    pop_mode  = POP_NONE;
    dsk_align = 1'b1;
    repeat (8) host_cycle();
    dsk_align = 1'b0;
    repeat (5) host_cycle();

    marker_arrival = host_marker_edge + MARKER_SPACING;
    if (marker_arrival <= edge_number + 2) marker_arrival = edge_number + 2;
    for (int cycle = 0; cycle < RUN_LIMIT && dsk_marker !== 1'b1; cycle++) host_cycle();
    if (dsk_marker !== 1'b1) begin
      fail("no marker hunted");
    end
    pop_mode = POP_ANY;
    repeat (8) host_cycle();
  endtask

  task automatic start_run(input string group, input string name);
    if (!runs_done.exists(group)) begin
      group_names.push_back(group);
      runs_done[group]   = 0;
      runs_failed[group] = 0;
    end
    case_name  = {group, ", ", name};
    tracking   = 1'b0;
    collecting = 1'b0;
    reference.delete();
    reference_serial.delete();
    reference_edge.delete();
    delivered.delete();
    delivered_edge.delete();
    sent_blocks.delete();
    popped.delete();
    host_feed = 1'b1;
  endtask

  // The entries popped must start at M and hold every later non-idle block
  // sent. Blocks are matched on their payload, and the kinds are checked up
  // to the first missing block, since a lost half shifts those behind it.
  task automatic check_writes(input string group, input longint arrival);
    int         index;
    int         position;
    int         missing;
    bit         first;
    logic [1:0] kind;
    logic [7:0] number;

    number  = (reference.size() != 0) ? reference[0][17:10] : 8'd0;
    missing = 0;
    if (reference.size() == 0 || !is_marker(reference[0])) begin
      fail($sformatf("M not sent at edge %0d", arrival));
      missing = reference.size();
    end else if (delivered.size() == 0) begin
      fail($sformatf("marker %h sent at edge %0d not hunted, nothing popped after the align", number, arrival));
      missing = reference.size();
    end else if (delivered[0] !== {KIND_MARKER, reference[0][65:2]}) begin
      fail($sformatf("marker %h sent at edge %0d not hunted, the pop at edge %0d gave %h",
                     number, arrival, delivered_edge[0], delivered[0]));
      missing = reference.size();
    end else begin
      index = 0;
      first = 1'b0;
      foreach (delivered[k]) begin
        position = index;
        while (position < reference.size() && reference[position][65:2] !== delivered[k][63:0]) position++;
        if (position == reference.size()) begin
          fail($sformatf("the pop at edge %0d gave %h, not sent after marker %h or out of order",
                         delivered_edge[k], delivered[k], number));
          break;
        end

        // blocks passed over
        while (index < position) begin
          if (missing < LISTED_MISSES) begin
            fail($sformatf("block %0d after marker %h (%s, sent at edge %0d) missing, the pop at edge %0d gave block %0d",
                           index, number, block_text(reference[index]), reference_edge[index], delivered_edge[k], position));
          end
          missing++;
          index++;
        end

        if (reference[index][1:0] == 2'b01) begin
          kind  = first ? KIND_LIT_SECOND : KIND_LIT_FIRST;
          first = !first;
        end else begin
          kind  = is_marker(reference[index]) ? KIND_MARKER : KIND_CONTROL;
          first = 1'b0;
        end
        if (missing == 0 && delivered[k][65:64] !== kind) begin
          fail($sformatf("the pop at edge %0d gave kind %0d, expected %0d", delivered_edge[k], delivered[k][65:64], kind));
        end
        index++;
      end

      // blocks never popped
      while (index < reference.size()) begin
        if (missing < LISTED_MISSES) begin
          fail($sformatf("block %0d after marker %h (%s, sent at edge %0d) never popped",
                         index, number, block_text(reference[index]), reference_edge[index]));
        end
        missing++;
        index++;
      end
      if (missing != 0) begin
        fail($sformatf("%0d blocks missing after marker %h", missing, number));
      end
    end

    runs_done[group]++;
    if (missing != 0) runs_failed[group]++;
  endtask

  // REFERENCE_SLOTS after M, and then pops until the link is quiet
  task automatic finish_run(input string group, input longint arrival);
    int quiet;

    pop_mode = POP_ANY;
    while (edge_number + 1 <= arrival + REFERENCE_SLOTS || host_second) host_cycle();
    host_feed = 1'b0;
    quiet     = 0;
    while (quiet < QUIET_EDGES) begin
      host_cycle();
      quiet = (link_queue.size() == 0 && dsk_count == 5'd0 && !dsk_valid) ? quiet + 1 : 0;
    end
    tracking   = 1'b0;
    collecting = 1'b0;
    if (lane_status[1] !== 1'b0) begin
      fail("elastic_overflow set after the align");
    end
    check_writes(group, arrival);
  endtask

  // rx_clk rising lag cycles after core_clk, from the next rx low phase
  task automatic rx_move(input real lag);
    real step;

    step = lag - rx_lag;
    if (step <= 0.0) step = step + 1.0;
    rx_delay = step * period_ns;
    rx_lag   = lag;
    wait_cycles(4);
  endtask

  // M is sent at edge A - offset, and dsk_align is sampled at 1 at edges A
  // to A + pulse - 1. The top pops freely, or with held set it keeps
  // HELD_LAG entries as for a late lane and stops popping at A - HELD_EDGES,
  // so the deskew stop holds the elastic read side and the elastic level
  // rises above its band. Pops resume at A + pulse in both.
  task automatic short_align_run(input string group, input bit held, input int offset, input int pulse);
    longint arrival;
    longint first_align;
    longint last_align;
    longint sent;
    int     full;

    start_run(group, $sformatf("M at A%s, %0d-cycle align", signed_text(-offset), pulse));
    pop_mode    = held ? POP_LAG : POP_ANY;
    arrival     = host_marker_edge + MARKER_SPACING;
    if (arrival < edge_number + LEAD_EDGES - offset) arrival = edge_number + LEAD_EDGES - offset;
    first_align = arrival + offset;
    last_align  = first_align + pulse - 1;
    if (arrival < last_align - ARRIVAL_MARGIN) begin
      fail($sformatf("M sent %0d edges ahead of the last align edge, more than %0d", last_align - arrival, ARRIVAL_MARGIN));
    end

    marker_arrival = arrival;
    full           = 0;
    while (edge_number + 1 <= arrival || edge_number + 1 <= first_align + pulse) begin
      sent      = edge_number + 1;
      dsk_align = sent >= first_align && sent <= last_align;
      tracking  = tracking || sent == arrival;
      if (held && sent >= first_align - HELD_EDGES) pop_mode = POP_NONE;
      if (sent >= first_align + pulse) pop_mode = POP_ANY;
      if (held && sent <= first_align && dsk_count >= 5'(DESKEW_DEPTH - 1)) full++;
      if (sent == first_align && lane_status[1] !== 1'b0) begin
        fail("elastic_overflow set ahead of the align");
      end
      host_cycle();
    end
    collecting = 1'b1;
    if (held && full < FULL_EDGES) begin
      fail($sformatf("dsk_count at %0d or more for %0d edges ahead of the align, too few to raise the elastic level",
                     DESKEW_DEPTH - 1, full));
    end
    finish_run(group, arrival);
  endtask

  // The lane is reset with dsk_align held, and it comes up at edge U, the
  // first at which lane_status shows it up. dsk_align is last sampled at 1
  // at edge U + release_delay, and M is sent at edge U + 2 + marker_delay,
  // the first edge at which the host can send it without splitting a pair.
  task automatic lane_up_run(input string group, input int release_delay, input int marker_delay);
    longint up_edge;
    longint arrival;
    longint last_align;
    longint sent;

    start_run(group, $sformatf("M at U%s, released after U%s", signed_text(marker_delay + 2), signed_text(release_delay)));
    pop_mode  = POP_NONE;
    dsk_align = 1'b1;
    repeat (4) host_cycle();

    // rx reset, the deskew model paused while the lane is down
    deskew_watch = 1'b0;
    rx_rst_n     = 1'b0;
    repeat (8) host_cycle();
    rx_rst_n     = 1'b1;
    markers_sent = 0;
    for (int cycle = 0; cycle < RUN_LIMIT && lane_status[3] !== 1'b1; cycle++) host_cycle();
    if (lane_status[3] !== 1'b1) begin
      fail($sformatf("lane not up after the rx reset, lane_status %b", lane_status));
    end
    deskew_watch = 1'b1;

    up_edge        = edge_number;
    arrival        = up_edge + 2 + marker_delay;
    last_align     = up_edge + release_delay;
    marker_arrival = arrival;
    if (arrival < host_marker_edge + MARKER_SPACING) begin
      fail($sformatf("M sent %0d edges after the previous marker", arrival - host_marker_edge));
    end
    if (arrival < last_align - ARRIVAL_MARGIN) begin
      fail($sformatf("M sent %0d edges ahead of the last align edge, more than %0d", last_align - arrival, ARRIVAL_MARGIN));
    end

    collecting = 1'b1;
    while (edge_number + 1 <= (last_align > arrival ? last_align : arrival)) begin
      sent      = edge_number + 1;
      dsk_align = sent <= last_align;
      tracking  = tracking || sent == arrival;
      if (sent > last_align) pop_mode = POP_ANY;
      host_cycle();
    end
    dsk_align = 1'b0;
    finish_run(group, arrival);
  endtask

  // a few points of each sweep at another rx_clk
  int clocking_held [] = '{0, 3, 4, 6};
  int clocking_free [] = '{3, 5};
  int clocking_up   [] = '{3, 7};

  task automatic clocking_runs(input string rx_text);
    foreach (clocking_held[o]) short_align_run({"short align, held read side, ", rx_text}, 1'b1, clocking_held[o], 2);
    foreach (clocking_free[o]) short_align_run({"short align, free read side, ", rx_text}, 1'b0, clocking_free[o], 2);
    foreach (clocking_up[r]) lane_up_run({"release as the lane comes up, ", rx_text}, clocking_up[r], 0);
  endtask

  int  fill_counts   [] = '{41, 42, 43, 44, 45};
  int  pulses        [] = '{1, 2, 4};
  int  marker_delays [] = '{0, 3};
  int  release_steps [] = '{0, 3, 5, 6, 7, 9};
  real rx_lags       [] = '{0.05, 0.9};

  initial begin
    int seed;
    int filled;
    int missing;
    int previous_missing;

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

    hunt_case();

    // The sweep must hold one count that fills the elastic buffer without a
    // drop, followed by one that drops, or the full buffer went unchecked.
    filled           = 0;
    previous_missing = -1;
    foreach (fill_counts[index]) begin
      overflow_case(fill_counts[index], missing);
      if (previous_missing == 0 && missing == 1) filled = fill_counts[index] - 1;
      previous_missing = missing;
    end
    if (filled == 0) begin
      fail("no block count of the sweep filled the elastic buffer exactly");
    end
    resting_case();

    // short aligns
    host_align();
    foreach (pulses[p]) begin
      for (int offset = 0; offset <= ARRIVAL_MARGIN + 1 - pulses[p]; offset++) begin
        short_align_run("short align, held read side", 1'b1, offset, pulses[p]);
      end
    end
    foreach (pulses[p]) begin
      for (int offset = 0; offset <= ARRIVAL_MARGIN + 1 - pulses[p]; offset++) begin
        short_align_run("short align, free read side", 1'b0, offset, pulses[p]);
      end
    end
    foreach (marker_delays[m]) begin
      foreach (release_steps[r]) begin
        lane_up_run("release as the lane comes up", marker_delays[m] + release_steps[r], marker_delays[m]);
      end
    end

    // the same at other rx_clk phases and rates
    foreach (rx_lags[l]) begin
      rx_move(rx_lags[l]);
      clocking_runs($sformatf("rx_clk %0.2f cycle late", rx_lags[l]));
    end
    rx_move(1.0 / 3.0);
    rx_ppm = 100.0;
    clocking_runs("rx_clk at +100 ppm");
    rx_ppm = 0.0;

    test_mode_case();

    foreach (group_names[g]) begin
      $display("%s: %0d runs, %0d with blocks missing", group_names[g], runs_done[group_names[g]], runs_failed[group_names[g]]);
    end

    case_name    = "end";
    lane_watch   = 1'b0;
    deskew_watch = 1'b0;
    if (errors == 0) begin
      $display("%0d readbacks and %0d columns checked in %0d edges", readbacks_done, columns_taken, edge_number);
      $display("elastic buffer filled by a marker and %0d blocks", filled);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
