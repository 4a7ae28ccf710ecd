// ============================================================================
// sre_tb.sv   Self-checking testbench of sre_top
// ============================================================================

`timescale 1ns/1fs

module sre_tb;
  import sre_tb_pkg::*;
  import sre_link_pkg::*;
  import sre_scoreboard_pkg::*;

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------
  bit                     core_clk     = 1'b0;
  bit                     core_rst_n   = 1'b0;
  bit   [LANES-1:0]       rx_rst_n     = '0;
  bit                     status_ready = 1'b0;
  bit                     scan_en      = 1'b0;
  bit                     test_mode    = 1'b0;
  bit   [35:0]            scan_in      = '0;

  wire  [LANES-1:0]       rx_clk;
  wire  [LANES-1:0][65:0] rx_data;
  wire  [COLUMN_BITS-1:0] chain_out;
  wire  [LANES-1:0]       chain_shift;
  wire  [COLUMN_BITS-1:0] chain_in;
  wire  [31:0]            status_data;
  wire                    status_valid;
  wire  [35:0]            scan_out;

  sre_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk_0     (rx_clk[0]),
    .rx_clk_1     (rx_clk[1]),
    .rx_clk_2     (rx_clk[2]),
    .rx_clk_3     (rx_clk[3]),
    .rx_clk_4     (rx_clk[4]),
    .rx_clk_5     (rx_clk[5]),
    .rx_clk_6     (rx_clk[6]),
    .rx_clk_7     (rx_clk[7]),
    .rx_rst_n_0   (rx_rst_n[0]),
    .rx_rst_n_1   (rx_rst_n[1]),
    .rx_rst_n_2   (rx_rst_n[2]),
    .rx_rst_n_3   (rx_rst_n[3]),
    .rx_rst_n_4   (rx_rst_n[4]),
    .rx_rst_n_5   (rx_rst_n[5]),
    .rx_rst_n_6   (rx_rst_n[6]),
    .rx_rst_n_7   (rx_rst_n[7]),
    .rx_data_0    (rx_data[0]),
    .rx_data_1    (rx_data[1]),
    .rx_data_2    (rx_data[2]),
    .rx_data_3    (rx_data[3]),
    .rx_data_4    (rx_data[4]),
    .rx_data_5    (rx_data[5]),
    .rx_data_6    (rx_data[6]),
    .rx_data_7    (rx_data[7]),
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

  sre_host u_host (
    .rx_clk  (rx_clk),
    .rx_data (rx_data)
  );

  sre_array u_array (
    .core_clk    (core_clk),
    .chain_out   (chain_out),
    .chain_shift (chain_shift),
    .chain_in    (chain_in)
  );

  sre_link   link;
  sre_cells  cells;
  sre_events events;
  sre_model  model;

  // ---------------------------------------------------------------------------
  // Expected events
  // ---------------------------------------------------------------------------
  // Release of a reset to the last lane up: 22 cycles for the core alone,
  // and with a lane reset 64 headers for lock and the handshake on top.
  // A marker copy reaches its deskew buffer within the skew, the elastic
  // band and the rx pipeline after the latest lane sends it.
  localparam int WAKE_CORE_CYCLES = 40;
  localparam int WAKE_LANE_CYCLES = 160;
  localparam int PASS_MARGIN      = 40;

  int     stop_tag      = 90000000;
  int     report_chain  = 100;
  longint counters_from = 0;
  int     header_drops  [LANES] = '{default: 0};

  function automatic bit waiting_kind(int kind);
    return kind == EV_LOST || kind == EV_LANE_DOWN || kind == EV_LANE_ERROR || kind == EV_READBACK_DONE ||
           kind == EV_COUNTERS;
  endfunction

  function automatic void expect_word(int kind, int lane, bit [15:0] info, string what);
    void'(events.add_word(what, kind, lane, info, waiting_kind(kind)));
  endfunction

  function automatic int next_stop_tag();
    stop_tag++;
    return stop_tag;
  endfunction

  // LANE_DOWN gives lane_status with up at 0 and the flags clear. Whether
  // the synchronized lock has fallen by then is free.
  function automatic sre_expected expect_lane_down(int lane, string what);
    sre_expected entry;
    entry = events.add(what, null, 1'b1, 1'b0, 200 + lane);
    events.add_form(entry, EV_LANE_DOWN, 8'(1 << lane), 0, 0, 8'h0, 8'h0);
    events.add_form(entry, EV_LANE_DOWN, 8'(1 << lane), 0, 0, 8'h4, 8'h4);
    return entry;
  endfunction

  // An overflow of an early lane's elastic buffer, with or without the
  // deskew flag
  function automatic bit [7:0] early_lanes();
    int least;
    bit [7:0] lanes;
    least = link.skew_blocks[0];
    for (int lane = 1; lane < LANES; lane++) if (link.skew_blocks[lane] < least) least = link.skew_blocks[lane];
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = link.skew_blocks[lane] <= least + 2;
    return lanes;
  endfunction

  // A lane stop or a reset released now, and the lanes up again within wake cycles
  function automatic void expect_aligned_wake(int wake, string what);
    void'(events.add_aligned_time(what, cycle - PASS_MARGIN, cycle + wake));
  endfunction

  // Idle counts of a REPORT: at most what the clock offsets need since the
  // last clear, plus the band, the start-up fill, the dropped blocks and
  // the idles an early lane deletes while it holds back the link's skew.
  // A REPORT that follows another keeps its chain, so that its eight events
  // come after those of the first.
  function automatic void expect_counters(string what, bit follows = 1'b0);
    sre_expected entry;
    real         needed;
    int          most [2];
    longint      cycles;
    int          skew;
    cycles = cycle - counters_from + 400;
    skew   = 0;
    for (int lane = 0; lane < LANES; lane++) if (link.skew_blocks[lane] > skew) skew = link.skew_blocks[lane];
    if (!follows) report_chain++;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int side = 0; side < 2; side++) begin
        needed     = real'(side == 0 ? link.ppm[lane] : -link.ppm[lane]) * real'(cycles) * 1.0e-6;
        most[side] = (needed > 0.0 ? int'($ceil(needed)) : 0) + 4 + skew + header_drops[lane];
        if (most[side] > 255) most[side] = 255;
      end
      entry = events.add($sformatf("%s, lane %0d", what, lane), null, 1'b1, 1'b0, report_chain);
      events.add_form(entry, EV_COUNTERS, 8'(1 << lane), 0, 8'(most[0]), 0, 8'(most[1]));
      header_drops[lane] = 0;
    end
    counters_from = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock, cycle count and watchdog
  // ---------------------------------------------------------------------------
  longint cycle           = 0;
  longint watchdog_cycles = 100000;
  string  test_name       = "";

  // The partition's deskew depth cannot be read at the ports. The default is
  // the value the partition is built with; +deskew_depth=N sets another.
  int     deskew_depth    = 28;

  initial begin
    forever begin
      #0.470588;
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    cycle       <= cycle + 1;
    bench_cycle  = cycle;
    if (cycle > watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d core cycles", test_name, cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Status port
  // ---------------------------------------------------------------------------
  bit        monitor_on        = 1'b0;
  bit        ready_low         = 1'b0;
  longint    ready_high_until  = -1;
  bit [15:0] ready_lfsr        = 16'hACE1;
  bit        held_valid        = 1'b0;
  bit [31:0] held_data         = '0;
  int        event_cursor      = 0;
  longint    reset_assert      = -1;
  bit        reset_out_seen    = 1'b0;
  longint    reset_check_from  = -1;
  longint    reset_check_until = -1;

  // Ready is high in about four cycles of five, and always just after a
  // core reset, so that the first cycle out of reset offers a transfer
  always @(posedge core_clk) begin
    ready_lfsr   <= {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    status_ready <= !ready_low && (ready_lfsr[6:0] < 7'd102 || cycle < ready_high_until);
  end

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if ($isunknown(status_valid) || $isunknown(chain_shift))
        bench_fail($sformatf("control output unknown: status_valid %b chain_shift %b", status_valid, chain_shift));
      if (held_valid && (status_valid !== 1'b1 || status_data !== held_data) &&
          !(reset_assert >= 0 && cycle >= reset_assert && cycle <= reset_check_until))
        bench_fail($sformatf("status word %08h withdrawn or changed to %08h before it was taken", held_data, status_data));
      if (cycle >= reset_check_from && cycle <= reset_check_until) begin
        if (status_valid !== 1'b0) bench_fail("status_valid asserted while the core is in reset");
        if (chain_shift !== '0) bench_fail("chain_shift asserted while the core is in reset");
        if (chain_out !== '0 && cycle + 1 < reset_check_until && !reset_out_seen) begin
          bench_fail($sformatf("chain_out not 0 while the core is in reset (reset from cycle %0d)", reset_assert));
          reset_out_seen = 1'b1;
        end
      end else if (chain_shift !== '0) begin
        model.on_shift(chain_out, chain_shift);
      end
      if (status_valid === 1'b1 && status_ready) events.record(status_data);
      held_valid = status_valid === 1'b1 && !status_ready;
      held_data  = status_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------
  task automatic run_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_event(input int kinds, input int lane, input int from, input int max_cycles,
                            output int found);
    found = events.find(kinds, lane, from);
    for (int waited = 0; waited < max_cycles && found < 0; waited++) begin
      @(posedge core_clk);
      found = events.find(kinds, lane, from);
    end
  endtask

  task automatic expect_event(input int kinds, input int lane, input int max_cycles, input string what,
                              output bit [31:0] word);
    int found;
    wait_event(kinds, lane, event_cursor, max_cycles, found);
    word = '0;
    if (found < 0) begin
      bench_fail($sformatf("no %s within %0d cycles", what, max_cycles));
    end else begin
      word         = events.word[found];
      event_cursor = found + 1;
    end
  endtask

  // Wait until the status port has been silent for a while
  task automatic wait_quiet(int silent_cycles, int max_cycles);
    int seen;
    int silent;
    seen   = events.size();
    silent = 0;
    for (int waited = 0; waited < max_cycles && silent < silent_cycles; waited++) begin
      @(posedge core_clk);
      if (events.size() != seen) begin
        seen   = events.size();
        silent = 0;
      end else begin
        silent++;
      end
    end
  endtask

  // Until every queued slot is on the line and every tracked column shifted
  task automatic wait_drained(int max_cycles, string what);
    int waited;
    waited = 0;
    while ((model.expect_queue.size() > 0 || link.pending_count() > 0) && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.expect_queue.size() > 0)
      bench_fail($sformatf("%s: %0d expected columns never shifted", what, model.expect_queue.size()));
    run_cycles(64);
  endtask

  task automatic wait_tag_sent(int tag, int lane, int max_cycles);
    int waited;
    waited = 0;
    while (!link.tag_sent(tag, lane) && waited < max_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (!link.tag_sent(tag, lane)) bench_fail($sformatf("host never sent slot tag %0d", tag));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  localparam int MIN_RESET_CYCLES = 16;

  int                    core_reset_edges = 0;
  wire [LANES-1:0][31:0] lane_reset_edges;

  always @(posedge core_clk) core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_reset_count
    int edges = 0;
    always @(posedge rx_clk[lane]) edges <= rx_rst_n[lane] ? 0 : edges + 1;
    assign lane_reset_edges[lane] = edges;
  end

  function automatic bit reset_long_enough(bit core, bit [LANES-1:0] lanes);
    if (core && core_reset_edges < MIN_RESET_CYCLES) return 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane] && int'(lane_reset_edges[lane]) < MIN_RESET_CYCLES) return 1'b0;
    return 1'b1;
  endfunction

  // The chosen resets are asserted together and released together once each
  // has seen 16 edges of its own clock, the longer of both minimum lengths.
  task automatic pulse_resets(bit core, bit [LANES-1:0] lanes);
    #0.05;
    if (core) begin
      reset_assert      = cycle;
      reset_out_seen    = 1'b0;
      reset_check_from  = cycle + 6;
      reset_check_until = 64'h7FFF_FFFF_FFFF_FFFF;
      core_rst_n        = 1'b0;
      events.core_reset();
    end
    rx_rst_n = rx_rst_n & ~lanes;
    while (!reset_long_enough(core, lanes)) begin
      @(posedge core_clk or posedge rx_clk[0] or posedge rx_clk[1] or posedge rx_clk[2] or posedge rx_clk[3]
                         or posedge rx_clk[4] or posedge rx_clk[5] or posedge rx_clk[6] or posedge rx_clk[7]);
      #0.05;
    end
    rx_rst_n = rx_rst_n | lanes;
    if (core) begin
      core_rst_n        = 1'b1;
      ready_high_until  = cycle + 10;
      reset_check_until = cycle + 6;
      event_cursor      = events.size();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Alignment and recovery after a stop
  // ---------------------------------------------------------------------------
  task automatic wait_aligned(int from, string what);
    int found;
    wait_event(1 << EV_ALIGNED, -1, from, 12000, found);
    if (found < 0) bench_fail($sformatf("no ALIGNED event %s", what));
    wait_quiet(600, 6000);
    event_cursor = events.size();
  endtask

  // RESUME quoting the latest stop, once the lanes are aligned again
  task automatic recover(string what);
    int found;
    int start;
    bit resumed;
    if (!events.stopped) return;
    resumed = 1'b0;
    events.allow_stops++;
    for (int attempt = 0; attempt < 3 && !resumed; attempt++) begin
      wait_event(1 << EV_ALIGNED, -1, events.last_stop_index + 1, 12000, found);
      if (found < 0) begin
        bench_fail($sformatf("no ALIGNED event after the stop (%s)", what));
        break;
      end
      wait_quiet(300, 6000);
      start = events.size();
      expect_word(EV_RESUMED, 0, 16'(events.last_stop_number), $sformatf("RESUMED (%s)", what));
      model.push_command(CMD_RESUME, events.last_stop_number);
      wait_event((1 << EV_RESUMED) | STOP_KINDS, -1, start, 4000, found);
      if (found >= 0 && events.kind(found) == EV_RESUMED) begin
        resumed = 1'b1;
        if (events.word[found][7:0] != 8'(events.last_stop_number))
          bench_fail($sformatf("RESUMED quotes %0d, the RESUME gave %0d", events.word[found][7:0], events.last_stop_number));
      end else if (found >= 0) begin
        bench_note($sformatf("RESUME %0d answered by %s, retried", events.last_stop_number, kind_name(events.kind(found))));
      end
    end
    events.allow_stops--;
    if (!resumed) bench_fail($sformatf("RESUME after the stop not accepted (%s)", what));
    wait_quiet(100, 2000);
    event_cursor = events.size();
    events.checkpoint(what);
  endtask

  task automatic power_up();
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    run_cycles(2);
    pulse_resets(1'b1, '1);
    expect_aligned_wake(WAKE_LANE_CYCLES, "ALIGNED after power-up");
    counters_from = cycle;
    run_cycles(8);
    monitor_on = 1'b1;
    events.allow_stops++;
    wait_aligned(0, "after power-up");
    recover("power-up");
    events.allow_stops--;
    events.checkpoint("power-up");
  endtask

  // ---------------------------------------------------------------------------
  // Restore and readback
  // ---------------------------------------------------------------------------
  task automatic finish_restores(int count, string what);
    bit [31:0] word;
    for (int index = 0; index < count; index++) expect_word(EV_RESTORE_DONE, 0, 16'h0, $sformatf("RESTORE_DONE (%s)", what));
    for (int index = 0; index < count; index++)
      expect_event(1 << EV_RESTORE_DONE, -1, 6 * CHAIN_LENGTH, $sformatf("RESTORE_DONE (%s)", what), word);
    wait_drained(6 * CHAIN_LENGTH, what);
  endtask

  task automatic start_readback(bit [7:0] corrupt, int tag, int spread = 0);
    if (model.expected_valid < CHAIN_LENGTH) bench_fail("readback without a complete restore");
    model.push_signatures(corrupt, spread);
    model.readback_shifts = 0;
    model.set_mode(SB_READBACK);
    model.push_command(CMD_READBACK, 0, tag);
  endtask

  task automatic finish_readback(bit [7:0] corrupt, string what);
    bit [31:0] word;
    int        waited;
    expect_word(EV_READBACK_DONE, 0, {8'h0, corrupt}, $sformatf("READBACK_DONE (%s)", what));
    expect_event(1 << EV_READBACK_DONE, -1, 6000, $sformatf("READBACK_DONE (%s)", what), word);
    if (word[23:20] == EV_READBACK_DONE && word[7:0] != corrupt)
      bench_fail($sformatf("%s: READBACK_DONE mismatch lanes %b, expected %b", what, word[7:0], corrupt));
    waited = 0;
    while (model.readback_shifts < READBACK_SHIFTS && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    run_cycles(40);
    if (model.readback_shifts != READBACK_SHIFTS)
      bench_fail($sformatf("%s: readback made %0d shifts, expected %0d", what, model.readback_shifts, READBACK_SHIFTS));
    void'(model.compare_array(cells, $sformatf("%s, after readback", what)));
  endtask

  task automatic readback(bit [7:0] corrupt, string what, int spread = 0);
    start_readback(corrupt, -1, spread);
    finish_readback(corrupt, what);
  endtask

  task automatic report_counters(output int deleted [LANES], output int inserted [LANES]);
    bit [31:0] word;
    int        lane;
    for (int index = 0; index < LANES; index++) begin
      deleted[index]  = -1;
      inserted[index] = -1;
    end
    expect_counters("COUNTERS of a REPORT");
    model.push_command(CMD_REPORT);
    for (int index = 0; index < LANES; index++) begin
      expect_event(1 << EV_COUNTERS, -1, 3000, "COUNTERS event", word);
      lane = word[19:16];
      if (word[23:20] == EV_COUNTERS) begin
        if (lane != index) begin
          bench_fail($sformatf("COUNTERS event %0d of a report names lane %0d, expected lane order", index, lane));
        end else begin
          deleted[lane]  = word[15:8];
          inserted[lane] = word[7:0];
        end
      end
    end
    $display("COUNTERS deleted  %p", deleted);
    $display("COUNTERS inserted %p", inserted);
  endtask

  // Idles a lane deletes or inserts over a window of cycles: what its clock
  // offset needs, give or take the band and the start-up fill. A negative
  // low_slack leaves the lower bound out.
  function automatic void check_idle_counts(int deleted [LANES], int inserted [LANES], longint cycles, int slack,
                                            int low_slack, string what);
    real needed;
    int  most;
    int  least;
    int  count;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int side = 0; side < 2; side++) begin
        needed = real'(side == 0 ? link.ppm[lane] : -link.ppm[lane]) * real'(cycles) * 1.0e-6;
        count  = side == 0 ? deleted[lane] : inserted[lane];
        most   = needed > 0.0 ? int'($ceil(needed)) + slack : slack;
        least  = low_slack < 0 || needed <= 0.0 ? 0 : int'($floor(needed)) - low_slack;
        if (count < least || count > most)
          bench_fail($sformatf("%s: lane %0d at %0d ppm %s %0d idles in %0d cycles, expected %0d to %0d", what, lane,
                               link.ppm[lane], side == 0 ? "deleted" : "inserted", count, cycles, least, most));
      end
    end
  endfunction

  // Columns of a restore that a core reset abandoned reach an engine in IDLE
  // if the host sends them after the marker the lanes aligned on, and the
  // first of them is rejected (PROTOCOL cause 8)
  function automatic void expect_columns_after_alignment(int first_tag, int columns, int from, string what);
    int     found;
    int     marker;
    longint slot;
    found  = -1;
    for (int index = from; index < events.size(); index++) if (events.kind(index) == EV_ALIGNED) found = index;
    if (found < 0) return;
    marker = -1;
    for (int index = link.marker_numbers.size() - 1; index >= 0 && marker < 0; index--)
      if (link.marker_numbers[index] == events.word[found][7:0]) marker = index;
    if (marker < 0) return;
    for (int tag = first_tag; tag < first_tag + columns; tag++) begin
      slot = link.slot_of_tag(tag);
      if (slot < 0 || slot > link.marker_slots[marker]) begin
        expect_word(EV_PROTOCOL, 0, 16'h0800, $sformatf("PROTOCOL for a column after %s", what));
        void'(events.add_aligned_slot($sformatf("ALIGNED after the column after %s", what), tag));
        return;
      end
    end
  endfunction

  // A stop is expected: later columns must not shift
  task automatic expect_stop(int kinds, int lane, string what);
    bit [31:0] word;
    expect_event(kinds, lane, 5000, what, word);
    run_cycles(12);
    model.set_mode(SB_IDLE);
  endtask

  // A broken restore whose stop is checked by the caller
  function automatic void start_broken_restore(bit literal, int columns, int tag_base);
    events.allow_stops++;
    model.set_mode(SB_ANY);
    model.push_restore(literal, columns, tag_base, 1'b0);
  endfunction

  task automatic end_broken_restore(int from, string what);
    wait_drained(8000, what);
    if (events.count(1 << EV_RESTORE_DONE, from) > 0) bench_fail($sformatf("restore completed despite %s", what));
    events.allow_stops--;
    recover(what);
  endtask

  // The lanes that stay up fill while another lane is down, and those
  // overflows are the wait's own doing, so they must raise no LANE_ERROR.
  function automatic void check_no_lane_errors(int from, string what);
    int found;
    found = events.find(1 << EV_LANE_ERROR, -1, from);
    if (found >= 0)
      bench_fail($sformatf("%0d LANE_ERROR stops after %s, first on lane %0d info %04h, on lanes that stayed up",
                           events.count(1 << EV_LANE_ERROR, from), what, events.lane(found), events.word[found][15:0]));
  endfunction

  // ---------------------------------------------------------------------------
  // Lane setups
  // ---------------------------------------------------------------------------
  function automatic int random_slip();
    return 1 + random_below(65);
  endfunction

  function automatic void random_lane(int lane, int lane_ppm, int max_skew);
    int skew;
    skew = random_below(max_skew + 1);
    link.set_lane(lane, lane_ppm, skew, random_slip());
  endfunction

  function automatic void lanes_nominal(int max_skew);
    for (int lane = 0; lane < LANES; lane++) random_lane(lane, 0, max_skew);
  endfunction

  // Random offsets, with one lane at each end of the range
  function automatic void lanes_mixed(int max_skew);
    for (int lane = 0; lane < LANES; lane++) random_lane(lane, random_below(201) - 100, max_skew);
    random_lane(1, -100, max_skew);
    random_lane(6, 100, max_skew);
  endfunction

  // Early lane 0 fast and late lane 7 slow. Lanes 1 to 7 run the other way
  // than in the skewed setup, lane 4 slow, so that each of them deletes
  // idles in one setup and inserts them in the other.
  function automatic void lanes_drift();
    int lane_ppm [LANES];
    lane_ppm = '{100, 70, 50, -60, -80, -40, 30, -100};
    for (int lane = 0; lane < LANES; lane++) random_lane(lane, lane_ppm[lane], 12);
    link.set_lane(0, 100, 0, random_slip());
    link.set_lane(7, -100, 12, random_slip());
  endfunction

  // Early lane slow, late lane fast, as in the acceptance case
  localparam int EARLY_LANE = 2;
  localparam int LATE_LANE  = 5;

  // Smallest skew that overflowed in every trial, at both clock orders
  localparam int OVERFLOW_SKEW = 33;

  function automatic void lanes_skewed(int late_skew);
    int lane_ppm  [LANES];
    int lane_skew [LANES];
    lane_ppm  = '{30, -80, -100, 60, 0, 100, -40, 90};
    lane_skew = '{11, 4, 0, 17, 9, 0, 2, 13};
    lane_skew[LATE_LANE] = late_skew;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_skew[lane] > late_skew) lane_skew[lane] = late_skew;
      link.set_lane(lane, lane_ppm[lane], lane_skew[lane], random_slip());
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Test: sustained dictionary workload
  // ---------------------------------------------------------------------------
  task automatic test_workload();
    real rate;
    watchdog_cycles = 30000;
    power_up();
    model.load_everything(30);

    // Four restores back to back; windows run from first to last shift of each
    model.shift_cycles.delete();
    for (int restore = 0; restore < 4; restore++) model.push_restore(1'b0, CHAIN_LENGTH, 100000 * (restore + 1), 1'b1);
    finish_restores(4, "workload");
    if (model.shift_cycles.size() == 4 * CHAIN_LENGTH) begin
      for (int restore = 0; restore < 4; restore++)
        $display("restore %0d: %0.2f shifts per 1000 cycles", restore,
                 model.window_rate(restore * CHAIN_LENGTH, CHAIN_LENGTH, 1));
      rate = model.window_rate(0, CHAIN_LENGTH, 4);
      $display("FIGURE dict_shifts_per_kcycle %0.1f", rate);
      if (rate < 995.0) bench_fail($sformatf("dictionary throughput %0.2f shifts per 1000 cycles, below 995", rate));
    end else begin
      bench_fail($sformatf("workload made %0d restore shifts, expected %0d", model.shift_cycles.size(), 4 * CHAIN_LENGTH));
    end
    void'(model.compare_array(cells, "workload restore"));

    readback(8'h08, "workload readback with lane 3 signature wrong");
    readback(8'h00, "workload readback with the signature commits 2 to 9 slots after the low words", 2);
    readback(8'h00, "workload readback with the signature commits 3 to 10 slots after the low words", 3);
  endtask

  // ---------------------------------------------------------------------------
  // Test: literal restore
  // ---------------------------------------------------------------------------
  task automatic test_literal();
    int        found;
    real       rate;
    slot_t     first;
    slot_t     second;
    int        start;
    int        tag;
    watchdog_cycles = 30000;
    power_up();
    model.queue_map(25);
    model.queue_force_rows();
    model.flush_writes();

    model.shift_cycles.delete();
    model.push_restore(1'b1, CHAIN_LENGTH, 100000, 1'b1);
    model.push_restore(1'b1, CHAIN_LENGTH, 200000, 1'b1);
    finish_restores(2, "literal");
    if (model.shift_cycles.size() == 2 * CHAIN_LENGTH) begin
      rate = model.window_rate(0, CHAIN_LENGTH, 2);
      $display("FIGURE literal_shifts_per_kcycle %0.1f", rate);
      if (rate < 497.0) bench_fail($sformatf("literal throughput %0.2f shifts per 1000 cycles, below 497", rate));
    end else begin
      bench_fail($sformatf("literal run made %0d restore shifts, expected %0d", model.shift_cycles.size(), 2 * CHAIN_LENGTH));
    end
    void'(model.compare_array(cells, "literal restore"));
    readback(8'h00, "literal readback");

    // Lone first halves inside a restore
    start = events.size();
    start_broken_restore(1'b1, 10, 300000);
    for (int lane = 0; lane < LANES; lane++) first[lane] = data_block(random64());
    tag = next_stop_tag();
    expect_word(EV_PROTOCOL, 0, 16'h0300, "PROTOCOL lone literal half");
    void'(events.add_aligned_slot("ALIGNED after the lone literal half", tag, 1));
    model.send(first, tag, 1'b1);
    model.send(noop_slot(), -1, 1'b0);
    for (int column = 0; column < 20; column++) model.push_literal_column(model.random_column(), -1, 1'b0);
    expect_stop(1 << EV_PROTOCOL, -1, "PROTOCOL event for lone literal halves");
    if (events.find_cause(EV_PROTOCOL, 3, start) < 0) bench_fail("lone literal halves not reported as PROTOCOL cause 3");
    end_broken_restore(start, "lone literal halves");

    // Mixed slot: seven literal lanes and one control lane
    start = events.size();
    start_broken_restore(1'b1, 10, 400000);
    for (int lane = 0; lane < LANES; lane++) begin
      first[lane]  = lane == 7 ? noop_block() : data_block(random64());
      second[lane] = lane == 7 ? noop_block() : data_block(random64());
    end
    tag = next_stop_tag();
    expect_word(EV_PROTOCOL, 0, 16'h0280, "PROTOCOL mixed slot");
    void'(events.add_aligned_slot("ALIGNED after the mixed slot", tag));
    model.send(first, tag, 1'b1);
    model.send(second, -1, 1'b0);
    for (int column = 0; column < 20; column++) model.push_literal_column(model.random_column(), -1, 1'b0);
    expect_stop(1 << EV_PROTOCOL, -1, "PROTOCOL event for a mixed slot");
    found = events.find_cause(EV_PROTOCOL, 2, start);
    if (found < 0) bench_fail("mixed slot not reported as PROTOCOL cause 2");
    else if (events.word[found][7:0] != 8'h80) bench_fail($sformatf("mixed slot detail %02h, expected lane mask 80", events.word[found][7:0]));
    end_broken_restore(start, "a mixed slot");

    model.push_restore(1'b1, CHAIN_LENGTH, 500000, 1'b1);
    finish_restores(1, "literal after protocol errors");
    readback(8'h00, "literal readback after protocol errors");
  endtask

  // ---------------------------------------------------------------------------
  // Test: configuration loads used by the next column
  // ---------------------------------------------------------------------------
  // A rejected write from one lane: PROTOCOL with its cause and lane. A
  // negative chunk count sends that one chunk index alone.
  task automatic reject_case(int lane, int space, int address, int chunks, int command, int cause, string what);
    bit [31:0]  word;
    bit [255:0] data;
    slot_t      slot;
    int         tag;
    int         chunk;
    events.allow_stops++;
    data = random256();
    if (space == SPACE_GLOBAL) data[31:0] = command;
    tag = next_stop_tag();
    if (chunks < 0) begin
      slot       = noop_slot();
      slot[lane] = config_block(4'(space), 4'(-chunks), 12'(address), data[31:0]);
      model.send(slot, tag, 1'b0);
      chunk = -chunks;
    end else begin
      model.queue_write(lane, space, address, data, 1'b1, chunks);
      model.flush_writes(tag);
      chunk = model.first_chunk[lane];
    end
    if (cause == 7) expect_word(EV_PROTOCOL, 0, {8'(cause), 8'(command)}, $sformatf("PROTOCOL for %s", what));
    else expect_word(EV_PROTOCOL, lane, {8'(cause), 4'(space), 4'(chunk)}, $sformatf("PROTOCOL for %s", what));
    void'(events.add_aligned_slot($sformatf("ALIGNED after %s", what), tag));
    expect_event(1 << EV_PROTOCOL, -1, 3000, $sformatf("PROTOCOL event for %s", what), word);
    if (word[23:20] == EV_PROTOCOL && word[15:8] != 8'(cause))
      bench_fail($sformatf("%s reported as PROTOCOL cause %0d, expected %0d", what, word[15:8], cause));
    if (word[23:20] == EV_PROTOCOL && cause != 7 && int'(word[19:16]) != lane)
      bench_fail($sformatf("%s reported on lane %0d, sent on lane %0d", what, word[19:16], lane));
    wait_drained(2000, what);
    events.allow_stops--;
    recover(what);
  endtask

  // Control blocks of unknown types on the lanes of a mask, with a
  // different type byte on each: PROTOCOL cause 1 names the lowest lane
  task automatic bad_type_case(bit [7:0] lanes, bit [7:0] first_type, string what);
    bit [31:0] word;
    slot_t     slot;
    int        lowest;
    int        tag;
    events.allow_stops++;
    slot   = noop_slot();
    lowest = -1;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lanes[lane]) begin
        slot[lane] = control_block({56'h0, first_type + 8'(lane)});
        lowest     = lane;
      end
    end
    tag = next_stop_tag();
    expect_word(EV_PROTOCOL, lowest, {8'd1, first_type + 8'(lowest)}, $sformatf("PROTOCOL for %s", what));
    void'(events.add_aligned_slot($sformatf("ALIGNED after %s", what), tag));
    model.send(slot, tag, 1'b0);
    expect_event(1 << EV_PROTOCOL, -1, 3000, $sformatf("PROTOCOL event for %s", what), word);
    if (word[23:20] == EV_PROTOCOL && (word[15:0] != {8'd1, first_type + 8'(lowest)} || int'(word[19:16]) != lowest))
      bench_fail($sformatf("%s reported on lane %0d with info %04h, expected lane %0d info 01%02h", what, word[19:16],
                           word[15:0], lowest, first_type + 8'(lowest)));
    wait_drained(2000, what);
    events.allow_stops--;
    recover(what);
  endtask

  // A second REPORT gap slots after the first, with the status port open or
  // held off until both have been sampled. Every REPORT answers with its own
  // eight COUNTERS in lane order, the second's after the first's.
  task automatic report_pair_case(int gap, bit stalled);
    int    start;
    int    counters;
    int    lane;
    bit    ordered;
    string lanes;
    string port;
    string what;
    port = stalled ? "held off" : "open";
    what = $sformatf("two REPORTs %0d slots apart, status port %s", gap, port);
    while (link.pending_count() > 0) @(posedge core_clk);
    run_cycles(20);
    start     = events.size();
    ready_low = stalled;
    expect_counters($sformatf("COUNTERS of the first of %s", what));
    model.push_command(CMD_REPORT);
    for (int filler = 1; filler < gap; filler++) model.send(noop_slot(), -1, 1'b0);
    expect_counters($sformatf("COUNTERS of the second of %s", what), 1'b1);
    model.push_command(CMD_REPORT);
    wait_drained(1000, what);
    if (stalled) begin
      run_cycles(40);
      ready_low = 1'b0;
    end
    wait_quiet(100, 2000);

    counters = 0;
    ordered  = 1'b1;
    lanes    = "";
    for (int index = start; index < events.size(); index++) begin
      if (events.kind(index) != EV_COUNTERS) continue;
      lane     = events.lane(index);
      lanes    = {lanes, $sformatf(" %0d", lane)};
      ordered &= lane == counters % LANES;
      counters++;
    end
    if (counters != 2 * LANES || !ordered)
      bench_fail($sformatf("%s: %0d COUNTERS events on lanes%s, expected lanes 0 to 7 twice", what, counters, lanes));
    event_cursor = events.size();
    events.checkpoint(what);
  endtask

  task automatic test_config();
    index_t     index;
    bit [31:0]  word;
    int         positions [5];
    bit         fresh;
    int         row;
    int         lost;
    int         counters;
    int         start;
    int         found;
    int         tag;
    bit [63:0]  map_word;
    watchdog_cycles = 60000;
    power_up();
    model.load_everything(25);

    // Writes committed just before the column that uses them
    positions = '{5, 100, 257, 600, 1023};
    model.push_command(CMD_RESTORE);
    model.set_mode(SB_RESTORE);
    for (int column = 0; column < CHAIN_LENGTH; column++) begin
      fresh = 1'b0;
      foreach (positions[item]) fresh |= positions[item] == column;
      index = model.random_index();
      if (fresh) begin
        row = random_below(FORCE_ROWS);
        for (int lane = 0; lane < LANES; lane++)
          model.queue_write(lane, SPACE_FORCE, row, random256());
        model.flush_writes();

        // Lane 0 map word and lanes 1 to 7 dictionary entries commit in one
        // slot, then lane 0 writes its own dictionary entry
        map_word = random64();
        for (int entry = 0; entry < 8; entry++) map_word[8*entry + 6] = 1'b0;
        map_word[8*(column % 8) +: 8] = {2'b10, 6'(row)};
        model.queue_pause(0, 2);
        model.queue_write(0, SPACE_MAP, column / 8, {192'h0, map_word});
        model.queue_write(0, SPACE_DICT, index[0], {128'h0, random128()});
        for (int lane = 1; lane < LANES; lane++)
          model.queue_write(lane, SPACE_DICT, index[lane], {128'h0, random128()});
        model.flush_writes();
      end
      model.push_dict_column(index, 700000 + column, 1'b1);
    end
    finish_restores(1, "configuration interleaved with columns");
    readback(8'h00, "configuration readback");

    // Map write from lane 5 inside a restore
    start = events.size();
    start_broken_restore(1'b0, 100, 710000);
    model.queue_write(5, SPACE_MAP, 3, {192'h0, 64'h8181_8181_8181_8181}, 1'b1);
    tag = next_stop_tag();
    model.flush_writes(tag);
    expect_word(EV_PROTOCOL, 5, {8'd4, 4'(SPACE_MAP), 4'(model.first_chunk[5])}, "PROTOCOL map write from lane 5");
    void'(events.add_aligned_slot("ALIGNED after the map write from lane 5", tag));
    for (int column = 0; column < 200; column++) model.push_dict_column(model.random_index(), -1, 1'b0);
    expect_stop(1 << EV_PROTOCOL, -1, "PROTOCOL event for a map write from lane 5");
    if (events.find(1 << EV_PROTOCOL, 5, start) < 0) bench_fail("map write from lane 5 not reported on lane 5");
    end_broken_restore(start, "a map write from lane 5");

    // Further rejected writes, whose addresses alias entries the final restore reads
    reject_case(2, SPACE_GLOBAL, 0, 1, CMD_RESTORE, 4, "a RESTORE command from lane 2");
    reject_case(1, 7, 0, 1, 0, 4, "unknown space 7");
    reject_case(3, SPACE_DICT, 300, 4, 0, 5, "dictionary entry 300");
    reject_case(4, SPACE_FORCE, 65, 8, 0, 5, "force row 65");
    reject_case(0, SPACE_MAP, 128, 2, 0, 5, "map word 128");
    reject_case(6, SPACE_LANE, 1, 2, 0, 5, "lane register 1");
    reject_case(2, SPACE_DICT, 9, -5, 0, 6, "dictionary chunk 5");
    reject_case(0, SPACE_GLOBAL, 0, 1, 5, 7, "command code 5");
    bad_type_case(8'h48, 8'h77, "unknown control types on lanes 3 and 6");
    bad_type_case(8'h80, 8'h00, "an unknown control type on lane 7");

    // Twelve stale RESUMEs against the eight-entry queue while the port is held off
    ready_low = 1'b1;
    start     = events.size();
    for (int item = 0; item < 8; item++) expect_word(EV_PROTOCOL, 0, 16'h094D, "PROTOCOL stale RESUME");
    void'(events.add_lost("LOST after 12 stale RESUMEs", 4));
    for (int item = 0; item < 12; item++) model.push_command(CMD_RESUME, 77);
    wait_drained(2000, "stale RESUMEs");
    run_cycles(100);
    ready_low = 1'b0;
    wait_quiet(200, 3000);
    lost     = 0;
    counters = 0;
    for (int item = start; item < events.size(); item++) begin
      if (events.kind(item) == EV_LOST) lost += events.word[item][15:8];
      if (events.kind(item) == EV_PROTOCOL && events.cause(item) == 9) counters++;
    end
    if (events.count(1 << EV_LOST, start) != 1) bench_fail("no single LOST event after 12 events against an 8-entry queue");
    if (counters != 8 || lost != 4)
      bench_fail($sformatf("%0d stale RESUME events delivered and %0d counted lost, expected 8 and 4", counters, lost));
    if (events.stopped) bench_fail("stale RESUMEs stopped the engine");

    // 308 more, so that the lost count stops at 255
    ready_low            = 1'b1;
    start                = events.size();
    events.lost_expected = 300;
    for (int item = 0; item < 8; item++) expect_word(EV_PROTOCOL, 0, 16'h094D, "PROTOCOL stale RESUME");
    void'(events.add_lost("LOST after 308 stale RESUMEs", 300));
    for (int item = 0; item < 308; item++) model.push_command(CMD_RESUME, 77);
    wait_drained(2000, "stale RESUMEs beyond the lost count");
    run_cycles(100);
    ready_low = 1'b0;
    wait_quiet(200, 3000);
    counters = 0;
    for (int item = start; item < events.size(); item++)
      if (events.kind(item) == EV_PROTOCOL && events.cause(item) == 9) counters++;
    found = events.find(1 << EV_LOST, -1, start);
    if (events.count(1 << EV_LOST, start) != 1 || counters != 8 || found < 0 || events.word[found][15:8] != 8'd255)
      bench_fail($sformatf("%0d stale RESUME events delivered and %0d LOST events after 308 RESUMEs, expected 8 and one of 255",
                           counters, events.count(1 << EV_LOST, start)));
    if (events.lost_expected >= 0) bench_fail("no LOST event checked after 300 lost events");
    events.lost_expected = -1;
    event_cursor = events.size();

    // REPORTs in consecutive control slots and while the previous REPORT's
    // lanes are still being sampled
    report_pair_case(1, 1'b0);
    report_pair_case(1, 1'b1);
    report_pair_case(5, 1'b0);
    report_pair_case(11, 1'b0);
    report_pair_case(7, 1'b1);

    model.push_restore(1'b0, CHAIN_LENGTH, 720000, 1'b1);
    finish_restores(1, "restore after rejected writes");
    rejected_signature_case();
  endtask

  // ---------------------------------------------------------------------------
  // Test: acceptance skew and clock offsets
  // ---------------------------------------------------------------------------
  // Lane skew field of the first ALIGNED from index from on, for a link
  // meant to apply a skew of blocks to its marker
  function automatic void check_skew_field(int from, int blocks, string what);
    int found;
    int low;
    int high;
    int applied;
    found = events.find(1 << EV_ALIGNED, -1, from);
    if (found < 0) begin
      bench_fail($sformatf("%s: no ALIGNED to read the lane skew from", what));
      return;
    end
    low     = blocks < 2 ? 0 : blocks - 2;
    high    = blocks + 2;
    applied = link.marker_skew(events.word[found][7:0]);
    bench_note($sformatf("%s: ALIGNED on marker %02h reads lane skew %0d, link skew %0d blocks", what,
                         events.word[found][7:0], events.word[found][13:8], applied));
    if (applied != blocks)
      bench_fail($sformatf("%s: the link applied %0d blocks of skew, not %0d", what, applied, blocks));
    if (int'(events.word[found][13:8]) < low || int'(events.word[found][13:8]) > high)
      bench_fail($sformatf("%s: ALIGNED reads lane skew %0d, expected %0d to %0d", what, events.word[found][13:8],
                           low, high));
  endfunction

  task automatic test_skew();
    int     deleted  [LANES];
    int     inserted [LANES];
    int     start;
    longint settle_start;
    watchdog_cycles = 70000;
    power_up();
    check_skew_field(0, deskew_depth - 4, "power-up at the acceptance skew");
    report_counters(deleted, inserted);
    check_idle_counts(deleted, inserted, cycle, 3, -1, "start-up");

    // Every elastic buffer reaches its band on an idle link
    settle_start = cycle;
    run_cycles(40000);
    report_counters(deleted, inserted);
    check_idle_counts(deleted, inserted, cycle - settle_start, 3, 1, "idle link");
    if (deleted[LATE_LANE] < 1) bench_fail($sformatf("no idle deleted on the fast lane %0d while settling", LATE_LANE));
    if (inserted[EARLY_LANE] < 1) bench_fail($sformatf("no idle inserted on the slow lane %0d while settling", EARLY_LANE));

    link.skew_measure = 1'b1;
    model.load_everything(25);
    model.push_restore(1'b0, CHAIN_LENGTH, 100000, 1'b1);
    model.push_restore(1'b1, CHAIN_LENGTH, 200000, 1'b1);
    finish_restores(2, "skewed restore");
    link.skew_measure = 1'b0;
    bench_note($sformatf("lane skew at the host during loads and restores: %0.3f to %0.3f blocks",
                         link.skew_blocks_min(), link.skew_blocks_max()));
    if (link.skew_blocks_max() > real'(deskew_depth - 4) || link.skew_blocks_max() < real'(deskew_depth - 4) - 0.05)
      bench_fail($sformatf("host skew reached %0.3f blocks, not the %0d intended", link.skew_blocks_max(), deskew_depth - 4));
    readback(8'h00, "skewed readback");
    report_counters(deleted, inserted);

    // A stop on an otherwise idle link: the host sends only idle slots
    // around the aligning marker, and the field still gives the skew
    while (link.pending_count() > 0) @(posedge core_clk);
    run_cycles(200);
    start = events.size();
    bad_type_case(8'h01, 8'h70, "an unknown control type ahead of idle slots");
    check_skew_field(start, deskew_depth - 4, "realignment on idle slots at the acceptance skew");
    restarted_hunts();
  endtask

  // ---------------------------------------------------------------------------
  // Test: resets
  // ---------------------------------------------------------------------------
  task automatic test_resets();
    int lane;
    int start;
    watchdog_cycles = 90000;
    power_up();
    model.queue_map(0);
    model.flush_writes();

    // Lane reset alone in mid-restore, at several elastic pointer values.
    // Lane 5 goes down behind a queue full of COUNTERS events, so that its
    // LANE_DOWN waits.
    for (int trial = 0; trial < LANES; trial++) begin
      lane  = (3 * trial + 1) % LANES;
      start = events.size();
      if (lane == 5) begin
        ready_low = 1'b1;
        expect_counters("COUNTERS held back by the status port");
        model.push_command(CMD_REPORT);
      end
      start_broken_restore(1'b1, 400, 100000 * (trial + 1));
      wait_tag_sent(100000 * (trial + 1) + 40, 0, 4000);
      run_cycles(7 * trial + 3);
      void'(expect_lane_down(lane, $sformatf("LANE_DOWN for the reset of lane %0d", lane)));
      pulse_resets(1'b0, 8'(1 << lane));
      expect_aligned_wake(WAKE_LANE_CYCLES, $sformatf("ALIGNED after the reset of lane %0d", lane));
      if (lane == 5) begin
        run_cycles(100);
        ready_low = 1'b0;
      end
      expect_stop(1 << EV_LANE_DOWN, lane, $sformatf("LANE_DOWN for the reset of lane %0d", lane));
      end_broken_restore(start, $sformatf("lane %0d reset", lane));
      check_no_lane_errors(start, $sformatf("the reset of lane %0d", lane));
    end

    // Core reset alone in mid-restore; in the second one events wait in the queue
    for (int trial = 0; trial < 3; trial++) begin
      start = events.size();
      if (trial == 1) begin
        ready_low = 1'b1;
        expect_counters("COUNTERS that a core reset discards");
        model.push_command(CMD_REPORT);
      end
      start_broken_restore(1'b1, 400, 800000 + 10000 * trial);
      wait_tag_sent(800000 + 10000 * trial + 60 + 5 * trial, 0, 4000);
      run_cycles(trial);
      start = events.size();

      // The last one with test_mode set, so that the reset passes the
      // synchronizer bypass, and cleared once the synchronizer is released
      test_mode = trial == 2;
      pulse_resets(1'b1, '0);
      expect_aligned_wake(WAKE_CORE_CYCLES, $sformatf("ALIGNED after core reset %0d", trial));
      run_cycles(4);
      test_mode = 1'b0;
      model.set_mode(SB_IDLE);
      ready_low = 1'b0;
      wait_aligned(start, $sformatf("after core reset %0d", trial));
      expect_columns_after_alignment(800000 + 10000 * trial, 400, start, $sformatf("core reset %0d", trial));
      if (events.count(1 << EV_COUNTERS, start) > 0)
        bench_fail("COUNTERS event from before the core reset delivered after it");
      end_broken_restore(start, $sformatf("core reset %0d", trial));
    end

    // Both resets together, at each cycle offset after a block leaves on lane
    // 0, which spans its way through the elastic buffer into core_clk
    for (int offset = 0; offset < 10; offset++) begin
      start_broken_restore(1'b1, 300, 900000 + 1000 * offset);
      wait_tag_sent(900000 + 1000 * offset + 50, 0, 4000);
      @(posedge rx_clk[0]);
      repeat (offset) @(posedge core_clk);
      start = events.size();
      pulse_resets(1'b1, '1);
      expect_aligned_wake(WAKE_LANE_CYCLES, $sformatf("ALIGNED after both resets at offset %0d", offset));
      model.set_mode(SB_IDLE);
      wait_aligned(start, $sformatf("after both resets at offset %0d", offset));
      expect_columns_after_alignment(900000 + 1000 * offset, 300, start, $sformatf("both resets at offset %0d", offset));
      end_broken_restore(start, $sformatf("both resets at offset %0d", offset));
    end

    // Memory contents are not relied on across a core reset
    model.queue_map(20);
    model.queue_force_rows();
    model.flush_writes();
    model.push_restore(1'b1, CHAIN_LENGTH, 990000, 1'b1);
    finish_restores(1, "restore after resets");
    readback(8'h00, "readback after resets");
  endtask

  // ---------------------------------------------------------------------------
  // Test: lane errors and protocol stops
  // ---------------------------------------------------------------------------
  // A restore at a skew near or beyond the tolerance ends in one of two
  // ways: every column bit-exact with no stop, or a reported stop and no
  // RESTORE_DONE after it. Columns before the stop are only counted, because
  // a stopped restore is reloaded by the host. Outcome 0 exact, 1 reported.
  task automatic skew_restore(input int skew, input int tag_base, input bit may_absorb, output int outcome);
    int          start;
    int          found;
    sre_expected entry;
    sre_expected previous;
    start   = events.size();
    entry   = events.add($sformatf("restore at a skew of %0d blocks", skew), null);
    if (may_absorb) events.add_form(entry, EV_RESTORE_DONE, 8'h01, 0, 0, 0, 0);
    events.add_form(entry, EV_LANE_ERROR, early_lanes(), 0, 0, 8'h2, 8'h3);
    outcome = -1;
    events.allow_stops++;
    link.skew_max_fs         = 0;
    link.skew_min_fs         = 64'h7FFF_FFFF_FFFF_FFFF;
    link.skew_measure        = 1'b1;
    model.count_mismatches   = 1'b1;
    model.column_mismatches  = 0;
    model.push_restore(1'b0, CHAIN_LENGTH, tag_base, 1'b1);
    wait_event(STOP_KINDS | (1 << EV_RESTORE_DONE), -1, start, 3 * CHAIN_LENGTH, found);
    if (found >= 0 && events.kind(found) != EV_RESTORE_DONE) begin
      outcome = 1;

      // While the traffic flows on, each realignment can meet the early
      // lane's buffer still over its depth, so a further LANE_ERROR and
      // ALIGNED may follow
      previous = events.add_aligned_after_stop($sformatf("ALIGNED after the skew of %0d blocks", skew),
                                                PASS_MARGIN + 10, 10);
      for (int repeat_count = 0; repeat_count < 4; repeat_count++) begin
        entry = events.add($sformatf("further overflow at a skew of %0d blocks", skew), null, 1'b0, 1'b1);
        events.add_form(entry, EV_LANE_ERROR, early_lanes(), 0, 0, 8'h2, 8'h3);
        entry.after_id = previous.id;
        previous = events.add_aligned_after_stop($sformatf("ALIGNED after a further overflow at %0d blocks", skew),
                                                  PASS_MARGIN + 10, 10, 1'b1);
        previous.after_id = entry.id;
      end
      model.set_mode(SB_ANY);
      model.expect_queue.delete();
      bench_note($sformatf("skew of %0d blocks reported as %s lane %0d info %04h, %0d wrong columns before the stop",
                           skew, kind_name(events.kind(found)), events.lane(found), events.word[found][15:0],
                           model.column_mismatches));
      wait_drained(6000, $sformatf("skew of %0d blocks", skew));
      run_cycles(200);
      if (events.find(1 << EV_RESTORE_DONE, -1, found) >= 0)
        bench_fail($sformatf("restore at a skew of %0d blocks completed after its stop", skew));
    end else if (found >= 0) begin
      wait_drained(4000, $sformatf("skew of %0d blocks", skew));
      outcome = 0;
      if (model.column_mismatches > 0)
        bench_fail($sformatf("skew of %0d blocks shifted %0d wrong columns and reported nothing", skew,
                             model.column_mismatches));
      else if (model.compare_array(cells, $sformatf("skew of %0d blocks, unreported", skew)) == 0)
        bench_note($sformatf("skew of %0d blocks absorbed, restore bit-exact", skew));
    end else begin
      bench_fail($sformatf("skew of %0d blocks: neither RESTORE_DONE nor a stop", skew));
    end
    model.count_mismatches = 1'b0;
    link.skew_measure      = 1'b0;
    model.set_mode(SB_IDLE);
    bench_note($sformatf("lane skew at the host during that restore: %0.3f to %0.3f blocks",
                         link.skew_blocks_min(), link.skew_blocks_max()));
    events.allow_stops--;
  endtask

  // A lane one entry ahead shows its marker copy one slot early, a lane one
  // entry behind one slot late, and the next marker slot is partial. Only
  // a restore that ends before that marker leaves a lane without an entry.
  task automatic missing_block_case(int lane, int tag, bit [7:0] markers, bit [7:0] present, string what);
    sre_expected entry;
    int          found;
    entry = events.add($sformatf("ALIGN_ERROR after %s", what), null);
    events.add_form(entry, EV_ALIGN_ERROR, 8'h01, 8'd1, 8'd1, markers, markers);
    events.add_form(entry, EV_ALIGN_ERROR, 8'h01, 8'd4, 8'd4, present, present);
    wait_event(STOP_KINDS, -1, event_cursor, 5000, found);
    if (found >= 0 && events.kind(found) == EV_ALIGN_ERROR && events.cause(found) == 1)
      void'(events.add_aligned_marker($sformatf("ALIGNED after %s", what), tag));
    else
      void'(events.add_aligned_after_stop($sformatf("ALIGNED after %s", what), PASS_MARGIN + 10, 10));
    expect_stop(STOP_KINDS, -1, $sformatf("stop after %s", what));
  endtask

  // Lane-space commits that are not accepted, one with an address out of
  // range and one in the stopped engine, between the signature writes and
  // the READBACK. The top's data register loads for both, while the
  // expected signature must keep its value.
  task automatic rejected_signature_case();
    slot_t slot;
    int    tag;
    int    found;
    if (model.expected_valid < CHAIN_LENGTH) bench_fail("readback without a complete restore");
    model.push_signatures(8'h00);
    events.allow_stops++;
    tag     = next_stop_tag();
    slot    = noop_slot();
    slot[4] = config_block(4'(SPACE_LANE), 4'd1, 12'd1, 32'(random64()));
    expect_word(EV_PROTOCOL, 4, {8'd5, 4'(SPACE_LANE), 4'd1}, "PROTOCOL lane register 1 commit on lane 4");
    void'(events.add_aligned_slot("ALIGNED after the lane register 1 commit", tag));
    model.send(slot, tag, 1'b0);
    wait_event(1 << EV_ALIGNED, -1, event_cursor, 12000, found);
    if (found < 0) bench_fail("no ALIGNED after the lane register 1 commit");
    slot    = noop_slot();
    slot[4] = config_block(4'(SPACE_LANE), 4'd0, 12'd0, 32'(random64()));
    model.send(slot, -1, 1'b0);
    slot[4] = config_block(4'(SPACE_LANE), 4'd1, 12'd0, 32'(random64()));
    model.send(slot, -1, 1'b0);
    wait_drained(2000, "lane-space commits not accepted");
    events.allow_stops--;
    recover("lane-space commits not accepted");
    model.readback_shifts = 0;
    model.set_mode(SB_READBACK);
    model.push_command(CMD_READBACK);
    finish_readback(8'h00, "readback after lane-space commits that were not accepted");
  endtask

  // A marker slot that fails its check: ALIGN_ERROR with cause and detail.
  // With copies above 1 the slot goes out that often and the last copy fails.
  task automatic marker_case(slot_t slot, int cause, bit [7:0] detail, string what, int copies = 1);
    bit [31:0] word;
    int        tag;
    events.allow_stops++;
    tag = next_stop_tag();
    expect_word(EV_ALIGN_ERROR, 0, {8'(cause), detail}, $sformatf("ALIGN_ERROR for %s", what));
    void'(events.add_aligned_slot($sformatf("ALIGNED after %s", what), tag));
    for (int copy = 1; copy < copies; copy++) model.send(slot, -1, 1'b0);
    model.send(slot, tag, 1'b0);
    expect_event(1 << EV_ALIGN_ERROR, -1, 3000, $sformatf("ALIGN_ERROR for %s", what), word);
    if (word[23:20] == EV_ALIGN_ERROR && word[15:0] != {8'(cause), detail})
      bench_fail($sformatf("%s reported as ALIGN_ERROR info %04h, expected %02h%02h", what, word[15:0], 8'(cause), detail));
    wait_drained(2000, what);
    events.allow_stops--;
    recover(what);
  endtask

  task automatic test_errors();
    int    lost_start;
    int    found;
    int    start;
    int    number;
    int    outcome;
    int    overflow_skew;
    slot_t slot;
    overflow_skew = OVERFLOW_SKEW;
    void'($value$plusargs("overflow_skew=%d", overflow_skew));
    watchdog_cycles = 100000;
    bench_note($sformatf("skews used: %0d blocks (depth minus 3) and %0d blocks (beyond both buffers)",
                         deskew_depth - 3, overflow_skew));

    // Header errors and bit slips
    power_up();
    header_error_case();
    bit_slip_case();

    // Skew of depth minus 3, aligned on an idle link. The elastic band blurs
    // the measured skew by up to two blocks, so either outcome is correct.
    model.load_everything(25);
    skew_restore(deskew_depth - 3, 100000, 1'b1, outcome);
    link.set_skew(LATE_LANE, 14);
    run_cycles(600);
    recover("skew of depth minus 3");
    model.queue_map(25);
    model.flush_writes();
    model.push_restore(1'b0, CHAIN_LENGTH, 150000, 1'b1);
    finish_restores(1, "restore after the skew case");

    // Lost lock on lane 3 with a second restore command already in flight
    start      = events.size();
    lost_start = start;
    start_broken_restore(1'b0, CHAIN_LENGTH, 200000);
    model.push_restore(1'b0, CHAIN_LENGTH, 300000, 1'b0);
    link.bad_length[3] = 48;
    link.bad_tag[3]    = 200000 + 300;
    header_drops[3]   += 48;

    // Lane 3 relocks after the burst, a hunt over the bit offsets and 64
    // good headers, so the marker M lies up to 600 cycles after the stop
    void'(expect_lane_down(3, "LANE_DOWN after the lost lock of lane 3"));
    void'(events.add_aligned_after_stop("ALIGNED after the lost lock of lane 3", PASS_MARGIN + 10, 600));
    expect_stop((1 << EV_LANE_DOWN) | (1 << EV_LANE_ERROR), 3, "lane 3 down or lane error after lost lock");
    wait_drained(8000, "lost lock");
    if (events.count(1 << EV_RESTORE_DONE, start) > 0) bench_fail("restore completed after lost lock");

    // A stale RESUME is answered by an event and leaves the engine stopped
    wait_event(1 << EV_ALIGNED, -1, events.last_stop_index + 1, 12000, found);
    if (found < 0) bench_fail("no ALIGNED event after lost lock");
    wait_quiet(300, 6000);
    number = (events.last_stop_number + 255) % 256;
    start  = events.size();
    expect_word(EV_PROTOCOL, 0, {8'd9, 8'(number)}, "PROTOCOL stale RESUME after the lost lock");
    model.push_command(CMD_RESUME, number);
    wait_event(~0, -1, start, 2000, found);
    if (found < 0) bench_fail("stale RESUME raised no event");
    else if (events.kind(found) != EV_PROTOCOL || events.cause(found) != 9)
      bench_fail($sformatf("stale RESUME answered by %s info %04h, expected PROTOCOL cause 9",
                           kind_name(events.kind(found)), events.word[found][15:0]));
    model.push_restore(1'b0, 50, 400000, 1'b0);
    end_broken_restore(start, "lost lock");
    check_no_lane_errors(lost_start, "the lost lock of lane 3");
    model.push_restore(1'b0, CHAIN_LENGTH, 450000, 1'b1);
    finish_restores(1, "restore after lost lock");

    // One block missing on lane 6
    start = events.size();
    start_broken_restore(1'b0, CHAIN_LENGTH, 500000);
    link.drop_tag[6] = 500000 + 200;
    missing_block_case(6, 500000 + 200, 8'h40, 8'hBF, "a missing block on lane 6");
    end_broken_restore(start, "a missing block");

    // One extra block on lane 1
    start = events.size();
    start_broken_restore(1'b0, CHAIN_LENGTH, 600000);
    link.extra_tag[1] = 600000 + 400;
    missing_block_case(1, 600000 + 400, 8'hFD, 8'h02, "an extra block on lane 1");
    end_broken_restore(start, "an extra block");

    model.push_restore(1'b0, CHAIN_LENGTH, 700000, 1'b1);
    finish_restores(1, "restore after lane errors");
    readback(8'h00, "readback after lane errors");

    // Marker slots with a number out of sequence and with unequal numbers
    slot = marker_slot(link.marker_number + 8'd77);
    marker_case(slot, 3, link.marker_number + 8'd77, "a marker number out of sequence");
    slot    = marker_slot(link.marker_number);
    slot[4] = marker_block(link.marker_number + 8'd1);
    marker_case(slot, 2, 8'h10, "a marker number differing on lane 4");

    // The first extra copy of the next number passes, the second is out of
    // sequence and carries M's number on every lane
    slot = marker_slot(link.marker_number);
    marker_case(slot, 3, link.marker_number, "a marker number repeated ahead of its marker", 2);

    // Skew that the deskew and elastic buffers cannot hold together. The
    // elastic buffer of an early lane overflows and that is the stop, also
    // the second time, with no lane reset in between.
    link.set_skew(LATE_LANE, overflow_skew);
    run_cycles(100);
    for (int trial = 0; trial < 2; trial++) begin
      start = events.size();
      skew_restore(overflow_skew, 800000 + 50000 * trial, 1'b0, outcome);
      if (outcome != 1)
        bench_fail($sformatf("skew of %0d blocks not reported, the restore was not stopped", overflow_skew));
      found = events.find(STOP_KINDS, -1, start);
      if (found >= 0 && (events.kind(found) != EV_LANE_ERROR || events.word[found][1] != 1'b1 ||
                         link.skew_blocks[events.lane(found)] > link.skew_blocks[EARLY_LANE] + 2))
        bench_fail($sformatf("skew of %0d blocks stopped by %s lane %0d info %04h, not by an early lane's elastic overflow",
                             overflow_skew, kind_name(events.kind(found)), events.lane(found),
                             events.word[found][15:0]));
      recover("skew beyond both buffers");
    end
    overflow_flag_case(900000);
    hunt_limit_case();
  endtask

  // ---------------------------------------------------------------------------
  // Test: realignment between the two copies of a marker
  // ---------------------------------------------------------------------------
  // Cycles from the late lane's write of a slot into its deskew buffer to
  // the flush that a protocol error in that slot causes: count, pop, data,
  // stage 1, decode, then the top's and the partition's flush registers.
  localparam int FLUSH_LATENCY = 7;

  // A noop in front keeps the marker after the filler off a literal pair
  function automatic void send_literal_filler(int slots);
    if (slots % 2 == 1) model.send(noop_slot(), -1, 1'b0);
    for (int pair = 0; pair < slots / 2; pair++) model.push_literal_column(model.random_column(), -1, 1'b0);
  endfunction

  // A map write from lane 1 stops a literal restore. Its slot goes lead
  // slots ahead of a marker, so that the flush reaches the deskew buffers
  // about after_marker blocks after the early lane's copy of that marker
  // (before it if negative). Literal traffic continues past the next two
  // markers, so every lane fills while it hunts.
  task automatic realign_trial(int skew, int after_marker, int tag);
    int        lead;
    int        ahead;
    int        start;
    int        found;
    int        stop_index;
    int        aligned_index;
    longint    stop_slot;
    longint    marker_slot;
    bit [7:0]  marker_number;
    bit [7:0]  aligned_number;
    real       landing;
    slot_t     slot;
    bit [65:0] marker;
    string     what;
    what = $sformatf("realignment at skew %0d, flush at %0d blocks from the early marker", skew, after_marker);
    lead = skew + FLUSH_LATENCY - after_marker;

    // Slots until the link places its next marker, counted on an idle link
    while (link.pending_count() > 0) @(posedge core_clk);
    ahead = link.marker_interval - 1 - link.since_marker;
    if (ahead < 0) ahead = 0;
    if (ahead < lead + 8) ahead += link.marker_interval - 1;

    start = events.size();
    events.allow_stops++;
    model.set_mode(SB_ANY);
    model.push_command(CMD_RESTORE, 0, tag);
    send_literal_filler(ahead - lead - 1);
    slot    = noop_slot();
    slot[1] = config_block(4'(SPACE_MAP), 4'd0, 12'd3, 32'(random64()));
    expect_word(EV_PROTOCOL, 1, 16'h0410, $sformatf("PROTOCOL map write from lane 1 (%s)", what));
    void'(events.add_aligned_slot($sformatf("ALIGNED (%s)", what), tag + 1));
    model.send(slot, tag + 1, 1'b0);
    send_literal_filler(lead - 1);
    send_literal_filler(1200);

    // Where the flush landed, from the send times of the two slots
    wait_tag_sent(tag + 1, LATE_LANE, 4000);
    stop_slot   = link.slot_of_tag(tag + 1);
    marker_slot = stop_slot + lead;
    while (link.next_slot[LATE_LANE] <= marker_slot) @(posedge core_clk);
    marker = link.ring[int'(marker_slot % longint'(sre_link::RING))][EARLY_LANE];
    marker_number = marker[17:10];
    if (marker[1:0] != HEADER_CONTROL || marker[9:2] != TYPE_MARKER)
      bench_fail($sformatf("%s: slot %0d after the stop slot is no marker", what, lead));
    landing = real'(link.sent_fs[int'(stop_slot % longint'(sre_link::RING))][LATE_LANE] -
                    link.sent_fs[int'(marker_slot % longint'(sre_link::RING))][EARLY_LANE]) / sre_link::CORE_PERIOD_FS +
              real'(FLUSH_LATENCY);

    wait_event(1 << EV_PROTOCOL, 1, start, 4000, found);
    if (found < 0) bench_fail($sformatf("%s: no PROTOCOL event for the map write from lane 1", what));
    wait_drained(8000, what);
    wait_quiet(600, 6000);
    model.set_mode(SB_IDLE);

    // One ALIGNED on the marker the flush left to every lane, and nothing else
    stop_index    = found;
    aligned_index = events.find(1 << EV_ALIGNED, -1, stop_index < 0 ? start : stop_index);
    aligned_number = aligned_index < 0 ? 8'h00 : events.word[aligned_index][7:0];
    bench_note($sformatf("%s: estimated %0.1f blocks, marker %02h, ALIGNED %0d cycles after the stop on marker %02h",
                         what, landing, marker_number,
                         aligned_index < 0 || stop_index < 0 ? -1 : events.at[aligned_index] - events.at[stop_index],
                         aligned_number));
    if (events.count(1 << EV_ALIGNED, start) != 1)
      bench_fail($sformatf("%s: %0d ALIGNED events, expected one", what, events.count(1 << EV_ALIGNED, start)));
    if (events.count(STOP_KINDS, start) != 1)
      bench_fail($sformatf("%s: stops%s, expected the PROTOCOL stop alone", what, stop_list(start)));
    // The flush ends just after the last lane passes a common marker. When
    // that marker passed before the drain window, the lanes align one marker
    // period later, so up to two markers after the one the flush fell next to.
    if (aligned_index >= 0 && aligned_number != marker_number && aligned_number != marker_number + 8'd1 &&
        aligned_number != marker_number + 8'd2)
      bench_fail($sformatf("%s: aligned on marker %02h, the flush fell next to marker %02h", what, aligned_number,
                           marker_number));
    if (events.count(1 << EV_RESTORE_DONE, start) != 0) bench_fail($sformatf("%s: restore completed", what));
    events.allow_stops--;
    recover(what);
  endtask

  // A lane reset in mid-restore, with literal traffic running on through
  // the next three markers. The lanes realign once the lane is up again,
  // with every elastic level freshly set, while the traffic still flows.
  task automatic realign_after_reset(int lane, int column, int tag);
    int    start;
    int    down_index;
    int    aligned_index;
    string what;
    what  = $sformatf("realignment after a reset of lane %0d in column %0d at skew %0d", lane, column,
                      link.skew_blocks[LATE_LANE]);
    while (link.pending_count() > 0) @(posedge core_clk);
    start = events.size();
    events.allow_stops++;
    model.set_mode(SB_ANY);
    model.push_restore(1'b1, 1024, tag, 1'b0);
    wait_tag_sent(tag + column, lane, 4000);
    void'(expect_lane_down(lane, $sformatf("LANE_DOWN (%s)", what)));
    pulse_resets(1'b0, 8'(1 << lane));
    expect_aligned_wake(WAKE_LANE_CYCLES, $sformatf("ALIGNED (%s)", what));
    wait_event(1 << EV_LANE_DOWN, lane, start, 2000, down_index);
    if (down_index < 0) bench_fail($sformatf("%s: no LANE_DOWN", what));
    wait_event(1 << EV_ALIGNED, -1, start, 6000, aligned_index);
    if (aligned_index >= 0 && link.pending_count() == 0)
      bench_fail($sformatf("%s: aligned only after the traffic ended", what));
    wait_drained(8000, what);
    wait_quiet(600, 6000);
    model.set_mode(SB_IDLE);
    bench_note($sformatf("%s: ALIGNED %0d cycles after LANE_DOWN", what,
                         aligned_index < 0 || down_index < 0 ? -1 : events.at[aligned_index] - events.at[down_index]));
    if (events.count(1 << EV_ALIGNED, start) != 1)
      bench_fail($sformatf("%s: %0d ALIGNED events, expected one", what, events.count(1 << EV_ALIGNED, start)));
    if (events.count(STOP_KINDS, start) != 1)
      bench_fail($sformatf("%s: stops%s, expected the LANE_DOWN alone", what, stop_list(start)));
    check_no_lane_errors(start, what);
    events.allow_stops--;
    recover(what);
  endtask

  // Stop events from index from on, for a failure message
  function automatic string stop_list(int from);
    string text;
    text = "";
    for (int index = from; index < events.size(); index++)
      if (events.is_stop(events.word[index]))
        text = {text, $sformatf(" %s lane %0d info %04h", kind_name(events.kind(index)), events.lane(index),
                                events.word[index][15:0])};
    return text;
  endfunction

  task automatic realign_restore(int tag, string what);
    model.push_restore(1'b1, CHAIN_LENGTH, tag, 1'b1);
    finish_restores(1, what);
    readback(8'h00, what);
  endtask

  // Flushes from 64 blocks ahead of the early lane's marker to just before
  // the late lane's copy, so that a flush held for a while also ends in
  // that window
  task automatic realign_trials(int skew, inout int tag);
    for (int after_marker = -64; after_marker < skew - 1; after_marker += 6) begin
      realign_trial(skew, after_marker, tag);
      tag += 10000;
    end
  endtask

  task automatic test_realign();
    int tag;
    watchdog_cycles = 300000;
    power_up();
    model.queue_map(25);
    model.queue_force_rows();
    model.flush_writes();
    tag = 100000;

    // Skew of 16 blocks
    realign_trials(16, tag);
    realign_restore(tag, "restore after the realignments at skew 16");
    tag += 10000;

    // Skew of depth minus 4 with continuous literal traffic and the host's
    // minimum idles, early lane slow and late lane fast
    link.set_skew(LATE_LANE, deskew_depth - 4);
    run_cycles(200);
    link.skew_max_fs  = 0;
    link.skew_min_fs  = 64'h7FFF_FFFF_FFFF_FFFF;
    link.skew_measure = 1'b1;
    model.push_restore(1'b1, CHAIN_LENGTH, tag, 1'b1);
    model.push_restore(1'b1, CHAIN_LENGTH, tag + 5000, 1'b1);
    tag += 10000;
    finish_restores(2, "continuous literal restores at depth minus 4");
    link.skew_measure = 1'b0;
    bench_note($sformatf("lane skew at the host during the continuous restores: %0.3f to %0.3f blocks",
                         link.skew_blocks_min(), link.skew_blocks_max()));
    if (link.skew_blocks_max() <= real'(deskew_depth - 5) || link.skew_blocks_max() > real'(deskew_depth - 4) + 0.001)
      bench_fail($sformatf("host skew reached %0.3f blocks, not the %0d intended", link.skew_blocks_max(), deskew_depth - 4));
    readback(8'h00, "readback after the continuous restores");

    // Skew of depth minus 4
    realign_trials(deskew_depth - 4, tag);
    realign_restore(tag, $sformatf("restore after the realignments at skew %0d", deskew_depth - 4));
    tag += 10000;

    // Lane resets under traffic at depth minus 4, early lane then late lane
    // at several marker phases
    realign_after_reset(EARLY_LANE, 100, tag);
    tag += 10000;
    for (int column = 100; column < 400; column += 50) begin
      realign_after_reset(LATE_LANE, column, tag);
      tag += 10000;
    end
    realign_restore(tag, $sformatf("restore after the lane resets at skew %0d", deskew_depth - 4));
  endtask

  // ---------------------------------------------------------------------------
  // Test: core reset released at each phase of the marker stream
  // ---------------------------------------------------------------------------
  // From the release of core_rst_n to the ALIGNED event: 6 cycles out of
  // reset and 16 more until every lane is up, then up to two marker periods
  // (the first common marker and the one the lanes hunt), each 500 slots and
  // at most two host idles, so 503 cycles at -100 ppm. The latest lane shows
  // the hunted marker within the skew, elastic band and pop loop (29 cycles),
  // and the elastic set point, the rx and decode pipelines and the status
  // port add up to 24 cycles.
  localparam int RESET_ALIGN_CYCLES = 6 + 16 + 2 * 503 + 29 + 24;

  // The lead is the number of cycles from the release to the early lane's
  // send of the next marker. The lanes wake within 22 cycles and the drain
  // ends 7 cycles later, and a marker is lost when the early lane reads it
  // within about two cycles of that end. Leads of 0 to 35 in steps of one
  // cycle therefore take the marker from before the lanes wake to well past
  // the drain and place it once at every cycle of that window.
  localparam int RESET_FIRST_LEAD = 0;
  localparam int RESET_PHASES     = 36;
  localparam int PHASE_COLUMNS    = 32;

  // No-op slots keep the deskew buffers filling while a test sets this, so
  // that a lane holding a marker copy that the others passed fills up
  bit noop_traffic = 1'b0;

  // Marker spacing of the cases that hunt often, the least the host may
  // use, and a command code that stops the engine
  localparam int SHORT_MARKER_INTERVAL = 128;
  localparam int UNKNOWN_COMMAND       = 5;

  always @(posedge core_clk) begin
    if (noop_traffic && link.pending_count() < 16)
      for (int filler = 0; filler < 16; filler++) model.send(noop_slot(), -1, 1'b0);
  end

  // Core cycle in which the early lane sends a slot
  function automatic longint early_send_cycle(longint slot_number);
    return longint'($floor(real'(link.slot_due(EARLY_LANE, slot_number)) / sre_link::CORE_PERIOD_FS + 0.5));
  endfunction

  // Core reset released lead cycles before the early lane sends marker M,
  // then a short literal restore, or a full one and a readback. The flush
  // ends only on a marker that every lane passed since it came up, so the
  // lanes align on M + 1 when every lane received M and on M + 2 when a lane
  // was still waking. Each lane wakes a fixed time after the release, so once
  // one lead has aligned on M + 1 every larger lead must too.
  task automatic reset_phase_trial(input int lead, input int tag, input bit full, inout int common_lead);
    longint    marker;
    bit [7:0]  number;
    bit [7:0]  later;
    longint    send_cycle;
    longint    released;
    int        start;
    int        found;
    int        waited;
    int        stops;
    bit [31:0] word;
    string     what;

    // Next marker with room for the reset before the release
    while (link.glue_open) @(posedge core_clk);
    marker = link.generated;
    if (link.since_marker < link.marker_interval - 1) marker += link.marker_interval - 1 - link.since_marker;
    number     = link.marker_number;
    send_cycle = early_send_cycle(marker);
    while (send_cycle - lead - MIN_RESET_CYCLES <= cycle + 2) begin
      marker    += link.marker_interval;
      number    += 8'd1;
      send_cycle = early_send_cycle(marker);
    end

    // Release at the edge that ends cycle send_cycle - lead
    while (cycle < send_cycle - lead - MIN_RESET_CYCLES) begin
      @(posedge core_clk);
      #0.01;
    end
    events.allow_stops++;
    pulse_resets(1'b1, '0);
    expect_aligned_wake(WAKE_CORE_CYCLES, "ALIGNED after a core reset at a marker phase");
    released = cycle;
    start    = events.size();
    lead     = int'(send_cycle - released);
    what     = $sformatf("core reset released %0d cycles before the early lane sends marker %02h", lead, number);

    // Alignment
    wait_event((1 << EV_ALIGNED) | STOP_KINDS, -1, start, RESET_ALIGN_CYCLES, found);
    if (found < 0) begin
      bench_fail($sformatf("%s: no ALIGNED within %0d cycles of the release", what, RESET_ALIGN_CYCLES));
    end else if (events.kind(found) == EV_ALIGNED) begin
      later = events.word[found][7:0] - number;
      bench_note($sformatf("%s: ALIGNED %0d cycles after the release on marker %02h, %0d markers later", what,
                           events.at[found] - released, events.word[found][7:0], later));
      if (later == 0)
        bench_fail($sformatf("%s: aligned on that marker, so the flush ended before the lanes had a common marker",
                             what));
      else if (later == 2 && common_lead >= 0)
        bench_fail($sformatf("%s: aligned two markers later, a marker period late, %s %0d", what,
                             "although every lane passed the marker from a lead of", common_lead));
      else if (later > 2)
        bench_fail($sformatf("%s: aligned %0d markers later, expected one or two", what, later));
      if (later == 1 && common_lead < 0) common_lead = lead;
    end

    // Restore on the aligned lanes while no-op traffic flows
    if (found >= 0 && events.kind(found) == EV_ALIGNED) begin
      model.push_restore(1'b1, full ? CHAIN_LENGTH : PHASE_COLUMNS, tag, 1'b1);
      waited = 0;
      while (model.expect_queue.size() > 0 && events.count(STOP_KINDS, start) == 0 && waited < 6 * CHAIN_LENGTH) begin
        @(posedge core_clk);
        waited++;
      end
      run_cycles(100);
    end

    // No stop, one ALIGNED, every column shifted
    stops = events.count(STOP_KINDS, start);
    if (stops > 0)
      bench_fail($sformatf("%s: %0d stops after the release:%s", what, stops, stop_list(start)));
    if (found >= 0 && events.count(1 << EV_ALIGNED, start) != 1)
      bench_fail($sformatf("%s: %0d ALIGNED events, expected one", what, events.count(1 << EV_ALIGNED, start)));
    if (stops == 0 && model.expect_queue.size() > 0)
      bench_fail($sformatf("%s: %0d restore columns never shifted", what, model.expect_queue.size()));
    if (stops > 0 || model.expect_queue.size() > 0) begin
      model.expect_queue.delete();
      model.set_mode(SB_ANY);
    end else if (full) begin
      expect_word(EV_RESTORE_DONE, 0, 16'h0, $sformatf("RESTORE_DONE (%s)", what));
      expect_event(1 << EV_RESTORE_DONE, -1, 200, $sformatf("RESTORE_DONE (%s)", what), word);
      readback(8'h00, what);
    end
    events.allow_stops--;
  endtask

  task automatic test_reset_phase();
    int first_lead;
    int phases;
    int common_lead;
    first_lead = RESET_FIRST_LEAD;
    phases     = RESET_PHASES;
    void'($value$plusargs("reset_lead=%d", first_lead));
    void'($value$plusargs("reset_phases=%d", phases));
    watchdog_cycles = 12000 + 1800 * phases;
    power_up();
    model.queue_map(25);
    model.queue_force_rows();
    model.flush_writes();
    while (link.pending_count() > 0) @(posedge core_clk);
    run_cycles(100);

    noop_traffic = 1'b1;
    common_lead  = -1;
    for (int phase = 0; phase < phases; phase++)
      reset_phase_trial(first_lead + phase, 100000 * (phase + 1), phase == phases - 1, common_lead);
    noop_traffic = 1'b0;
    if (common_lead < 0) bench_fail("no lead of the sweep aligned on the marker after the one it names");
  endtask

  // ---------------------------------------------------------------------------
  // Checks: realignment after a hunt that starts again
  // ---------------------------------------------------------------------------
  // An unknown command code stops the engine lead slots ahead of marker M,
  // so that the flush ends on M and the lanes hunt M + 1. The late lane's
  // copy of M + 1 arrives with a bad header and is dropped, while the other
  // lanes store M + 1 and fill with no-ops. The hunt starts again after 36
  // cycles and the lanes align on M + 3, whose pop measures the skew again.
  task automatic restarted_hunt_case(int lead);
    int       ahead;
    int       start;
    int       found;
    int       tag;
    int       marker;
    bit [7:0] number;
    string    what;
    what = $sformatf("hunt started again after a dropped marker copy on lane %0d, stop %0d slots ahead", LATE_LANE,
                     lead);
    noop_traffic = 1'b0;
    while (link.pending_count() > 0) @(posedge core_clk);
    ahead  = link.marker_interval - 1 - link.since_marker;
    number = link.marker_number;
    if (ahead < lead + 8) begin
      ahead  += link.marker_interval - 1;
      number += 8'd1;
    end

    start = events.size();
    events.allow_stops++;
    for (int filler = 0; filler < ahead - lead - 1; filler++) model.send(noop_slot(), -1, 1'b0);
    tag = next_stop_tag();
    expect_word(EV_PROTOCOL, 0, {8'd7, 8'(UNKNOWN_COMMAND)}, $sformatf("PROTOCOL unknown command (%s)", what));
    void'(events.add_aligned_number($sformatf("ALIGNED on M + 3 (%s)", what), number + 8'd3));
    model.push_command(UNKNOWN_COMMAND, 0, tag);
    link.bad_marker[LATE_LANE] = number + 8'd1;
    header_drops[LATE_LANE]++;
    noop_traffic = 1'b1;

    wait_event(1 << EV_ALIGNED, -1, start, 8 * link.marker_interval + 600, found);
    marker = link.marker_after_slot(link.slot_of_tag(tag));
    if (marker < 0 || link.marker_numbers[marker] != number)
      bench_fail($sformatf("%s: the first marker after the stop is not %02h", what, number));
    if (found < 0) bench_fail($sformatf("%s: no ALIGNED", what));
    else if (events.word[found][7:0] != number + 8'd3)
      bench_fail($sformatf("%s: aligned on marker %02h, expected M + 3 = %02h", what, events.word[found][7:0],
                           number + 8'd3));
    check_skew_field(start, deskew_depth - 4, what);
    wait_quiet(300, 3000);
    noop_traffic = 1'b0;
    if (events.count(STOP_KINDS, start) != 1)
      bench_fail($sformatf("%s: stops%s, expected the PROTOCOL stop alone", what, stop_list(start)));
    if (events.count(1 << EV_ALIGNED, start) != 1)
      bench_fail($sformatf("%s: %0d ALIGNED events, expected one", what, events.count(1 << EV_ALIGNED, start)));
    events.allow_stops--;
    recover(what);
  endtask

  // With markers 128 slots apart, two phases of the stop
  task automatic restarted_hunts();
    link.marker_interval = SHORT_MARKER_INTERVAL;
    run_cycles(600);
    restarted_hunt_case(30);
    restarted_hunt_case(70);
    link.marker_interval = 500;
  endtask

  // ---------------------------------------------------------------------------
  // Test: lane reset during readback
  // ---------------------------------------------------------------------------
  task automatic test_readback_reset();
    int start;
    int found;
    watchdog_cycles = cycle + 30000;
    power_up();
    model.queue_map(25);
    model.queue_force_rows();
    model.flush_writes();
    model.push_restore(1'b1, CHAIN_LENGTH, 100000, 1'b1);
    finish_restores(1, "restore before readback");

    events.allow_stops++;
    start = events.size();
    start_readback(8'h00, -1);
    while (model.readback_shifts < 300) @(posedge core_clk);
    void'(expect_lane_down(4, "LANE_DOWN of lane 4 during the readback"));
    pulse_resets(1'b0, 8'h10);
    expect_aligned_wake(WAKE_LANE_CYCLES, "ALIGNED after the reset of lane 4 during the readback");
    finish_readback(8'h00, "readback with lane 4 reset");
    wait_event(1 << EV_LANE_DOWN, 4, start, 2000, found);
    if (found < 0) bench_fail("lane 4 reset during readback not reported as LANE_DOWN");
    events.allow_stops--;
    recover("lane reset during readback");

    model.push_restore(1'b1, CHAIN_LENGTH, 200000, 1'b1);
    finish_restores(1, "restore after readback with lane reset");
    readback(8'h00, "second readback");
  endtask

  // ---------------------------------------------------------------------------
  // Test: column slot and restore command during readback
  // ---------------------------------------------------------------------------
  // The offending slot follows the READBACK command after some no-op slots.
  // Its distance in core cycles comes from the host schedule.
  localparam int REJECT_BAND = 16;

  task automatic reject_during_readback(bit restore_command, int leading, int fillers, int tag,
                                        output int distance, output bit rejected);
    int          start;
    sre_expected entry;
    events.allow_stops++;
    start = events.size();
    for (int filler = 0; filler < leading; filler++) model.send(noop_slot(), -1, 1'b0);
    start_readback(8'h00, tag);
    for (int filler = 0; filler < fillers; filler++) model.send(noop_slot(), -1, 1'b0);
    if (restore_command) model.push_command(CMD_RESTORE, 0, tag + 1);
    else model.push_dict_column(model.random_index(), tag + 1, 1'b0);
    finish_readback(8'h00, $sformatf("readback with a %s behind %0d no-op slots",
                                     restore_command ? "RESTORE" : "column", fillers));
    wait_drained(2000, "slot during readback");
    run_cycles(100);
    distance = int'(link.slot_edge(link.slot_of_tag(tag + 1)) - link.slot_edge(link.slot_of_tag(tag)));

    // A column slot is rejected in any state but RESTORE. A RESTORE is
    // rejected within the readback's shifts, and the few cycles to the
    // sequencer's return to IDLE may go either way.
    if (!restore_command || distance <= READBACK_SHIFTS + REJECT_BAND) begin
      entry = events.add($sformatf("PROTOCOL for a %s %0d cycles after READBACK", restore_command ? "RESTORE" : "column",
                                   distance), null, 1'b0, restore_command && distance > READBACK_SHIFTS);
      events.add_form(entry, EV_PROTOCOL, 8'h01, 8'd8, 8'd8, restore_command ? 8'd1 : 8'd0,
                      restore_command ? 8'd1 : 8'd0);
    end
    events.match_words();
    rejected = events.find(1 << EV_PROTOCOL, -1, start) >= 0;
    if (rejected) void'(events.add_aligned_slot("ALIGNED after the slot during readback", tag + 1));
    if (rejected && events.find_cause(EV_PROTOCOL, 8, start) < 0)
      bench_fail("slot during readback reported with a PROTOCOL cause other than 8");
    events.allow_stops--;
    bench_note($sformatf("%s %0d cycles after the READBACK command: %s", restore_command ? "RESTORE" : "column",
                         distance, rejected ? "rejected" : "accepted"));
    if (rejected) begin
      recover("slot during readback");
    end else if (restore_command) begin
      // Accepted after the readback, so a full restore follows
      model.position = 0;
      model.set_mode(SB_RESTORE);
      for (int column = 0; column < CHAIN_LENGTH; column++)
        model.push_literal_column(model.random_column(), tag + 2 + column, 1'b1);
      finish_restores(1, "restore accepted after readback");
    end
  endtask

  task automatic test_readback_reject();
    int distance;
    bit rejected;
    int last_rejected;
    int first_accepted;
    int fillers;
    int tag;
    int start;
    int found;
    watchdog_cycles = 80000;
    power_up();
    model.queue_map(25);
    model.queue_force_rows();
    model.flush_writes();
    model.push_restore(1'b1, CHAIN_LENGTH, 100000, 1'b1);
    finish_restores(1, "restore before readback");

    // First cycle
    reject_during_readback(1'b0, 0, 0, 200000, distance, rejected);
    if (!rejected) bench_fail("column slot right after READBACK not rejected");
    reject_during_readback(1'b1, 0, 0, 210000, distance, rejected);
    if (!rejected) bench_fail("RESTORE right after READBACK not rejected");

    // A second READBACK while the first runs
    start = events.size();
    events.allow_stops++;
    start_readback(8'h00, -1);
    tag = next_stop_tag();
    expect_word(EV_PROTOCOL, 0, 16'h0802, "PROTOCOL second READBACK");
    void'(events.add_aligned_slot("ALIGNED after the second READBACK", tag));
    model.push_command(CMD_READBACK, 0, tag);
    finish_readback(8'h00, "readback with a second READBACK behind it");
    wait_drained(2000, "second READBACK");
    found = events.find(1 << EV_PROTOCOL, -1, start);
    if (found < 0 || events.word[found][15:0] != 16'h0802)
      bench_fail($sformatf("second READBACK during a readback not rejected as PROTOCOL info 0802%s",
                           found < 0 ? "" : $sformatf(", got info %04h", events.word[found][15:0])));
    events.allow_stops--;
    recover("second READBACK");

    // RESTORE commands moved one slot later each time until one is accepted.
    // A marker or host idle can skip a cycle, so the scan then runs again at
    // another marker phase.
    tag = 300000;
    for (int attempt = 0; attempt < 3; attempt++) begin
      last_rejected  = -1;
      first_accepted = 1 << 30;
      fillers        = READBACK_SHIFTS - 8;
      while (first_accepted == 1 << 30 && fillers < READBACK_SHIFTS + 40) begin
        reject_during_readback(1'b1, 37 * attempt, fillers, tag, distance, rejected);
        tag += 10000;
        if (rejected && distance > last_rejected) last_rejected = distance;
        if (!rejected) first_accepted = distance;
        fillers++;
      end
      if (first_accepted == last_rejected + 1) break;
    end
    bench_note($sformatf("RESTORE rejected up to %0d cycles after READBACK, accepted from %0d", last_rejected, first_accepted));
    if (first_accepted != last_rejected + 1)
      bench_fail($sformatf("end of readback not located: last rejected %0d, first accepted %0d", last_rejected, first_accepted));
    if (first_accepted <= READBACK_SHIFTS)
      bench_fail($sformatf("RESTORE accepted %0d cycles after READBACK, inside the %0d-shift readback",
                           first_accepted, READBACK_SHIFTS));

    // Column slot in the last rejected cycle of the readback
    fillers = fillers - 2 - (first_accepted - last_rejected);
    for (int attempt = 0; attempt < 4; attempt++) begin
      reject_during_readback(1'b0, 0, fillers, tag, distance, rejected);
      tag += 10000;
      if (!rejected) bench_fail($sformatf("column slot %0d cycles after READBACK not rejected", distance));
      if (distance == last_rejected) break;
      fillers += last_rejected - distance;
    end
    if (distance != last_rejected)
      bench_fail($sformatf("column slot not placed in the last cycle of the readback (%0d, wanted %0d)", distance, last_rejected));
    readback(8'h00, "final readback");
  endtask

  // ---------------------------------------------------------------------------
  // Test: early fast lane over a long run
  // ---------------------------------------------------------------------------
  task automatic test_drift();
    int     deleted  [LANES];
    int     inserted [LANES];
    int     restores;
    longint start_blocks;
    longint blocks;
    int     target;
    longint window_start;
    target = 200000;
    void'($value$plusargs("drift_blocks=%d", target));
    watchdog_cycles = target + 40000;
    power_up();
    model.load_everything(25);
    report_counters(deleted, inserted);
    window_start = cycle;

    start_blocks = link.blocks_sent[0];
    restores     = 0;
    while (link.blocks_sent[0] - start_blocks < longint'(target)) begin
      if (link.pending_count() < 1200) begin
        model.push_restore(1'b0, CHAIN_LENGTH, 1000000 + 2000 * restores, 1'b1);
        restores++;
      end
      run_cycles(100);
    end
    finish_restores(restores, "drift");
    blocks = link.blocks_sent[0] - start_blocks;
    $display("FIGURE drift_blocks %0d", blocks);
    bench_note($sformatf("drift: %0d restores, %0d blocks on the early fast lane", restores, blocks));
    report_counters(deleted, inserted);
    check_idle_counts(deleted, inserted, cycle - window_start, 3, 2, "drift");
    if (deleted[0] < 1) bench_fail("no idle deleted on the early fast lane 0");
    readback(8'h00, "drift readback");
  endtask

  // ---------------------------------------------------------------------------
  // Test: reference model case
  // ---------------------------------------------------------------------------
  localparam int CASE_LINES  = 32768;
  localparam int CASE_EVENTS = 1024;

  bit [543:0]           case_blocks [CASE_LINES];
  bit [COLUMN_BITS-1:0] case_array  [CHAIN_LENGTH];
  bit [31:0]            case_events [CASE_EVENTS];

  // ---------------------------------------------------------------------------
  // Checks: header errors, bit slips and the overflow flag
  // ---------------------------------------------------------------------------
  localparam int LOSS_HEADERS        = 16;
  localparam int SHORT_BURSTS        = 16;
  localparam int SHORT_BURST_HEADERS = 3;
  localparam int LONG_BURSTS         = 4;
  localparam int SLIP_CYCLES         = 300;
  localparam int FLAG_SKEW           = 45;

  // Until the last marker has reached every lane and the next one is more
  // than a burst away, so that bad headers fall on idle blocks alone
  task automatic wait_between_markers(int blocks);
    int margin;
    margin = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (link.skew_blocks[lane] > margin) margin = link.skew_blocks[lane];
    margin += 8;
    while (link.since_marker < margin || link.since_marker > link.marker_interval - blocks - margin)
      @(posedge core_clk);
  endtask

  // On an idle link every block with a bad header is an idle that the lane
  // drops, and its read side makes up for each with an inserted idle. The
  // band allows two entries either way and the clock offset one more.
  task automatic header_error_case();
    int deleted  [LANES];
    int inserted [LANES];
    int dropped;
    int balance;
    report_counters(deleted, inserted);

    // Short bursts, at most two in a window
    for (int burst = 0; burst < SHORT_BURSTS; burst++) begin
      wait_between_markers(SHORT_BURST_HEADERS);
      for (int lane = 0; lane < LANES; lane++) begin
        link.bad_left[lane] = SHORT_BURST_HEADERS;
        header_drops[lane] += SHORT_BURST_HEADERS;
      end
      run_cycles(40 + burst % 3);
    end
    run_cycles(100);
    report_counters(deleted, inserted);
    dropped = SHORT_BURSTS * SHORT_BURST_HEADERS;
    for (int lane = 0; lane < LANES; lane++) begin
      balance = inserted[lane] - deleted[lane];
      if (balance < dropped - 3 || balance > dropped + 3)
        bench_fail($sformatf("lane %0d inserted %0d and deleted %0d idles for %0d idles dropped on bad headers",
                             lane, inserted[lane], deleted[lane], dropped));
    end

    // 15 bad headers in a window keep lock
    for (int burst = 0; burst < LONG_BURSTS; burst++) begin
      wait_between_markers(LOSS_HEADERS - 1);
      for (int lane = 0; lane < LANES; lane++) begin
        link.bad_left[lane] = LOSS_HEADERS - 1;
        header_drops[lane] += LOSS_HEADERS - 1;
      end
      run_cycles(90 + burst);
    end
    run_cycles(100);
  endtask

  // One extra bit on a lane's line moves its blocks to the next offset, the
  // first that the hunt tries. The lane loses lock within two windows and
  // relocks 64 headers later, well within SLIP_CYCLES, so a second slip takes
  // it down again. A lane at a slip of 65 bits is left out, since the link
  // sends 66 at most.
  task automatic bit_slip_case();
    int          start;
    bit [7:0]    lanes;
    bit [7:0]    down;
    sre_expected entry;
    events.allow_stops++;
    for (int lane = 0; lane < LANES; lane++) lanes[lane] = link.slip[lane] < 65;
    for (int round = 1; round <= 2; round++) begin
      start = events.size();

      // Until lock is lost, the blocks at the new offset that pass their
      // header check reach the slots, so the first round may raise one stop
      // of any slot cause before the lanes go down
      if (round == 1) begin
        entry = events.add("stop on blocks from a slipped offset", null, 1'b0, 1'b1);
        events.add_form(entry, EV_PROTOCOL, 8'hFF, 8'd1, 8'd8, 8'h00, 8'hFF);
        events.add_form(entry, EV_ALIGN_ERROR, 8'h01, 8'd1, 8'd4, 8'h00, 8'hFF);
      end
      for (int lane = 0; lane < LANES; lane++)
        if (lanes[lane]) void'(expect_lane_down(lane, $sformatf("LANE_DOWN of lane %0d in bit slip %0d", lane, round)));
      if (round == 2) void'(events.add_aligned_time("ALIGNED after the bit slips", cycle - PASS_MARGIN, cycle + SLIP_CYCLES));
      for (int lane = 0; lane < LANES; lane++) if (lanes[lane]) link.slip[lane]++;
      run_cycles(SLIP_CYCLES);
      down = '0;
      for (int index = start; index < events.size(); index++)
        if (events.kind(index) == EV_LANE_DOWN) down[events.lane(index)] = 1'b1;
      if (down != lanes)
        bench_fail($sformatf("bit slip %0d: LANE_DOWN from lanes %b within %0d cycles, expected %b", round, down,
                             SLIP_CYCLES, lanes));
    end
    events.allow_stops--;
    recover("bit slips");
  endtask

  // At a skew beyond both buffers an early lane's elastic buffer stays full
  // and goes on overflowing after its LANE_ERROR, into the flush that
  // follows. The late lane is held in reset to keep that flush on. Once the
  // traffic has ended, a LANE_DOWN of the overflowing lane must show its
  // flag cleared by the flush.
  task automatic overflow_flag_case(int tag);
    int          start;
    int          found;
    int          lane;
    sre_expected entry;
    events.allow_stops++;
    link.set_skew(LATE_LANE, FLAG_SKEW);
    run_cycles(100);
    start = events.size();
    model.set_mode(SB_ANY);
    entry = events.add("LANE_ERROR at a skew beyond both buffers", null);
    events.add_form(entry, EV_LANE_ERROR, early_lanes(), 0, 0, 8'h2, 8'h3);
    model.push_restore(1'b0, 150, tag, 1'b0);
    wait_event(1 << EV_LANE_ERROR, -1, start, 2000, found);
    if (found < 0) begin
      bench_fail("no LANE_ERROR at a skew beyond both buffers");
    end else begin
      lane = events.lane(found);
      void'(expect_lane_down(LATE_LANE, "LANE_DOWN of the late lane held in reset"));
      #0.05;
      rx_rst_n[LATE_LANE] = 1'b0;
      wait_drained(2000, "overflow flag check");
      run_cycles(100);
      start = events.size();
      void'(expect_lane_down(lane, "LANE_DOWN of the overflowing lane in the flush"));
      pulse_resets(1'b0, 8'(1 << lane));
      wait_event(1 << EV_LANE_DOWN, lane, start, 1000, found);
      if (found < 0) bench_fail($sformatf("no LANE_DOWN for the reset of lane %0d", lane));
      else if (events.word[found][1:0] != 2'b00)
        bench_fail($sformatf("LANE_DOWN of lane %0d in the flush shows status %04b, overflow flag not cleared", lane,
                             events.word[found][3:0]));
      #0.05;
      rx_rst_n[LATE_LANE] = 1'b1;
      expect_aligned_wake(WAKE_LANE_CYCLES, "ALIGNED once the late lane is up again");
    end
    wait_drained(2000, "overflow flag check");
    model.set_mode(SB_IDLE);

    // Back to a skew of 14 blocks. The link delays the other lanes at once,
    // while a late lane would take 500 slots to gain each block.
    for (int other = 0; other < LANES; other++)
      if (other != LATE_LANE) link.set_skew(other, link.skew_blocks[other] + FLAG_SKEW - 14);
    run_cycles(100);
    events.allow_stops--;
    recover("overflow flag check");
  endtask

  // ---------------------------------------------------------------------------
  // Checks: skew at the limit of the hunt timer
  // ---------------------------------------------------------------------------
  // Seven lanes behind the early lane by a skew that rises from 33 blocks,
  // on an idle link, with a stop before each step. A hunt in which the
  // early lane holds its marker for 36 cycles starts again without a pop,
  // so every ALIGNED reads 35 or less and none follows another without a
  // stop between. Each step aims the next figure at 35, then moves a
  // quarter block, until the hunt no longer ends.
  localparam real HUNT_FIRST_SKEW = 33.0;
  localparam real HUNT_STEP       = 0.25;
  localparam int  HUNT_TRIALS     = 14;

  function automatic void delay_late_lanes(real blocks);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane == EARLY_LANE) continue;
      link.delay_fs[lane]    = link.delay_fs[EARLY_LANE] + longint'(blocks * sre_link::CORE_PERIOD_FS);
      link.skew_blocks[lane] = link.skew_blocks[EARLY_LANE] + int'($ceil(blocks));
    end
  endfunction

  task automatic hunt_limit_case();
    int          start;
    int          trial_start;
    int          found;
    int          figure;
    int          previous;
    bit          reached;
    bit          stopped;
    real         blocks;
    sre_expected entry;
    string       what;
    link.marker_interval = SHORT_MARKER_INTERVAL;
    run_cycles(600);
    start   = events.size();
    blocks  = HUNT_FIRST_SKEW;
    reached = 1'b0;
    for (int trial = 0; trial < HUNT_TRIALS && !reached; trial++) begin
      what = $sformatf("stop at a skew of %0.2f blocks behind lane %0d", blocks, EARLY_LANE);
      delay_late_lanes(blocks);
      run_cycles(100);
      trial_start = events.size();
      events.allow_stops++;
      expect_word(EV_PROTOCOL, 0, {8'd7, 8'(UNKNOWN_COMMAND)}, $sformatf("PROTOCOL unknown command (%s)", what));
      entry = events.add($sformatf("ALIGNED (%s)", what), null, 1'b0, 1'b1);
      events.add_form(entry, EV_ALIGNED, 8'h01, 8'd0, 8'd35, 8'h00, 8'hFF);
      model.push_command(UNKNOWN_COMMAND);
      wait_event(1 << EV_ALIGNED, -1, trial_start, 4 * link.marker_interval + 200, found);
      if (found < 0) begin
        bench_note($sformatf("%s: the hunt starts again and no ALIGNED follows", what));
        reached = 1'b1;
      end else begin
        figure = events.word[found][13:8];
        bench_note($sformatf("%s: ALIGNED on marker %02h reads lane skew %0d", what, events.word[found][7:0], figure));
        reached = figure >= 36;
      end

      // Early lane delayed too once the limit is reached, so that the lanes
      // align 14 blocks apart
      if (reached) begin
        link.delay_fs[EARLY_LANE]    = link.delay_fs[EARLY_LANE] + longint'((blocks - 14.0) * sre_link::CORE_PERIOD_FS);
        link.skew_blocks[EARLY_LANE] = link.skew_blocks[EARLY_LANE] + int'($floor(blocks)) - 14;
      end else begin
        blocks += figure < 34 ? real'(35 - figure) - 0.5 : HUNT_STEP;
      end
      events.allow_stops--;
      recover(what);
    end
    if (!reached)
      bench_fail($sformatf("no stop up to a skew of %0.2f blocks reached a hunt that starts again", blocks));

    // Every ALIGNED within the figure's range, and a stop ahead of each
    stopped  = 1'b1;
    previous = -1;
    for (int index = start; index < events.size(); index++) begin
      if (events.is_stop(events.word[index])) stopped = 1'b1;
      if (events.kind(index) != EV_ALIGNED) continue;
      if (events.word[index][13:8] > 6'd35)
        bench_fail($sformatf("ALIGNED on marker %02h reads lane skew %0d, beyond the largest figure 35",
                             events.word[index][7:0], events.word[index][13:8]));
      if (!stopped)
        bench_fail($sformatf("ALIGNED on marker %02h follows the ALIGNED on marker %02h with no stop between, %s",
                             events.word[index][7:0], events.word[previous][7:0],
                             "so the lanes were flushed after an announced alignment"));
      stopped  = 1'b0;
      previous = index;
    end
    link.marker_interval = 500;
  endtask

  // Bits 13:8 of an ALIGNED word, which a case from the model leaves at 0
  function automatic bit [31:0] skew_field(bit [31:0] word);
    return word[23:20] == EV_ALIGNED ? 32'h0000_3F00 : 32'h0;
  endfunction

  task automatic test_model_case();
    int    lines;
    int    expected_events;
    int    mismatches;
    int          first_event;
    slot_t       slot;
    sre_expected entry;
    watchdog_cycles = 3 * CASE_LINES + 40000;
    for (int line = 0; line < CASE_LINES; line++) case_blocks[line] = '1;
    for (int line = 0; line < CHAIN_LENGTH; line++) case_array[line] = '1;
    for (int line = 0; line < CASE_EVENTS; line++) case_events[line] = '1;
    $readmemh("tests/cases/model_case.blocks.hex", case_blocks);
    $readmemh("tests/cases/model_case.array.hex", case_array);
    $readmemh("tests/cases/model_case.events.hex", case_events);
    lines = 0;
    while (lines < CASE_LINES && case_blocks[lines][543:542] == 2'b00) lines++;
    expected_events = 0;
    while (expected_events < CASE_EVENTS && case_events[expected_events] != '1) expected_events++;
    if (lines == 0 || expected_events == 0 || case_array[0] == '1) begin
      bench_fail("model case files tests/cases/model_case.*.hex missing or empty, so the case cannot run");
      return;
    end
    bench_note($sformatf("model case: %0d slot lines, %0d events", lines, expected_events));

    // The case carries its own markers; the bench adds idles, skew and slip
    link.markers_on = 1'b0;
    events.allow_stops++;
    model.set_mode(SB_ANY);
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    run_cycles(2);
    pulse_resets(1'b1, '1);
    run_cycles(8);
    monitor_on  = 1'b1;
    first_event = events.size();

    // The case's own words, numbers included. The lane skew of ALIGNED
    // follows the bench's skew, so it is checked against the link.
    for (int item = 0; item < expected_events; item++) begin
      if (case_events[item][23:20] == EV_ALIGNED)
        entry = events.add_aligned_number($sformatf("model case event %0d", item), case_events[item][7:0]);
      else
        entry = events.add_word($sformatf("model case event %0d", item), case_events[item][23:20],
                                case_events[item][19:16], case_events[item][15:0]);
      entry.lost_before = (int'(case_events[item][31:24]) - (item == 0 ? 0 : int'(case_events[item - 1][31:24]) + 1) + 256) % 256;
    end
    run_cycles(1500);
    for (int line = 0; line < lines; line++) begin
      for (int lane = 0; lane < LANES; lane++) slot[lane] = case_blocks[line][68*lane +: 66];
      model.send(slot, -1, 1'b0);
    end
    wait_drained(2 * lines + 4000, "model case");
    wait_quiet(2000, 20000);

    if (events.size() - first_event != expected_events)
      bench_fail($sformatf("model case: %0d events, the model gives %0d", events.size() - first_event, expected_events));
    for (int item = 0; item < expected_events && first_event + item < events.size(); item++)
      if ((events.word[first_event + item] & ~skew_field(case_events[item])) != case_events[item])
        bench_fail($sformatf("model case: event %0d is %08h, the model gives %08h", item,
                             events.word[first_event + item], case_events[item]));
    mismatches = 0;
    for (int line = 0; line < CHAIN_LENGTH; line++)
      for (int lane = 0; lane < LANES; lane++)
        if (cells.cell_bits(lane, CHAIN_LENGTH - 1 - line) != case_array[line][lane*CHAIN_BITS +: CHAIN_BITS])
          mismatches++;
    if (mismatches > 0) bench_fail($sformatf("model case: %0d of 8192 array cells differ from the model", mismatches));
    events.allow_stops--;
  endtask

  // ---------------------------------------------------------------------------
  // Test: marker passed between a stop and its flush
  // ---------------------------------------------------------------------------
  // The top counts passed markers only once the flush has drained, 8 block
  // times after the latest lane stored the slot that raised the stop. A
  // marker that every lane passes before then ends no flush.
  localparam int STOP_WINDOW_BLOCKS = 8;

  // A lane's copy of a marker reaches its deskew buffer up to two block
  // times earlier or later than the send times tell, because the elastic
  // levels differ by up to two entries. A copy sent 3 to 6 block times after
  // the last lane sent the stop slot therefore lands inside the window.
  function automatic int lanes_in_stop_window(longint stop_slot, longint marker_slot, output real first,
                                              output real last);
    int     stop_index;
    int     marker_index;
    int     count;
    longint latest;
    real    lead;
    stop_index   = int'(stop_slot % longint'(sre_link::RING));
    marker_index = int'(marker_slot % longint'(sre_link::RING));
    latest = 0;
    for (int lane = 0; lane < LANES; lane++)
      if (link.sent_fs[stop_index][lane] > latest) latest = link.sent_fs[stop_index][lane];
    count = 0;
    first = 1.0e9;
    last  = -1.0e9;
    for (int lane = 0; lane < LANES; lane++) begin
      lead = real'(link.sent_fs[marker_index][lane] - latest) / sre_link::CORE_PERIOD_FS;
      if (lead < first) first = lead;
      if (lead > last) last = lead;
      if (lead >= 3.0 && lead <= real'(STOP_WINDOW_BLOCKS - 2)) count++;
    end
    return count;
  endfunction

  // Map write from lane 1 distance slots ahead of marker M, no-ops around it
  task automatic stop_marker_trial(int distance, int offset, int tag, int in_window);
    int        ahead;
    int        start;
    int        stop_index;
    int        aligned_index;
    int        passed;
    longint    stop_slot;
    longint    marker_slot;
    real       first;
    real       last;
    bit [7:0]  marker_number;
    bit [7:0]  aligned_number;
    slot_t     slot;
    bit [65:0] marker;
    string     what;
    what = $sformatf("stop %0d slots ahead of a marker", distance);

    // Slots until the link places its next marker, counted on an idle link.
    // Near a stop the host idle of every 499 slots would add a block time,
    // so a later marker is taken when that idle falls between the two slots.
    while (link.pending_count() > 0) @(posedge core_clk);
    ahead       = link.marker_interval - 1 - link.since_marker;
    marker_slot = link.generated + longint'(ahead);
    while (ahead < distance + 8 ||
           (distance <= 6 && marker_slot % longint'(sre_link::HOST_IDLE_EVERY) < longint'(distance))) begin
      ahead       += link.marker_interval - 1;
      marker_slot += longint'(link.marker_interval);
    end

    start = events.size();
    events.allow_stops++;
    for (int filler = 0; filler < ahead - distance; filler++) model.send(noop_slot(), -1, 1'b0);
    slot    = noop_slot();
    slot[1] = config_block(4'(SPACE_MAP), 4'd0, 12'd3, 32'(random64()));
    expect_word(EV_PROTOCOL, 1, 16'h0410, $sformatf("PROTOCOL map write from lane 1 (%s)", what));
    void'(events.add_aligned_slot($sformatf("ALIGNED (%s)", what), tag));
    model.send(slot, tag, 1'b0);
    for (int filler = 1; filler < distance + 16; filler++) model.send(noop_slot(), -1, 1'b0);

    // The marker's place and the lanes that passed it inside the window
    wait_tag_sent(tag, 0, 4000);
    stop_slot = link.slot_of_tag(tag);
    if (marker_slot != stop_slot + distance)
      bench_fail($sformatf("%s: stop slot %0d, marker expected in slot %0d", what, stop_slot, marker_slot));
    for (int lane = 0; lane < LANES; lane++)
      while (link.next_slot[lane] <= marker_slot) @(posedge core_clk);
    marker        = link.ring[int'(marker_slot % longint'(sre_link::RING))][0];
    marker_number = marker[17:10];
    if (marker[1:0] != HEADER_CONTROL || marker[9:2] != TYPE_MARKER)
      bench_fail($sformatf("%s: slot %0d after the stop slot is no marker", what, distance));
    if (distance <= 6 && link.slot_edge(marker_slot) - link.slot_edge(stop_slot) != longint'(distance))
      bench_fail($sformatf("%s: a host idle lies between the stop slot and the marker", what));
    passed = lanes_in_stop_window(stop_slot, marker_slot, first, last);
    if (passed != in_window)
      bench_fail($sformatf("%s: %0d lanes passed marker %02h inside the window, expected %0d", what, passed,
                           marker_number, in_window));

    wait_event(1 << EV_PROTOCOL, 1, start, 4000, stop_index);
    wait_event(1 << EV_ALIGNED, -1, start, 3 * link.marker_interval + 600, aligned_index);
    wait_quiet(300, 3000);
    aligned_number = aligned_index < 0 ? 8'h00 : events.word[aligned_index][7:0];
    bench_note($sformatf("%s: %0d of 8 lanes passed marker %02h inside the window (sent %0.1f to %0.1f block times after the stop slot), ALIGNED %0d cycles after the stop on marker %02h",
                         what, passed, marker_number, first, last,
                         aligned_index < 0 || stop_index < 0 ? -1 : events.at[aligned_index] - events.at[stop_index],
                         aligned_number));

    // The stop, then ALIGNED with the next number, and nothing else
    if (stop_index < 0 || aligned_index < 0) begin
      bench_fail($sformatf("%s: no PROTOCOL stop or no ALIGNED event", what));
    end else begin
      if (events.word[stop_index][15:0] != 16'h0410)
        bench_fail($sformatf("%s: PROTOCOL info %04h, expected 0410", what, events.word[stop_index][15:0]));
      if (events.size() - start != 2 || stop_index != start || aligned_index != start + 1)
        bench_fail($sformatf("%s: %0d events, expected the stop and ALIGNED", what, events.size() - start));
      if (events.word[aligned_index][31:24] != events.word[stop_index][31:24] + 8'd1)
        bench_fail($sformatf("%s: ALIGNED numbered %0d after stop %0d", what, events.word[aligned_index][31:24],
                             events.word[stop_index][31:24]));
      if (aligned_number != marker_number + 8'(offset))
        bench_fail($sformatf("%s: aligned on marker %02h, expected %02h (M + %0d)", what, aligned_number,
                             marker_number + 8'(offset), offset));
    end
    events.allow_stops--;
    recover(what);
  endtask

  // Skews of at most one block, so that every lane can pass a marker inside
  // the window. They are set ahead of the run's power-up.
  task automatic stop_marker_skews();
    for (int lane = 0; lane < LANES; lane++) begin
      link.set_skew(lane, random_below(2));
      $display("lane %0d: skew now %0d blocks", lane, link.skew_blocks[lane]);
    end
  endtask

  // On a configured, idle link after power-up
  task automatic test_stop_marker();
    int start;
    watchdog_cycles = cycle + 40000;

    // Every lane passes M inside the window, ALIGNED on M + 2
    stop_marker_trial(5, 2, 400000, LANES);

    // M after the window, ALIGNED on M + 1
    stop_marker_trial(12, 1, 500000, 0);

    // Every lane one block late, so the link has no skew. A lane that
    // gains delay takes it at once.
    for (int lane = 0; lane < LANES; lane++) link.set_skew(lane, 1);
    run_cycles(100);
    start = events.size();
    stop_marker_trial(12, 1, 700000, 0);
    check_skew_field(start, 0, "stop on a link without skew");

    model.push_restore(1'b1, CHAIN_LENGTH, 600000, 1'b1);
    finish_restores(1, "restore after the stops next to a marker");
    readback(8'h00, "readback after the stops next to a marker");
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------
  initial begin
    int seed;
    seed       = 1;
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("deskew_depth=%d", deskew_depth));
    random_seed(64'(seed) * 64'h1000193 + 64'(test_name.len()));

    link          = new();
    cells         = new();
    events        = new();
    model         = new(link);
    u_host.link   = link;
    events.link   = link;
    u_array.cells = cells;

    // Lane clocks start at 1 ps, so the lanes are set up now
    if (test_name == "workload" || test_name == "literal" || test_name == "readback_reject") begin
      lanes_nominal(3);
    end else if (test_name == "skew" || test_name == "reset_phase") begin
      lanes_skewed(deskew_depth - 4);
    end else if (test_name == "errors") begin
      lanes_skewed(deskew_depth - 3);
    end else if (test_name == "realign") begin
      lanes_skewed(16);
    end else if (test_name == "drift") begin
      lanes_drift();
    end else begin
      lanes_mixed(6);
    end
    if (test_name == "readback_reset") stop_marker_skews();
    link.finish_setup();

    $display("TEST %s seed %0d", test_name, seed);
    for (int lane = 0; lane < LANES; lane++)
      $display("lane %0d: %0d ppm, skew %0d blocks, slip %0d bits", lane, link.ppm[lane], link.skew_blocks[lane],
               link.slip[lane]);

    if      (test_name == "workload")        test_workload();
    else if (test_name == "literal")         test_literal();
    else if (test_name == "config")          test_config();
    else if (test_name == "skew")            test_skew();
    else if (test_name == "resets")          test_resets();
    else if (test_name == "errors")          test_errors();
    else if (test_name == "readback_reset")  begin test_readback_reset(); test_stop_marker(); end
    else if (test_name == "readback_reject") test_readback_reject();
    else if (test_name == "drift")           test_drift();
    else if (test_name == "model_case")      test_model_case();
    else if (test_name == "realign")         test_realign();
    else if (test_name == "reset_phase")     test_reset_phase();
    else bench_fail($sformatf("unknown test %s", test_name));

    run_cycles(50);
    events.checkpoint("end of run");
    $display("event model: %0d event words compared", events.matched_count);
    events.check_numbers();
    $display("FIGURE cycles %0d", cycle);
    $display("errors %0d", bench_errors);
    if (bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
