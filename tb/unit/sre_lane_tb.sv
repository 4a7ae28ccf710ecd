// ============================================================================
// sre_lane_tb.sv   Smoke testbench of the lane partition
// ============================================================================

`timescale 1ns/1fs

module sre_lane_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------
  localparam int LANES         = 2;
  localparam int FAST          = 0;
  localparam int SLOW          = 1;
  localparam int DESKEW_DEPTH  = 24;
  localparam int SET_POINT     = 6;
  localparam int CHAIN_LENGTH  = 1024;
  localparam int MARKER_PERIOD = 40;

  // core at its nominal period, rx clocks exactly 100 ppm fast and slow
  localparam real CORE_PERIOD = 0.941176;
  localparam real FAST_PERIOD = 0.9410819;
  localparam real SLOW_PERIOD = 0.9412701;

  // slots at 15/16 of the core rate, so every lane carries idles
  localparam real SLOT_PERIOD = CORE_PERIOD * 16.0 / 15.0;

  localparam int REGULATION_CYCLES = 32000;
  localparam int RECOVERY_CYCLES   = 3000;

  localparam logic [1:0] KIND_LIT_FIRST  = 2'd0;
  localparam logic [1:0] KIND_LIT_SECOND = 2'd1;
  localparam logic [1:0] KIND_CONTROL    = 2'd2;
  localparam logic [1:0] KIND_MARKER     = 2'd3;

  // ---------------------------------------------------------------------------
  // Core clock and shared inputs
  // ---------------------------------------------------------------------------
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  logic         dsk_pop;
  logic         dsk_align = 1'b0;
  logic         col_valid = 1'b0;
  logic         col_readback = 1'b0;
  logic         lane_count_clear = 1'b0;
  logic [31:0]  lane_sig_data = '0;
  logic [1:0]   lane_sig_we [LANES];
  logic [127:0] col_data [LANES];
  logic         rx_rst_n [LANES];

  logic [65:0]  dsk_data [LANES];
  logic         dsk_valid [LANES];
  logic [4:0]   dsk_count [LANES];
  logic         dsk_marker [LANES];
  logic [127:0] chain_out [LANES];
  logic         chain_shift [LANES];
  logic [127:0] chain_in [LANES];
  logic         lane_sig_done [LANES];
  logic         lane_sig_match [LANES];
  logic [3:0]   lane_status [LANES];
  logic [7:0]   lane_idle_del [LANES];
  logic [7:0]   lane_idle_ins [LANES];

  int errors = 0;
  int cycle = 0;

  // the host sends only idles until the first hunt starts
  bit      traffic = 1'b0;
  realtime traffic_start = 0.0;

  // regulation window and expected disturbances
  bit measuring = 1'b0;
  bit disturbed = 1'b0;

  // an idle sent with a bad header is dropped before the elastic buffer, so
  // the slow lane's level falls and an idle is inserted a few cycles later
  bit corrupt_idle [LANES];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot content
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] slot_kind(input int unsigned slot);
    int unsigned phase;
    phase = slot % MARKER_PERIOD;
    if (phase == 0) begin
      return KIND_MARKER;
    end else if (phase < 3 || phase == MARKER_PERIOD - 1) begin
      return KIND_CONTROL;
    end else if (phase % 2 == 1) begin
      return KIND_LIT_FIRST;
    end
    return KIND_LIT_SECOND;
  endfunction

  // 66-bit block, header in bits 1:0
  function automatic logic [65:0] slot_block(input int lane, input int unsigned slot);
    int unsigned phase;
    logic [31:0] tag;
    phase = slot % MARKER_PERIOD;
    tag   = slot;
    if (phase == 0) begin
      return {tag, 16'd0, 8'(slot / MARKER_PERIOD), 8'h4B, 2'b10};
    end else if (phase == 1) begin
      return {tag, 16'd0, 8'(slot * 7), 8'h55, 2'b10};
    end else if (phase == 2) begin
      return {tag, 24'd0, 8'h33, 2'b10};
    end else if (phase == MARKER_PERIOD - 1) begin
      return {tag, 20'd0, 4'd4, 8'h66, 2'b10};
    end
    return {tag, 32'(lane * 32'h9E3779B9) ^ (tag * 32'h85EBCA6B), 2'b01};
  endfunction

  function automatic logic [65:0] entry_of(input int lane, input int unsigned slot);
    logic [65:0] block;
    block = slot_block(lane, slot);
    return {slot_kind(slot), block[65:2]};
  endfunction

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  int unsigned split_pairs [LANES];
  int unsigned held_first_cycles [LANES];
  int          level_min [LANES];
  int          level_max [LANES];
  longint      write_offset [LANES];
  longint      read_offset [LANES];
  longint      level_samples [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    localparam real RX_PERIOD = (lane == FAST) ? FAST_PERIOD : SLOW_PERIOD;

    // the slow lane is also the late one
    localparam real SKEW = (lane == SLOW) ? 6.0 * SLOT_PERIOD : 0.0;
    localparam int  SLIP = (lane == FAST) ? 17 : 45;

    logic        rx_clk = 1'b0;
    logic [65:0] rx_data = '0;

    // rx clock from an accumulated edge time, so the mean period is exact
    realtime next_edge = 0.0;

    initial begin
      forever begin
        next_edge = next_edge + RX_PERIOD / 2.0;
        #(next_edge - $realtime);
        rx_clk = !rx_clk;
      end
    end

    // -------------------------------------------------------------------------
    // Transmitter: idles, then slots on a common schedule with idles between
    // -------------------------------------------------------------------------
    int unsigned next_slot = 0;
    logic [57:0] scrambler = '1;
    logic [65:0] carry = '0;

    always @(posedge rx_clk) begin
      logic [65:0]  block;
      logic [63:0]  scrambled;
      logic [131:0] wide;
      logic         bit_out;

      if (traffic && $realtime >= traffic_start + next_slot * SLOT_PERIOD + SKEW) begin
        block = slot_block(lane, next_slot);
        next_slot++;
      end else if (corrupt_idle[lane]) begin
        block              = {56'd0, 8'h1E, 2'b00};
        corrupt_idle[lane] = 1'b0;
      end else begin
        block = {56'd0, 8'h1E, 2'b10};
      end

      // s[n] = d[n] ^ s[n-39] ^ s[n-58], scrambler[57] holding s[n-1]
      for (int k = 0; k < 64; k++) begin
        bit_out      = block[2 + k] ^ scrambler[19] ^ scrambler[0];
        scrambled[k] = bit_out;
        scrambler    = {bit_out, scrambler[57:1]};
      end

      // line order with a fixed bit slip
      wide    = ({66'd0, scrambled, block[1:0]} << SLIP) | {66'd0, carry};
      rx_data <= wide[65:0];
      carry   = wide[131:66];
    end

    // -------------------------------------------------------------------------
    // Device under test
    // -------------------------------------------------------------------------
    sre_lane #(
      .DESKEW_DEPTH (DESKEW_DEPTH)
    ) u_lane (
      .rx_clk           (rx_clk),
      .rx_rst_n         (rx_rst_n[lane]),
      .rx_data          (rx_data),
      .core_clk         (core_clk),
      .core_rst_n       (core_rst_n),
      .dsk_data         (dsk_data[lane]),
      .dsk_valid        (dsk_valid[lane]),
      .dsk_count        (dsk_count[lane]),
      .dsk_marker       (dsk_marker[lane]),
      .dsk_pop          (dsk_pop),
      .dsk_align        (dsk_align),
      .col_data         (col_data[lane]),
      .col_valid        (col_valid),
      .col_readback     (col_readback),
      .chain_out        (chain_out[lane]),
      .chain_shift      (chain_shift[lane]),
      .chain_in         (chain_in[lane]),
      .lane_sig_data    (lane_sig_data),
      .lane_sig_we      (lane_sig_we[lane]),
      .lane_sig_done    (lane_sig_done[lane]),
      .lane_sig_match   (lane_sig_match[lane]),
      .lane_status      (lane_status[lane]),
      .lane_idle_del    (lane_idle_del[lane]),
      .lane_idle_ins    (lane_idle_ins[lane]),
      .lane_count_clear (lane_count_clear),
      .scan_en          (1'b0),
      .test_mode        (1'b0),
      .scan_in          (4'd0),
      .scan_out         ()
    );

    // -------------------------------------------------------------------------
    // Deskew reference from the elastic read side
    // -------------------------------------------------------------------------
    // Written from the partition rules for dsk_count, hunting and the pop
    // register, fed with the blocks that leave the elastic buffer.
    logic [65:0] entries [$];
    bit          hunting = 1'b1;
    bit          marker_in = 1'b0;
    bit          previous_first = 1'b0;
    bit          align_seen = 1'b0;
    bit          passed = 1'b0;
    bit          pop_seen = 1'b0;
    bit          read_due = 1'b0;
    logic [65:0] read_entry;
    bit          check_due = 1'b0;
    logic [65:0] check_entry;
    int          model_count = 0;
    bit          model_marker = 1'b0;

    always @(posedge core_clk) begin
      bit          clear;
      bit          first;
      bit          accept;
      logic [1:0]  kind;
      logic [65:0] head;

      check_due   = read_due;
      check_entry = read_entry;
      read_due    = 1'b0;

      clear = align_seen || u_lane.u_elastic.rd_busy_q;
      if (!u_lane.core_reset_n || clear) begin
        entries.delete();
        hunting        = 1'b1;
        marker_in      = 1'b0;
        previous_first = 1'b0;
        pop_seen       = 1'b0;
        check_due      = 1'b0;
        model_count    = 0;
      end else begin
        // write
        if (u_lane.u_elastic.rd_valid) begin
          first          = u_lane.u_elastic.rd_is_data && !previous_first;
          previous_first = first;
          if (u_lane.u_elastic.rd_is_data) begin
            kind = first ? KIND_LIT_FIRST : KIND_LIT_SECOND;
          end else if (u_lane.u_elastic.rd_is_marker) begin
            kind = KIND_MARKER;
          end else begin
            kind = KIND_CONTROL;
          end
          accept = !hunting || marker_in || kind == KIND_MARKER;
          if (accept && (entries.size() < DESKEW_DEPTH || pop_seen)) begin
            entries.push_back({kind, u_lane.u_elastic.rd_payload});
            if (hunting && kind == KIND_MARKER) begin
              marker_in = 1'b1;
            end
          end else if (accept && !disturbed) begin
            fail($sformatf("lane %0d deskew reference overflows", lane));
          end
        end

        // pop sampled at this edge
        pop_seen = 1'b0;
        if (dsk_pop && model_count != 0) begin
          head       = entries.pop_front();
          read_due   = 1'b1;
          read_entry = head;
          pop_seen   = 1'b1;
          if (hunting) begin
            hunting   = 1'b0;
            marker_in = 1'b0;
          end
        end

        model_count = entries.size();
        if (model_count != 0 && entries[model_count - 1][65:64] == KIND_LIT_FIRST) begin
          model_count--;
          held_first_cycles[lane]++;
        end
      end
      // while flushed, dsk_marker shows that a marker passed since the lane came up
      model_marker = clear ? (u_lane.core_reset_n && align_seen && passed) : (hunting && marker_in);
      if (!u_lane.core_reset_n || u_lane.u_elastic.rd_busy_q) begin
        passed = 1'b0;
      end else if (u_lane.u_elastic.rd_valid && u_lane.u_elastic.rd_is_marker) begin
        passed = 1'b1;
      end
      align_seen   = u_lane.core_reset_n && dsk_align;
    end

    always @(negedge core_clk) begin
      if (u_lane.core_reset_n) begin
        if (dsk_count[lane] != 5'(model_count)) begin
          fail($sformatf("lane %0d dsk_count %0d, expected %0d", lane, dsk_count[lane], model_count));
        end
        if (dsk_marker[lane] != model_marker) begin
          fail($sformatf("lane %0d dsk_marker %0d, expected %0d", lane, dsk_marker[lane], model_marker));
        end
        if (dsk_valid[lane] != check_due) begin
          fail($sformatf("lane %0d dsk_valid %0d, expected %0d", lane, dsk_valid[lane], check_due));
        end else if (check_due && dsk_data[lane] != check_entry) begin
          fail($sformatf("lane %0d dsk_data %h, expected %h", lane, dsk_data[lane], check_entry));
        end
      end
    end

    // -------------------------------------------------------------------------
    // Elastic level and split literal pairs
    // -------------------------------------------------------------------------
    always @(posedge core_clk) begin
      int   level;
      logic in_flight_first;

      level = int'(5'(u_lane.u_elastic.wr_pointer_q - u_lane.u_elastic.rd_pointer_q));
      if (measuring) begin
        write_offset[lane]  += longint'(u_lane.u_elastic.wr_level_q) - longint'(level);
        read_offset[lane]   += longint'(level) - longint'(u_lane.u_elastic.rd_level_q);
        level_samples[lane] += 1;
        if (level < level_min[lane]) begin
          level_min[lane] = level;
        end
        if (level > level_max[lane]) begin
          level_max[lane] = level;
        end
      end

      // an idle inserted between the halves of a literal pair
      if (core_rst_n && u_lane.u_elastic.insert_idle && u_lane.u_elastic.head[1:0] == u_lane.u_elastic.CLASS_DATA) begin
        if (u_lane.u_elastic.rd_valid) begin
          in_flight_first = u_lane.u_elastic.rd_is_data && !u_lane.u_deskew.previous_first_q;
        end else begin
          in_flight_first = u_lane.u_deskew.previous_first_q;
        end
        if (in_flight_first) begin
          split_pairs[lane]++;
        end
      end
    end

    // -------------------------------------------------------------------------
    // Array model, 1024 positions of 128 chains
    // -------------------------------------------------------------------------
    logic [127:0] cells [CHAIN_LENGTH];
    int           newest = 0;
    int           shifts = 0;

    assign chain_in[lane] = cells[(newest + 1) % CHAIN_LENGTH];

    always @(posedge core_clk) begin
      if (chain_shift[lane]) begin
        newest                             <= (newest + 1) % CHAIN_LENGTH;
        cells[(newest + 1) % CHAIN_LENGTH] <= chain_out[lane];
        shifts                             <= shifts + 1;
      end
    end

    function automatic logic [127:0] array_cell(input int position);
      return cells[(newest - position + CHAIN_LENGTH) % CHAIN_LENGTH];
    endfunction

  end

  // ---------------------------------------------------------------------------
  // Top emulation: alignment and pop loop
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    TOP_IDLE,
    TOP_WAIT,
    TOP_HUNT,
    TOP_RUN
  } top_state_t;

  top_state_t  top_state = TOP_IDLE;
  logic [4:0]  count_q [LANES];
  logic        marker_q [LANES];
  logic        last_pop = 1'b0;
  int          settle = 0;
  int          alignments = 0;
  int          realigns = 0;
  int unsigned slots_popped = 0;
  int unsigned expected_slot = 0;
  bit          slot_known = 1'b0;
  bit          misaligned = 1'b0;

  function automatic bit all_up();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_status[lane][3]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_markers();
    for (int lane = 0; lane < LANES; lane++) begin
      if (!marker_q[lane]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_releasable();
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(count_q[lane]) - int'(last_pop) < 1) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // pop from the registered counts and the pop in flight
  always_comb begin
    dsk_pop = 1'b0;
    if (top_state == TOP_HUNT) begin
      dsk_pop = all_markers();
    end else if (top_state == TOP_RUN) begin
      dsk_pop = all_releasable();
    end
  end

  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      count_q[lane]  <= dsk_count[lane];
      marker_q[lane] <= dsk_marker[lane];
    end
    last_pop  <= dsk_pop;
    dsk_align <= 1'b0;

    if (!core_rst_n) begin
      top_state <= TOP_IDLE;
      settle    <= 0;
    end else begin
      case (top_state)
        TOP_IDLE: begin
          // flush and hunt soon after every lane is up
          if (!all_up()) begin
            settle <= 0;
          end else if (settle == 16) begin
            dsk_align  <= 1'b1;
            top_state  <= TOP_WAIT;
            settle     <= 0;
            slot_known <= 1'b0;
          end else begin
            settle <= settle + 1;
          end
        end
        TOP_WAIT: begin
          if (settle == 4) begin
            top_state <= TOP_HUNT;
          end
          settle <= settle + 1;
        end
        TOP_HUNT: begin
          misaligned = 1'b0;
          if (dsk_pop) begin
            top_state <= TOP_RUN;
            alignments++;
          end
        end
        default: begin
          if (misaligned) begin
            top_state <= TOP_IDLE;
            settle    <= 0;
          end
          for (int lane = 0; lane < LANES; lane++) begin
            if (!lane_status[lane][3] || lane_status[lane][1:0] != 2'b00) begin
              if (!disturbed) begin
                fail($sformatf("lane %0d status %b while running", lane, lane_status[lane]));
              end else begin
                $display("cycle %0d: lane %0d status %b, aligning again", cycle, lane, lane_status[lane]);
              end
              top_state <= TOP_IDLE;
              settle    <= 0;
            end
          end
        end
      endcase
    end
  end

  // The nearly full deskew buffer stops the elastic read side, so only the
  // elastic buffer may overflow, even while the top does not pop.
  always @(negedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_status[lane][0] === 1'b1) begin
        fail($sformatf("lane %0d deskew overflow", lane));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot checks
  // ---------------------------------------------------------------------------
  always @(negedge core_clk) begin
    int unsigned slot;
    bit          mismatch;
    if (core_rst_n && (dsk_valid[FAST] || dsk_valid[SLOW])) begin
      slot     = dsk_valid[FAST] ? dsk_data[FAST][63:32] : dsk_data[SLOW][63:32];
      mismatch = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!dsk_valid[lane] || dsk_data[lane][63:32] != slot) begin
          mismatch = 1'b1;
        end
      end

      if (misaligned) begin
        // slots in flight behind a misaligned marker slot
      end else if (!slot_known) begin
        // first slot after an alignment must be one marker on every lane
        if (mismatch || dsk_data[FAST][65:64] != KIND_MARKER) begin
          $display("cycle %0d: first marker slot misaligned (%h %h), aligning again", cycle, dsk_data[FAST], dsk_data[SLOW]);
          if (!disturbed) begin
            fail("first marker slot misaligned");
          end
          realigns++;
          misaligned = 1'b1;
        end else begin
          slot_known    = 1'b1;
          expected_slot = slot + 1;
          $display("cycle %0d: aligned on marker %0d (slot %0d)", cycle, dsk_data[FAST][15:8], slot);
        end
      end else if (disturbed && (mismatch || slot != expected_slot)) begin
        // a lane that goes down drops the pop in flight
        $display("cycle %0d: partial slot while a lane goes down, aligning again", cycle);
        misaligned = 1'b1;
        slot_known = 1'b0;
      end else begin
        if (mismatch || slot != expected_slot) begin
          fail($sformatf("slot %0d popped, expected %0d on every lane", slot, expected_slot));
        end
        for (int lane = 0; lane < LANES; lane++) begin
          if (dsk_data[lane] != entry_of(lane, expected_slot)) begin
            fail($sformatf("lane %0d entry %h, expected %h", lane, dsk_data[lane], entry_of(lane, expected_slot)));
          end
        end
        expected_slot = slot + 1;
        slots_popped++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readback helpers
  // ---------------------------------------------------------------------------
  logic [127:0] columns [LANES][CHAIN_LENGTH];
  logic [63:0]  signatures [LANES];

  function automatic logic [63:0] misr_update(input logic [63:0] signature, input logic [127:0] chain_bits);
    logic [63:0] stepped;
    stepped = {signature[62:0], 1'b0} ^ (signature[63] ? 64'h1B : 64'd0);
    return stepped ^ chain_bits[63:0] ^ chain_bits[127:64];
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic restore_columns();
    for (int lane = 0; lane < LANES; lane++) begin
      signatures[lane] = '0;
    end
    for (int index = 0; index < CHAIN_LENGTH; index++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        columns[lane][index] = {$urandom, $urandom, $urandom, $urandom};
        col_data[lane]       <= columns[lane][index];
        signatures[lane]     = misr_update(signatures[lane], columns[lane][index]);
      end
      col_valid <= 1'b1;
      @(negedge core_clk);
    end
    col_valid <= 1'b0;
    wait_cycles(4);
  endtask

  task automatic write_expected(input int lane, input logic [63:0] value);
    lane_sig_data     <= value[31:0];
    lane_sig_we[lane] <= 2'b01;
    @(negedge core_clk);
    lane_sig_data     <= value[63:32];
    lane_sig_we[lane] <= 2'b10;
    @(negedge core_clk);
    lane_sig_we[lane] <= 2'b00;
  endtask

  task automatic check_array(input string when);
    for (int position = 0; position < CHAIN_LENGTH; position++) begin
      if (g_lane[0].array_cell(position) !== columns[0][CHAIN_LENGTH - 1 - position]) begin
        fail($sformatf("lane 0 array position %0d wrong %s", position, when));
        break;
      end
    end
    for (int position = 0; position < CHAIN_LENGTH; position++) begin
      if (g_lane[1].array_cell(position) !== columns[1][CHAIN_LENGTH - 1 - position]) begin
        fail($sformatf("lane 1 array position %0d wrong %s", position, when));
        break;
      end
    end
  endtask

  task automatic readback(input bit expect_fast, input bit expect_slow, input bit reset_slow);
    int shifts_before [LANES];
    int waited;
    bit done [LANES];
    bit match [LANES];

    shifts_before[FAST] = g_lane[FAST].shifts;
    shifts_before[SLOW] = g_lane[SLOW].shifts;
    done[0] = 1'b0;
    done[1] = 1'b0;
    col_readback <= 1'b1;
    @(negedge core_clk);
    col_readback <= 1'b0;

    waited = 0;
    while (!(done[0] && done[1]) && waited < 1200) begin
      @(negedge core_clk);
      waited++;
      if (reset_slow && waited == 300) begin
        rx_rst_n[SLOW] <= 1'b0;
      end
      if (reset_slow && waited == 330) begin
        rx_rst_n[SLOW] <= 1'b1;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_sig_done[lane]) begin
          done[lane]  = 1'b1;
          match[lane] = lane_sig_match[lane];
        end
      end
    end
    wait_cycles(4);

    if (!done[0] || !done[1]) begin
      fail("readback never finished");
    end else begin
      if (match[FAST] != expect_fast || match[SLOW] != expect_slow) begin
        fail($sformatf("signature match %0d %0d, expected %0d %0d", match[FAST], match[SLOW], expect_fast, expect_slow));
      end
      $display("cycle %0d: readback done after %0d cycles, match fast %0d slow %0d", cycle, waited, match[FAST], match[SLOW]);
    end
    if (g_lane[FAST].shifts - shifts_before[FAST] != CHAIN_LENGTH + 2) begin
      fail($sformatf("fast lane readback shifted %0d times", g_lane[FAST].shifts - shifts_before[FAST]));
    end
    if (g_lane[SLOW].shifts - shifts_before[SLOW] != CHAIN_LENGTH + 2) begin
      fail($sformatf("slow lane readback shifted %0d times", g_lane[SLOW].shifts - shifts_before[SLOW]));
    end
    check_array("after readback");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  int unsigned deleted [LANES];
  int unsigned inserted [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_rst_n[lane]          = 1'b0;
      corrupt_idle[lane]      = 1'b0;
      lane_sig_we[lane]       = 2'b00;
      col_data[lane]          = '0;
      split_pairs[lane]       = 0;
      held_first_cycles[lane] = 0;
      level_min[lane]         = 99;
      level_max[lane]         = -1;
      write_offset[lane]      = 0;
      read_offset[lane]       = 0;
      level_samples[lane]     = 0;
    end

    // both resets together
    wait_cycles(24);
    core_rst_n     <= 1'b1;
    rx_rst_n[FAST] <= 1'b1;
    rx_rst_n[SLOW] <= 1'b1;

    // no control output is unknown once out of reset
    wait_cycles(2);
    for (int lane = 0; lane < LANES; lane++) begin
      if ($isunknown({dsk_valid[lane], dsk_count[lane], dsk_marker[lane], chain_shift[lane], lane_sig_done[lane],
                      lane_sig_match[lane], lane_status[lane], lane_idle_del[lane], lane_idle_ins[lane]})) begin
        fail($sformatf("lane %0d has an unknown control output after reset", lane));
      end
    end

    // block lock
    for (int waited = 0; waited < 2000; waited++) begin
      if (lane_status[FAST][2] && lane_status[SLOW][2]) begin
        break;
      end
      @(negedge core_clk);
    end
    if (lane_status[FAST][2] && lane_status[SLOW][2]) begin
      $display("cycle %0d: both lanes locked", cycle);
    end else begin
      fail("block lock not reached");
    end

    // traffic with regulation, after the buffers have reached their band
    wait (top_state == TOP_HUNT);
    traffic_start = $realtime;
    traffic       = 1'b1;
    wait (top_state == TOP_RUN && slot_known);
    $display("cycle %0d: aligned, regulation run starts", cycle);
    wait_cycles(2000);
    lane_count_clear <= 1'b1;
    @(negedge core_clk);
    lane_count_clear <= 1'b0;
    measuring = 1'b1;
    wait_cycles(REGULATION_CYCLES);
    measuring = 1'b0;

    for (int lane = 0; lane < LANES; lane++) begin
      deleted[lane]  = int'(lane_idle_del[lane]);
      inserted[lane] = int'(lane_idle_ins[lane]);
      $display("lane %0d (%s): idles deleted %0d inserted %0d, true level %0d..%0d, split pairs %0d",
               lane, lane == FAST ? "+100 ppm" : "-100 ppm", deleted[lane], inserted[lane],
               level_min[lane], level_max[lane], split_pairs[lane]);
      $display("lane %0d: write side level %.2f above, read side %.2f below, first halves held back in %0d cycles",
               lane, real'(write_offset[lane]) / real'(level_samples[lane]),
               real'(read_offset[lane]) / real'(level_samples[lane]), held_first_cycles[lane]);
    end
    if (deleted[FAST] == 0 || inserted[SLOW] == 0) begin
      fail("no idle deleted on the fast lane or none inserted on the slow lane");
    end
    if (inserted[FAST] != 0 || deleted[SLOW] != 0) begin
      fail("idle regulation in the wrong direction");
    end
    // a band of two entries around the set point, levels taken at core_clk edges
    for (int lane = 0; lane < LANES; lane++) begin
      if (level_min[lane] < SET_POINT - 1 || level_max[lane] > SET_POINT + 1) begin
        fail($sformatf("lane %0d elastic level outside %0d..%0d", lane, SET_POINT - 1, SET_POINT + 1));
      end
    end
    $display("cycle %0d: %0d slots checked, %0d alignments", cycle, slots_popped, alignments);

    // inserted idles at many points of the literal pairs
    for (int trial = 0; trial < 16; trial++) begin
      corrupt_idle[SLOW] = 1'b1;
      wait_cycles(150 + trial);
    end
    $display("cycle %0d: slow lane inserted %0d idles after 16 dropped ones, %0d split literal pairs",
             cycle, int'(lane_idle_ins[SLOW]) - inserted[SLOW], split_pairs[SLOW]);
    if (split_pairs[SLOW] == 0) begin
      fail("no literal pair split by an inserted idle");
    end

    // counters clear
    lane_count_clear <= 1'b1;
    @(negedge core_clk);
    lane_count_clear <= 1'b0;
    wait_cycles(3);
    if (lane_idle_del[FAST] > 1 || lane_idle_ins[SLOW] > 1) begin
      fail("idle counters not cleared");
    end

    // lane reset in mid-traffic
    disturbed = 1'b1;
    rx_rst_n[SLOW] <= 1'b0;
    wait_cycles(20);
    rx_rst_n[SLOW] <= 1'b1;
    wait (lane_status[SLOW][3] == 1'b0);
    $display("cycle %0d: slow lane down after its reset", cycle);
    wait (top_state == TOP_RUN && slot_known);
    $display("cycle %0d: realigned after the lane reset", cycle);
    disturbed = 1'b0;
    begin
      int unsigned popped_before;
      popped_before = slots_popped;
      wait_cycles(RECOVERY_CYCLES);
      if (slots_popped - popped_before < RECOVERY_CYCLES / 2) begin
        fail("traffic did not recover after the lane reset");
      end
    end

    // core reset in mid-traffic
    disturbed = 1'b1;
    core_rst_n <= 1'b0;
    wait_cycles(20);
    core_rst_n <= 1'b1;
    wait_cycles(2);
    wait (top_state == TOP_RUN && slot_known);
    $display("cycle %0d: realigned after the core reset", cycle);
    disturbed = 1'b0;
    begin
      int unsigned popped_before;
      popped_before = slots_popped;
      wait_cycles(RECOVERY_CYCLES);
      if (slots_popped - popped_before < RECOVERY_CYCLES / 2) begin
        fail("traffic did not recover after the core reset");
      end
    end
    $display("cycle %0d: %0d slots checked, %0d alignments, %0d realigns", cycle, slots_popped, alignments, realigns);

    // restore and readback
    disturbed = 1'b1;
    wait_cycles(8);
    restore_columns();
    check_array("after restore");
    write_expected(FAST, signatures[FAST]);
    write_expected(SLOW, signatures[SLOW]);
    readback(1'b1, 1'b1, 1'b0);

    // wrong expected value on the slow lane, and its rx reset during readback
    write_expected(SLOW, signatures[SLOW] ^ 64'h1);
    readback(1'b1, 1'b0, 1'b1);

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $fatal(1, "BENCH FAIL with %0d errors", errors);
    end
  end

  // overall limit
  initial begin
    #(80000.0);
    $fatal(1, "BENCH FAIL: time limit");
  end

endmodule
