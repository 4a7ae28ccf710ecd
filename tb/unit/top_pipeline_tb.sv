// ============================================================================
// top_pipeline_tb.sv   Unit bench of the top column pipeline
// ============================================================================

`timescale 1ps / 1ps

module top_pipeline_tb;

  localparam int LANES        = 8;
  localparam int HALF_PERIOD  = 471;
  localparam int MARKER_EVERY = 32;
  localparam int DICT_USED    = 16;

  localparam logic [3:0] KIND_RESTORE_DONE  = 4'd1;
  localparam logic [3:0] KIND_READBACK_DONE = 4'd2;
  localparam logic [3:0] KIND_PROTOCOL      = 4'd6;
  localparam logic [3:0] KIND_COUNTERS      = 4'd7;
  localparam logic [3:0] KIND_RESUMED       = 4'd8;
  localparam logic [3:0] KIND_LOST          = 4'd9;
  localparam logic [3:0] KIND_ALIGNED       = 4'd10;

  // ---------------------------------------------------------------------------
  // Clock, reset and the design
  // ---------------------------------------------------------------------------
  logic                   core_clk = 1'b0;
  logic                   core_rst_n;
  logic [LANES-1:0]       rx_rst_n;
  logic [LANES-1:0][65:0] rx_data;
  logic [1023:0]          chain_out;
  logic [7:0]             chain_shift;
  logic [1023:0]          chain_in;
  logic [31:0]            status_data;
  logic                   status_valid;
  logic                   status_ready;
  logic [35:0]            scan_out;

  always #HALF_PERIOD core_clk = ~core_clk;

  sre_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .rx_clk_0     (core_clk),
    .rx_rst_n_0   (rx_rst_n[0]),
    .rx_data_0    (rx_data[0]),
    .rx_clk_1     (core_clk),
    .rx_rst_n_1   (rx_rst_n[1]),
    .rx_data_1    (rx_data[1]),
    .rx_clk_2     (core_clk),
    .rx_rst_n_2   (rx_rst_n[2]),
    .rx_data_2    (rx_data[2]),
    .rx_clk_3     (core_clk),
    .rx_rst_n_3   (rx_rst_n[3]),
    .rx_data_3    (rx_data[3]),
    .rx_clk_4     (core_clk),
    .rx_rst_n_4   (rx_rst_n[4]),
    .rx_data_4    (rx_data[4]),
    .rx_clk_5     (core_clk),
    .rx_rst_n_5   (rx_rst_n[5]),
    .rx_data_5    (rx_data[5]),
    .rx_clk_6     (core_clk),
    .rx_rst_n_6   (rx_rst_n[6]),
    .rx_data_6    (rx_data[6]),
    .rx_clk_7     (core_clk),
    .rx_rst_n_7   (rx_rst_n[7]),
    .rx_data_7    (rx_data[7]),
    .chain_out    (chain_out),
    .chain_shift  (chain_shift),
    .chain_in     (chain_in),
    .status_data  (status_data),
    .status_valid (status_valid),
    .status_ready (status_ready),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  int cycle = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Block builders
  // ---------------------------------------------------------------------------
  function automatic logic [65:0] control_block(input logic [63:0] payload);
    return {payload, 2'b10};
  endfunction

  function automatic logic [65:0] data_block(input logic [63:0] payload);
    return {payload, 2'b01};
  endfunction

  function automatic logic [65:0] noop_block();
    return control_block(64'h33);
  endfunction

  function automatic logic [65:0] idle_block();
    return control_block(64'h1E);
  endfunction

  function automatic logic [65:0] marker_block(input logic [7:0] sequence_number);
    return control_block({48'd0, sequence_number, 8'h4B});
  endfunction

  function automatic logic [65:0] dict_block(input logic [7:0] index);
    return control_block({48'd0, index, 8'h55});
  endfunction

  function automatic logic [65:0] config_block(input logic [3:0] space, input logic [3:0] chunk,
                                               input logic [11:0] address, input logic [31:0] data);
    return control_block({data, 4'd0, address, chunk, space, 8'h66});
  endfunction

  // ---------------------------------------------------------------------------
  // Line driver: slots, periodic markers, scrambler
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [LANES-1:0][65:0] blocks;
    bit                     attached;
  } slot_t;

  slot_t       slot_queue[$];
  logic [57:0] scrambler[LANES];
  int          since_marker = 0;
  logic [7:0]  marker_number = 8'd0;

  function automatic logic [63:0] scramble(input int lane, input logic [63:0] plain);
    logic [121:0] stream;
    stream = {64'd0, scrambler[lane]};
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      stream[58 + bit_index] = plain[bit_index] ^ stream[19 + bit_index] ^ stream[bit_index];
    end
    scrambler[lane] = stream[121:64];
    return stream[121:58];
  endfunction

  always @(posedge core_clk) begin
    logic [LANES-1:0][65:0] blocks;
    slot_t                  next_slot;
    if (since_marker >= MARKER_EVERY && !(slot_queue.size() > 0 && slot_queue[0].attached)) begin
      for (int lane = 0; lane < LANES; lane++) begin
        blocks[lane] = marker_block(marker_number);
      end
      marker_number = marker_number + 8'd1;
      since_marker  = 0;
    end else begin
      if (slot_queue.size() > 0) begin
        next_slot = slot_queue.pop_front();
        blocks    = next_slot.blocks;
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          blocks[lane] = idle_block();
        end
      end
      since_marker = since_marker + 1;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      rx_data[lane] <= {scramble(lane, blocks[lane][65:2]), blocks[lane][1:0]};
    end
  end

  // an attached slot follows the previous one with no marker between them
  task automatic push_slot(input logic [LANES-1:0][65:0] blocks, input bit attached = 1'b0);
    slot_t entry;
    entry.blocks   = blocks;
    entry.attached = attached;
    slot_queue.push_back(entry);
  endtask

  task automatic push_command(input logic [3:0] code, input logic [7:0] number = 8'd0);
    logic [LANES-1:0][65:0] blocks;
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane] = noop_block();
    end
    blocks[0] = config_block(4'd0, 4'd0, 12'd0, {16'd0, number, 4'd0, code});
    push_slot(blocks);
  endtask

  task automatic wait_drained();
    while (slot_queue.size() != 0) begin
      @(posedge core_clk);
    end
    repeat (40) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Event checker
  // ---------------------------------------------------------------------------
  typedef struct {
    logic [3:0]  kind;
    logic [3:0]  lane;
    logic [15:0] info;
    logic [15:0] info_mask;
  } event_t;

  event_t      expected_events[$];
  logic [7:0]  next_number = 8'd0;
  logic [31:0] last_event;
  int          events_seen = 0;

  bit hold_ready = 1'b0;

  always @(posedge core_clk) begin
    status_ready <= ($urandom % 4) != 0 && !hold_ready;
  end

  always @(posedge core_clk) begin
    event_t want;
    if (status_valid && status_ready) begin
      last_event  = status_data;
      events_seen = events_seen + 1;
      $display("[%0d] event number %0d kind %0d lane %0d info %04h", cycle,
               status_data[31:24], status_data[23:20], status_data[19:16], status_data[15:0]);
      // lost events keep their numbers, so LOST comes after that gap
      if (status_data[23:20] == KIND_LOST) begin
        next_number = next_number + status_data[15:8];
      end
      if (status_data[31:24] != next_number) begin
        $display("ERROR: event number %0d, expected %0d", status_data[31:24], next_number);
        errors = errors + 1;
      end
      next_number = status_data[31:24] + 8'd1;
      if (expected_events.size() == 0) begin
        $display("ERROR: unexpected event");
        errors = errors + 1;
      end else begin
        want = expected_events.pop_front();
        if (status_data[23:20] != want.kind || status_data[19:16] != want.lane ||
            (status_data[15:0] & want.info_mask) != (want.info & want.info_mask)) begin
          $display("ERROR: expected kind %0d lane %0d info %04h", want.kind, want.lane, want.info);
          errors = errors + 1;
        end
      end
    end
  end

  task automatic expect_event(input logic [3:0] kind, input logic [3:0] lane = 4'd0,
                              input logic [15:0] info = 16'd0, input logic [15:0] info_mask = 16'hffff);
    event_t entry;
    entry.kind      = kind;
    entry.lane      = lane;
    entry.info      = info;
    entry.info_mask = info_mask;
    expected_events.push_back(entry);
  endtask

  task automatic wait_events(input string what);
    int waited;
    waited = 0;
    while (expected_events.size() != 0 && waited < 20000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (expected_events.size() != 0) begin
      $display("ERROR: timeout waiting for events (%s)", what);
      errors = errors + 1;
      expected_events.delete();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reference state of the memories
  // ---------------------------------------------------------------------------
  logic [127:0] dict_ref [LANES][DICT_USED];
  logic [255:0] force_ref[LANES][64];
  logic [7:0]   map_ref  [1024];

  function automatic logic [127:0] random_128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ---------------------------------------------------------------------------
  // Array model and column checker
  // ---------------------------------------------------------------------------
  logic [127:0] cells[LANES][1024];
  int           head[LANES];
  bit           readback_active = 1'b0;
  bit           track_latency = 1'b0;

  typedef struct {
    logic [1023:0] column;
    bit            literal;
  } column_t;

  column_t expected_columns[$];
  int      head_cycles[$];
  int      shifts_checked = 0;
  int      latency_dict_min = 99;
  int      latency_dict_max = 0;
  int      latency_literal_min = 99;
  int      latency_literal_max = 0;

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      head[lane] = 0;
      for (int index = 0; index < 1024; index++) begin
        cells[lane][index] = '0;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      chain_in[128*lane +: 128] = cells[lane][(head[lane] + 1) % 1024];
    end
  end

  // the array shifts at the edge that ends a cycle with chain_shift high
  always @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (chain_shift[lane]) begin
        head[lane] <= (head[lane] + 1) % 1024;
        cells[lane][(head[lane] + 1) % 1024] <= chain_out[128*lane +: 128];
      end
    end
  end

  // time stamp of every column's first block in lane 0's deskew output register
  always @(posedge core_clk) begin
    if (track_latency && dut.dsk_valid[0]) begin
      if (dut.dsk_data[0][65:64] == 2'd0 ||
          (dut.dsk_data[0][65:64] == 2'd2 && dut.dsk_data[0][7:0] == 8'h55)) begin
        head_cycles.push_back(cycle);
      end
    end
  end

  always @(posedge core_clk) begin
    column_t want;
    int      latency;
    if (chain_shift != 8'h00 && chain_shift != 8'hff) begin
      $display("ERROR: chain_shift %02h differs between lanes", chain_shift);
      errors = errors + 1;
    end
    if (chain_shift[0] && !readback_active) begin
      if (expected_columns.size() == 0 || head_cycles.size() == 0) begin
        $display("ERROR: [%0d] unexpected shift", cycle);
        errors = errors + 1;
      end else begin
        want    = expected_columns.pop_front();
        latency = cycle - head_cycles.pop_front();
        if (chain_out != want.column) begin
          $display("ERROR: [%0d] column %0d differs", cycle, shifts_checked);
          for (int lane = 0; lane < LANES; lane++) begin
            $display("  lane %0d got %032h want %032h", lane, chain_out[128*lane +: 128], want.column[128*lane +: 128]);
          end
          errors = errors + 1;
        end
        if (want.literal) begin
          latency_literal_min = latency < latency_literal_min ? latency : latency_literal_min;
          latency_literal_max = latency > latency_literal_max ? latency : latency_literal_max;
        end else begin
          latency_dict_min = latency < latency_dict_min ? latency : latency_dict_min;
          latency_dict_max = latency > latency_dict_max ? latency : latency_dict_max;
        end
        shifts_checked = shifts_checked + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Column stimulus
  // ---------------------------------------------------------------------------
  function automatic logic [127:0] merge_force(input int lane, input int position, input logic [127:0] base);
    logic [7:0]   entry;
    logic [127:0] mask;
    logic [127:0] value;
    entry = map_ref[position];
    if (!entry[7]) begin
      return base;
    end
    mask  = force_ref[lane][entry[5:0]][127:0];
    value = force_ref[lane][entry[5:0]][255:128];
    return (base & ~mask) | (value & mask);
  endfunction

  task automatic push_dict_column(input int position, input logic [LANES-1:0][7:0] index, input bit attached = 1'b0);
    logic [LANES-1:0][65:0] blocks;
    column_t                want;
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane] = dict_block(index[lane]);
      want.column[128*lane +: 128] = merge_force(lane, position, dict_ref[lane][index[lane][3:0]]);
    end
    want.literal = 1'b0;
    expected_columns.push_back(want);
    push_slot(blocks, attached);
  endtask

  task automatic push_literal_column(input int position);
    logic [LANES-1:0][65:0] first;
    logic [LANES-1:0][65:0] second;
    logic [127:0]           bits;
    column_t                want;
    for (int lane = 0; lane < LANES; lane++) begin
      bits         = random_128();
      first[lane]  = data_block(bits[63:0]);
      second[lane] = data_block(bits[127:64]);
      want.column[128*lane +: 128] = merge_force(lane, position, bits);
    end
    want.literal = 1'b1;
    expected_columns.push_back(want);
    push_slot(first);
    push_slot(second, 1'b1);
  endtask

  function automatic logic [63:0] misr_step(input logic [63:0] signature, input logic [127:0] capture);
    logic [63:0] stepped;
    stepped = {signature[62:0], 1'b0} ^ (signature[63] ? 64'h1B : 64'd0);
    return stepped ^ capture[63:0] ^ capture[127:64];
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration probes
  // ---------------------------------------------------------------------------
  logic [63:0]      lane_expected[LANES];
  logic [LANES-1:0] chunk0_before = '0;
  int               map_forwarded = 0;
  int               sig_forwarded = 0;

  assign lane_expected[0] = dut.u_lane0.u_regs.expected;
  assign lane_expected[1] = dut.u_lane1.u_regs.expected;
  assign lane_expected[2] = dut.u_lane2.u_regs.expected;
  assign lane_expected[3] = dut.u_lane3.u_regs.expected;
  assign lane_expected[4] = dut.u_lane4.u_regs.expected;
  assign lane_expected[5] = dut.u_lane5.u_regs.expected;
  assign lane_expected[6] = dut.u_lane6.u_regs.expected;
  assign lane_expected[7] = dut.u_lane7.u_regs.expected;

  // commits accepted at stage 2 one cycle after a chunk 0 of the same lane
  always @(posedge core_clk) begin
    logic [3:0] space;
    logic [3:0] chunk;
    for (int lane = 0; lane < LANES; lane++) begin
      space = dut.s1_payload[lane][11:8];
      chunk = dut.s1_payload[lane][15:12];
      if (dut.cfg_accept && dut.blk_config[lane] && chunk0_before[lane]) begin
        if (lane == 0 && space == 4'd1 && chunk == 4'd1) begin
          map_forwarded = map_forwarded + 1;
        end
        if (space == 4'd4 && chunk == 4'd1) begin
          sig_forwarded = sig_forwarded + 1;
        end
      end
      chunk0_before[lane] <= dut.cfg_accept && dut.blk_config[lane] && chunk == 4'd0 && space >= 4'd1 && space <= 4'd4;
    end
  end

  task automatic check_signatures(input logic [63:0] want[LANES], input string what);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_expected[lane] != want[lane]) begin
        $display("ERROR: %s: lane %0d expected signature %016h, want %016h", what, lane, lane_expected[lane], want[lane]);
        errors = errors + 1;
      end
    end
  endtask

  task automatic check_map(input int address, input logic [63:0] want, input string what);
    if (dut.u_map.u_macro.mem[address] != want) begin
      $display("ERROR: %s: map word %0d is %016h, want %016h", what, address, dut.u_map.u_macro.mem[address], want);
      errors = errors + 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scenario
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][65:0] blocks;
  logic [LANES-1:0][7:0]  indices;
  logic [63:0]            signature[LANES];
  logic [127:0]           saved[LANES][1024];
  logic [7:0]             stop_number;
  logic [63:0]            new_map;
  logic [127:0]           new_dict[LANES];
  logic [255:0]           new_force[LANES];
  int                     permutation[8] = '{3, 0, 6, 1, 5, 2, 4, 7};
  int                     column_count;
  logic [31:0]            sig_low[LANES];
  logic [31:0]            sig_high[LANES];
  logic [31:0]            sig_next[LANES];
  logic [31:0]            sig_other[LANES];
  logic [63:0]            sig_want[LANES];
  logic [31:0]            map_chunk[5];
  logic [63:0]            map_want[3];

  initial begin
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      scrambler[lane] = '0;
      rx_data[lane]   = idle_block();
    end
    repeat (40) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n   = '1;

    // bring-up
    expect_event(KIND_ALIGNED, 4'd0, 16'd0, 16'h0000);
    wait_events("first alignment");

    // map from lane 0 with dictionary writes on lanes 1..7 in the same slots
    for (int position = 0; position < 1024; position++) begin
      map_ref[position] = ($urandom % 3 == 0) ? {2'b10, 6'($urandom % 64)} : 8'h00;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < DICT_USED; index++) begin
        dict_ref[lane][index] = random_128();
      end
      for (int row = 0; row < 64; row++) begin
        force_ref[lane][row] = {random_128(), random_128() & random_128()};
      end
    end
    for (int step = 0; step < 256; step++) begin
      logic [63:0] word;
      for (int index = 0; index < 8; index++) begin
        word[8*index +: 8] = map_ref[8*(step/2) + index];
      end
      for (int lane = 0; lane < LANES; lane++) begin
        blocks[lane] = noop_block();
      end
      blocks[0] = config_block(4'd1, 4'(step % 2), 12'(step / 2), word[32*(step%2) +: 32]);
      if (step < 4 * DICT_USED) begin
        for (int lane = 1; lane < LANES; lane++) begin
          blocks[lane] = config_block(4'd2, 4'(step % 4), 12'(step / 4), dict_ref[lane][step/4][32*(step%4) +: 32]);
        end
      end
      push_slot(blocks);
    end
    for (int step = 0; step < 4 * DICT_USED; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        blocks[lane] = noop_block();
      end
      blocks[0] = config_block(4'd2, 4'(step % 4), 12'(step / 4), dict_ref[0][step/4][32*(step%4) +: 32]);
      push_slot(blocks);
    end

    // force rows, staging chunks out of order and the commit last
    for (int row = 0; row < 64; row++) begin
      for (int step = 0; step < 8; step++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          blocks[lane] = config_block(4'd3, 4'(permutation[step]), 12'(row),
                                      force_ref[lane][row][32*permutation[step] +: 32]);
        end
        push_slot(blocks);
      end
    end
    wait_drained();
    $display("[%0d] configuration loaded", cycle);

    // full restore, dictionary and literal columns mixed
    expect_event(KIND_RESTORE_DONE);
    push_command(4'd1);
    track_latency = 1'b1;
    column_count  = 0;
    while (column_count < 1024) begin
      if (column_count % 9 == 4) begin
        push_literal_column(column_count);
      end else begin
        for (int lane = 0; lane < LANES; lane++) begin
          indices[lane] = 8'($urandom % DICT_USED);
        end
        push_dict_column(column_count, indices);
      end
      if (column_count % 50 == 7) begin
        for (int lane = 0; lane < LANES; lane++) begin
          blocks[lane] = noop_block();
        end
        push_slot(blocks);
      end
      column_count = column_count + 1;
    end
    wait_drained();
    wait_events("restore");
    track_latency = 1'b0;
    if (shifts_checked != 1024 || expected_columns.size() != 0) begin
      $display("ERROR: %0d columns checked, %0d left", shifts_checked, expected_columns.size());
      errors = errors + 1;
    end
    $display("[%0d] restore checked: dictionary latency %0d..%0d, literal latency %0d..%0d", cycle,
             latency_dict_min, latency_dict_max, latency_literal_min, latency_literal_max);
    if (latency_dict_min != 6 || latency_dict_max != 6 || latency_literal_min != 6 || latency_literal_max != 6) begin
      $display("ERROR: column latency is not 6 for both kinds");
      errors = errors + 1;
    end

    // readback against signatures written through the lane registers
    for (int lane = 0; lane < LANES; lane++) begin
      signature[lane] = '0;
      for (int index = 0; index < 1024; index++) begin
        saved[lane][index] = cells[lane][(head[lane] - index + 1024) % 1024];
      end
      for (int index = 1023; index >= 0; index--) begin
        signature[lane] = misr_step(signature[lane], saved[lane][index]);
      end
    end
    for (int step = 0; step < 2; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        blocks[lane] = config_block(4'd4, 4'(step), 12'd0, signature[lane][32*step +: 32]);
      end
      push_slot(blocks);
    end
    readback_active = 1'b1;
    push_command(4'd2);
    wait_drained();

    // a column slot during the readback is rejected and stops, the readback goes on
    expect_event(KIND_PROTOCOL, 4'd0, 16'h0800);
    expect_event(KIND_ALIGNED, 4'd0, 16'd0, 16'h0000);
    expect_event(KIND_READBACK_DONE, 4'd0, 16'h0000);
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane] = dict_block(8'd1);
    end
    push_slot(blocks);
    wait_events("readback");
    readback_active = 1'b0;
    stop_number = next_number - 8'd3;
    expect_event(KIND_RESUMED, 4'd0, {8'd0, stop_number});
    push_command(4'd3, stop_number);
    wait_events("resume after the readback");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int index = 0; index < 1024; index++) begin
        if (cells[lane][(head[lane] - index + 1024) % 1024] != saved[lane][index]) begin
          $display("ERROR: lane %0d cell %0d changed by the readback", lane, index);
          errors = errors + 1;
          break;
        end
      end
    end
    $display("[%0d] readback checked", cycle);

    // counters
    for (int lane = 0; lane < LANES; lane++) begin
      expect_event(KIND_COUNTERS, 4'(lane), 16'd0, 16'h0000);
    end
    push_command(4'd4);
    wait_events("report");

    // a map write from lane 1 is rejected and stops
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane] = noop_block();
    end
    blocks[1] = config_block(4'd1, 4'd1, 12'd0, 32'h81818181);
    expect_event(KIND_PROTOCOL, 4'd1, 16'h0411);
    expect_event(KIND_ALIGNED, 4'd0, 16'd0, 16'h0000);
    push_slot(blocks);
    wait_events("rejected map write");
    stop_number = next_number - 8'd2;
    $display("[%0d] stop event number %0d", cycle, stop_number);

    // discarded while stopped: a dictionary write and a RESTORE
    for (int step = 0; step < 4; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        blocks[lane] = noop_block();
      end
      blocks[2] = config_block(4'd2, 4'(step), 12'd0, 32'hdead0000 + 32'(step));
      push_slot(blocks);
    end
    push_command(4'd1);

    // a stale number is ignored, the right one resumes
    expect_event(KIND_PROTOCOL, 4'd0, {8'd9, stop_number + 8'd5});
    push_command(4'd3, stop_number + 8'd5);
    expect_event(KIND_RESUMED, 4'd0, {8'd0, stop_number});
    push_command(4'd3, stop_number);
    wait_drained();
    wait_events("resume");

    // writes committed in the slot just before the column that uses them:
    // the map word from lane 0, dictionary entry 5 on lanes 1..3, force row 9
    // on lanes 4..7
    push_command(4'd1);
    track_latency = 1'b1;
    new_map = '0;
    for (int index = 0; index < 8; index++) begin
      new_map[8*index +: 8] = {2'b10, 6'd9};
    end
    for (int lane = 1; lane < 4; lane++) begin
      new_dict[lane] = random_128();
    end
    for (int lane = 4; lane < LANES; lane++) begin
      new_force[lane] = {random_128(), random_128()};
    end
    for (int step = 0; step < 8; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        blocks[lane] = noop_block();
      end
      if (step == 6 || step == 7) begin
        blocks[0] = config_block(4'd1, 4'(step - 6), 12'd0, new_map[32*(step-6) +: 32]);
      end
      if (step >= 4) begin
        for (int lane = 1; lane < 4; lane++) begin
          blocks[lane] = config_block(4'd2, 4'(step - 4), 12'd5, new_dict[lane][32*(step-4) +: 32]);
        end
      end
      for (int lane = 4; lane < LANES; lane++) begin
        blocks[lane] = config_block(4'd3, 4'(step), 12'd9, new_force[lane][32*step +: 32]);
      end
      push_slot(blocks, step != 0);
    end
    for (int index = 0; index < 8; index++) begin
      map_ref[index] = new_map[8*index +: 8];
    end
    for (int lane = 1; lane < 4; lane++) begin
      dict_ref[lane][5] = new_dict[lane];
    end
    for (int lane = 4; lane < LANES; lane++) begin
      force_ref[lane][9] = new_force[lane];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      indices[lane] = 8'd5;
    end
    push_dict_column(0, indices, 1'b1);

    // lane 2's entry 0 still holds the value from before the stop
    for (int position = 1; position < 24; position++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        indices[lane] = 8'd0;
      end
      push_dict_column(position, indices);
    end
    push_literal_column(24);
    wait_drained();
    track_latency = 1'b0;
    if (expected_columns.size() != 0) begin
      $display("ERROR: %0d columns after the resume did not arrive", expected_columns.size());
      errors = errors + 1;
    end

    // signature commits: lanes 0..3 commit twice in a row after their chunk 0,
    // lanes 4..7 after a dictionary chunk has taken over chunk 0
    for (int lane = 0; lane < LANES; lane++) begin
      sig_low[lane]   = $urandom;
      sig_high[lane]  = $urandom;
      sig_next[lane]  = $urandom;
      sig_other[lane] = $urandom;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane] = config_block(4'd4, 4'd0, 12'd0, sig_low[lane]);
    end
    push_slot(blocks);
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane < 4) begin
        blocks[lane] = config_block(4'd4, 4'd1, 12'd0, sig_high[lane]);
      end else begin
        blocks[lane] = config_block(4'd2, 4'd0, 12'd7, sig_other[lane]);
      end
    end
    push_slot(blocks, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane] = config_block(4'd4, 4'd1, 12'd0, sig_next[lane]);
    end
    push_slot(blocks, 1'b1);
    wait_drained();
    for (int lane = 0; lane < LANES; lane++) begin
      sig_want[lane] = {sig_next[lane], lane < 4 ? sig_low[lane] : sig_other[lane]};
    end
    check_signatures(sig_want, "signature commits after chunk 0");

    // a later commit on lanes 0..3 reuses chunk 0 from staging
    for (int lane = 0; lane < LANES; lane++) begin
      blocks[lane] = lane < 4 ? config_block(4'd4, 4'd1, 12'd0, sig_high[lane]) : noop_block();
    end
    push_slot(blocks);
    wait_drained();
    for (int lane = 0; lane < 4; lane++) begin
      sig_want[lane] = {sig_high[lane], sig_low[lane]};
    end
    check_signatures(sig_want, "signature commit on stale chunk 0");

    // map commits after chunk 0 one and two slots before, and after a
    // dictionary chunk 0 on lane 0
    for (int index = 0; index < 5; index++) begin
      map_chunk[index] = $urandom;
    end
    for (int step = 0; step < 6; step++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        blocks[lane] = noop_block();
      end
      case (step)
        0: blocks[0] = config_block(4'd1, 4'd0, 12'd100, map_chunk[0]);
        1: blocks[0] = config_block(4'd1, 4'd1, 12'd100, map_chunk[1]);
        3: blocks[0] = config_block(4'd1, 4'd1, 12'd101, map_chunk[2]);
        4: blocks[0] = config_block(4'd2, 4'd0, 12'd9, map_chunk[3]);
        5: blocks[0] = config_block(4'd1, 4'd1, 12'd102, map_chunk[4]);
        default: blocks[0] = noop_block();
      endcase
      push_slot(blocks, step != 0);
    end
    wait_drained();
    map_want[0] = {map_chunk[1], map_chunk[0]};
    map_want[1] = {map_chunk[2], map_chunk[0]};
    map_want[2] = {map_chunk[4], map_chunk[3]};
    check_map(100, map_want[0], "map commit after chunk 0");
    check_map(101, map_want[1], "map commit on stale chunk 0");
    check_map(102, map_want[2], "map commit after a dictionary chunk 0");
    for (int word = 0; word < 3; word++) begin
      for (int index = 0; index < 8; index++) begin
        map_ref[8*(100 + word) + index] = map_want[word][8*index +: 8];
      end
    end
    $display("[%0d] configuration chunks checked", cycle);

    // twelve stale RESUMEs against a stalled status port: eight queued, four lost
    hold_ready = 1'b1;
    for (int count = 0; count < 12; count++) begin
      push_command(4'd3, 8'hee);
    end
    wait_drained();
    for (int count = 0; count < 8; count++) begin
      expect_event(KIND_PROTOCOL, 4'd0, 16'h09ee);
    end
    expect_event(KIND_LOST, 4'd0, {8'd4, stop_number});
    hold_ready = 1'b0;
    wait_events("lost events");
    if (expected_events.size() != 0) begin
      $display("ERROR: %0d events did not arrive", expected_events.size());
      errors = errors + 1;
    end

    $display("[%0d] %0d shifts checked, %0d events", cycle, shifts_checked, events_seen);
    $display("[%0d] commits with chunk 0 from the slot before: %0d map, %0d signature", cycle, map_forwarded, sig_forwarded);
    if (map_forwarded == 0 || sig_forwarded == 0) begin
      $display("ERROR: no map or signature commit right after its chunk 0");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(2 * HALF_PERIOD * 200000);
    $display("ERROR: bench timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
