// ============================================================================
// sre_scoreboard.sv   Array cells, event log and expected columns
// ============================================================================

`timescale 1ns/1fs

package sre_scoreboard_pkg;
  import sre_tb_pkg::*;
  import sre_link_pkg::*;

  // ---------------------------------------------------------------------------
  // Emulation array cells
  // ---------------------------------------------------------------------------
  // Each lane's cells form a ring, so a shift moves one pointer. Cell i of
  // lane K is cells[K][(head[K] + i) % CHAIN_LENGTH].
  class sre_cells;
    lane_bits_t cells  [LANES][CHAIN_LENGTH];
    int         head   [LANES];
    longint     shifts [LANES];
    lane_bits_t last   [LANES];

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        head[lane]   = 0;
        shifts[lane] = 0;
        for (int index = 0; index < CHAIN_LENGTH; index++) cells[lane][index] = random128();
        last[lane] = cells[lane][CHAIN_LENGTH - 1];
      end
    endfunction

    function lane_bits_t cell_bits(int lane, int position);
      return cells[lane][(head[lane] + position) % CHAIN_LENGTH];
    endfunction

    function void shift(int lane, lane_bits_t bits);
      head[lane] = (head[lane] + CHAIN_LENGTH - 1) % CHAIN_LENGTH;
      cells[lane][head[lane]] = bits;
      last[lane] = cells[lane][(head[lane] + CHAIN_LENGTH - 1) % CHAIN_LENGTH];
      shifts[lane]++;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Status events
  // ---------------------------------------------------------------------------
  class sre_events;
    bit [31:0] word [$];
    longint    at   [$];
    int        expect_number;
    int        missing_numbers;
    int        allow_stops;
    bit        stopped;
    int        last_stop_number;
    int        last_stop_index;
    bit        stop_since_reset;

    function new();
      allow_stops = 0;
      core_reset();
    endfunction

    function int size();
      return word.size();
    endfunction

    function int kind(int index);
      return int'(word[index][23:20]);
    endfunction

    function int lane(int index);
      return int'(word[index][19:16]);
    endfunction

    function int cause(int index);
      return int'(word[index][15:8]);
    endfunction

    // Numbering restarts at 0 and the engine is not stopped after a core reset
    function void core_reset();
      expect_number    = 0;
      missing_numbers  = 0;
      stopped          = 1'b0;
      last_stop_number = 0;
      last_stop_index  = -1;
      stop_since_reset = 1'b0;
    endfunction

    function bit is_stop(bit [31:0] value);
      if (value[23:20] == EV_PROTOCOL) return value[15:8] != 8'd9;
      return ((1 << value[23:20]) & STOP_KINDS) != 0;
    endfunction

    // Fields that the kind leaves unused must be 0
    function void check_fields(bit [31:0] value);
      int        code;
      bit [3:0]  lane_field;
      bit [15:0] info;
      bit        lane_used;
      bit [15:0] unused;
      code       = value[23:20];
      lane_field = value[19:16];
      info       = value[15:0];
      lane_used  = code == EV_LANE_DOWN || code == EV_LANE_ERROR || code == EV_COUNTERS ||
                   (code == EV_PROTOCOL && (info[15:8] == 1 || info[15:8] == 4 || info[15:8] == 5 || info[15:8] == 6));
      case (code)
        EV_RESTORE_DONE:  unused = 16'hFFFF;
        EV_READBACK_DONE: unused = 16'hFF00;
        EV_LANE_DOWN:     unused = 16'hFFF0;
        EV_LANE_ERROR:    unused = 16'hFFFC;
        EV_RESUMED:       unused = 16'hFF00;
        EV_ALIGNED:       unused = 16'hFF00;
        default:          unused = 16'h0000;
      endcase
      if ((info & unused) != 0) bench_fail($sformatf("%s info %04h sets bits that the kind leaves 0", kind_name(code), info));
      if (!lane_used && lane_field != 0) bench_fail($sformatf("%s names lane %0d where no lane applies", kind_name(code), lane_field));
      if (code == EV_LANE_ERROR && info[1:0] == 0) bench_fail("LANE_ERROR with no overflow flag");
      if (code == EV_ALIGN_ERROR && (info[15:8] < 1 || info[15:8] > 4))
        bench_fail($sformatf("ALIGN_ERROR cause %0d is not defined", info[15:8]));
      if (code == EV_PROTOCOL && (info[15:8] < 1 || info[15:8] > 9))
        bench_fail($sformatf("PROTOCOL cause %0d is not defined", info[15:8]));
      if (code == EV_LOST && info[7:0] != (stop_since_reset ? last_stop_number : 0))
        bench_fail($sformatf("LOST gives latest stop %0d, expected %0d", info[7:0], stop_since_reset ? last_stop_number : 0));
    endfunction

    function void record(bit [31:0] value);
      int number;
      int code;
      number = value[31:24];
      code   = value[23:20];
      word.push_back(value);
      at.push_back(bench_cycle);
      $display("EVENT cycle %0d: number %0d %s lane %0d info %04h", bench_cycle, number, kind_name(code),
               value[19:16], value[15:0]);

      // A lost event keeps its number, so a gap must be matched by a LOST count
      if (number != expect_number) missing_numbers += (number - expect_number + 256) % 256;
      expect_number = (number + 1) % 256;
      if (code == EV_LOST) begin
        if (missing_numbers != value[15:8])
          bench_fail($sformatf("LOST counts %0d events, the numbers skipped %0d", value[15:8], missing_numbers));
        missing_numbers = 0;
      end

      if (code == 0 || code > EV_ALIGNED) bench_fail($sformatf("event kind %0d is not defined", code));
      else check_fields(value);
      if (is_stop(value)) begin
        stopped          = 1'b1;
        stop_since_reset = 1'b1;
        last_stop_number = number;
        last_stop_index  = word.size() - 1;
        if (allow_stops == 0)
          bench_fail($sformatf("unexpected stop event %s lane %0d info %04h", kind_name(code), value[19:16], value[15:0]));
      end
      if (code == EV_RESUMED) stopped = 1'b0;
    endfunction

    // Numbers skipped without a LOST event to account for them
    function void check_numbers();
      if (missing_numbers != 0)
        bench_fail($sformatf("%0d event numbers skipped and not counted by a LOST event", missing_numbers));
      missing_numbers = 0;
    endfunction

    // First event at or after index from of one of the kinds (bit mask)
    function int find(int kinds, int lane_number, int from);
      for (int index = from < 0 ? 0 : from; index < word.size(); index++)
        if (((1 << kind(index)) & kinds) != 0 && (lane_number < 0 || lane_number == lane(index))) return index;
      return -1;
    endfunction

    function int find_cause(int event_kind, int event_cause, int from);
      for (int index = from < 0 ? 0 : from; index < word.size(); index++)
        if (kind(index) == event_kind && cause(index) == event_cause) return index;
      return -1;
    endfunction

    function int count(int kinds, int from);
      int total;
      total = 0;
      for (int index = from < 0 ? 0 : from; index < word.size(); index++)
        if (((1 << kind(index)) & kinds) != 0) total++;
      return total;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Configuration mirror, slot builders and the column scoreboard
  // ---------------------------------------------------------------------------
  localparam int SB_IDLE     = 0;
  localparam int SB_RESTORE  = 1;
  localparam int SB_READBACK = 2;
  localparam int SB_ANY      = 3;

  typedef struct {
    int         space;
    int         address;
    bit [255:0] data;
    int         chunks;
    bit         reject;
  } write_t;

  typedef bit [7:0] index_t [LANES];

  class sre_model;
    sre_link    link;

    lane_bits_t dict_mirror  [LANES][DICT_ENTRIES];
    lane_bits_t mask_mirror  [LANES][FORCE_ROWS];
    lane_bits_t value_mirror [LANES][FORCE_ROWS];
    bit [7:0]   map_mirror   [CHAIN_LENGTH];
    int         position;
    write_t     write_list   [LANES][$];

    int         mode;
    column_t    expect_queue [$];
    column_t    expected_cells [CHAIN_LENGTH];
    int         expected_head;
    int         expected_valid;
    longint     readback_shifts;
    longint     restore_shifts;
    longint     shift_cycles [$];
    int         mismatch_reports;

    // Set while a restore may end in a reported stop: wrong columns are
    // counted, and the caller judges them once the outcome is known.
    bit         count_mismatches;
    int         column_mismatches;

    function new(sre_link host_link);
      link             = host_link;
      position         = 0;
      mode             = SB_IDLE;
      expected_head    = 0;
      expected_valid   = 0;
      readback_shifts  = 0;
      restore_shifts   = 0;
      mismatch_reports = 0;
      count_mismatches  = 1'b0;
      column_mismatches = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Scoreboard
    // -------------------------------------------------------------------------
    function void set_mode(int new_mode);
      if (new_mode == SB_ANY) expected_valid = 0;
      mode = new_mode;
    endfunction

    function column_t expected_cell(int cell_position);
      return expected_cells[(expected_head + cell_position) % CHAIN_LENGTH];
    endfunction

    function void compare_column(logic [COLUMN_BITS-1:0] chain_out, column_t expected);
      bit [7:0] lanes;
      for (int lane = 0; lane < LANES; lane++)
        lanes[lane] = chain_out[lane*CHAIN_BITS +: CHAIN_BITS] !== expected[lane*CHAIN_BITS +: CHAIN_BITS];
      if (lanes != 0 && count_mismatches) begin
        column_mismatches++;
      end else if (lanes != 0) begin
        bench_fail($sformatf("restore column %0d (shift position %0d) wrong on lanes %b",
                             restore_shifts, restore_shifts % CHAIN_LENGTH, lanes));
        if (mismatch_reports < 4) begin
          mismatch_reports++;
          for (int lane = 0; lane < LANES; lane++)
            if (lanes[lane])
              $display("      lane %0d expected %032h got %032h", lane,
                       expected[lane*CHAIN_BITS +: CHAIN_BITS], chain_out[lane*CHAIN_BITS +: CHAIN_BITS]);
        end
      end
    endfunction

    // Called for every cycle with a shift on any lane
    function void on_shift(logic [COLUMN_BITS-1:0] chain_out, logic [LANES-1:0] chain_shift);
      column_t expected;
      if (mode == SB_ANY) begin
        expected_valid = 0;
        return;
      end
      if (chain_shift !== '1)
        bench_fail($sformatf("chain_shift %b: lanes shift apart", chain_shift));
      case (mode)
        SB_IDLE: bench_fail($sformatf("chain_shift %b with no column or readback due", chain_shift));
        SB_RESTORE: begin
          expected = expect_queue.pop_front();
          compare_column(chain_out, expected);
          expected_head                 = (expected_head + CHAIN_LENGTH - 1) % CHAIN_LENGTH;
          expected_cells[expected_head] = expected;
          if (expected_valid < CHAIN_LENGTH) expected_valid++;
          restore_shifts++;
          shift_cycles.push_back(bench_cycle);
          if (expect_queue.size() == 0) mode = SB_IDLE;
        end
        SB_READBACK: begin
          readback_shifts++;
          if (readback_shifts == READBACK_SHIFTS) mode = SB_IDLE;
        end
        default: ;
      endcase
    endfunction

    function int compare_array(sre_cells array, string what);
      int         mismatches;
      lane_bits_t expected;
      lane_bits_t actual;
      if (expected_valid < CHAIN_LENGTH) begin
        bench_fail($sformatf("%s: no complete restore to compare the array with", what));
        return -1;
      end
      mismatches = 0;
      for (int lane = 0; lane < LANES; lane++)
        for (int cell_position = 0; cell_position < CHAIN_LENGTH; cell_position++) begin
          expected = expected_cell(cell_position)[lane*CHAIN_BITS +: CHAIN_BITS];
          actual   = array.cell_bits(lane, cell_position);
          if (actual != expected) begin
            mismatches++;
            if (mismatches <= 4)
              $display("      cell %0d lane %0d expected %032h got %032h", cell_position, lane, expected, actual);
          end
        end
      if (mismatches > 0) bench_fail($sformatf("%s: %0d of 8192 array cells differ", what, mismatches));
      else bench_note($sformatf("%s: all 1048576 chain bits as expected", what));
      return mismatches;
    endfunction

    // Shifts per 1000 cycles over whole windows of shift_cycles
    function real window_rate(int first, int length, int windows);
      real shifts;
      real cycles;
      shifts = 0.0;
      cycles = 0.0;
      for (int window = 0; window < windows; window++) begin
        shifts += real'(length - 1);
        cycles += real'(shift_cycles[first + window*length + length - 1] - shift_cycles[first + window*length]);
      end
      return 1000.0 * shifts / cycles;
    endfunction

    // -------------------------------------------------------------------------
    // Configuration mirror
    // -------------------------------------------------------------------------
    function column_t force_merge(column_t raw, int shift_position);
      column_t    merged;
      bit [7:0]   entry;
      lane_bits_t mask;
      lane_bits_t value;
      merged = raw;
      entry  = map_mirror[shift_position % CHAIN_LENGTH];
      if (entry[7]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          mask  = mask_mirror[lane][entry[5:0]];
          value = value_mirror[lane][entry[5:0]];
          merged[lane*CHAIN_BITS +: CHAIN_BITS] = (raw[lane*CHAIN_BITS +: CHAIN_BITS] & ~mask) | (value & mask);
        end
      end
      return merged;
    endfunction

    function void apply_write(int lane, write_t write);
      case (write.space)
        SPACE_MAP:
          for (int entry = 0; entry < 8; entry++) map_mirror[8*write.address + entry] = write.data[8*entry +: 8];
        SPACE_DICT:
          dict_mirror[lane][write.address] = write.data[127:0];
        SPACE_FORCE: begin
          mask_mirror[lane][write.address]  = write.data[127:0];
          value_mirror[lane][write.address] = write.data[255:128];
        end
        default: ;
      endcase
    endfunction

    // -------------------------------------------------------------------------
    // Slot builders
    // -------------------------------------------------------------------------
    function void send(slot_t slot, int tag, bit glue);
      link.push(slot, tag, glue);
    endfunction

    function void queue_write(int lane, int space, int address, bit [255:0] data,
                              bit reject = 1'b0, int chunks = 0);
      write_t write;
      write.space   = space;
      write.address = address;
      write.data    = data;
      write.chunks  = chunks > 0 ? chunks : space_chunks(space);
      write.reject  = reject;
      write_list[lane].push_back(write);
    endfunction

    // No-op slots on one lane, so that later commits line up across lanes
    function void queue_pause(int lane, int slots);
      write_t write;
      write.space   = -1;
      write.address = 0;
      write.data    = '0;
      write.chunks  = slots;
      write.reject  = 1'b1;
      write_list[lane].push_back(write);
    endfunction

    // Lanes write in parallel. A word sends its chunks in a shuffled order,
    // commit chunk last; the mirror takes the word at its commit.
    function void flush_writes();
      write_t current [LANES];
      int     order   [LANES][16];
      int     step    [LANES];
      bit     busy    [LANES];
      bit     any;
      slot_t  slot;
      int     chunk;
      int     other;
      int     swap;
      for (int lane = 0; lane < LANES; lane++) busy[lane] = 1'b0;
      while (1) begin
        any = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          if (!busy[lane] && write_list[lane].size() > 0) begin
            current[lane] = write_list[lane].pop_front();
            for (int index = 0; index < current[lane].chunks; index++) order[lane][index] = index;
            for (int index = 0; index < current[lane].chunks - 1; index++) begin
              other              = index + random_below(current[lane].chunks - 1 - index);
              swap               = order[lane][index];
              order[lane][index] = order[lane][other];
              order[lane][other] = swap;
            end
            step[lane] = 0;
            busy[lane] = 1'b1;
          end
          any |= busy[lane];
        end
        if (!any) break;
        for (int lane = 0; lane < LANES; lane++) begin
          if (busy[lane] && current[lane].space >= 0) begin
            chunk      = order[lane][step[lane]];
            slot[lane] = config_block(4'(current[lane].space), 4'(chunk), 12'(current[lane].address),
                                      current[lane].data[32*chunk +: 32]);
          end else begin
            slot[lane] = noop_block();
          end
          if (busy[lane]) begin
            step[lane]++;
            if (step[lane] == current[lane].chunks) begin
              busy[lane] = 1'b0;
              if (!current[lane].reject) apply_write(lane, current[lane]);
            end
          end
        end
        send(slot, -1, 1'b0);
      end
    endfunction

    function void push_command(int code, int number = 0, int tag = -1, int lane = 0);
      slot_t slot;
      flush_writes();
      slot       = noop_slot();
      slot[lane] = config_block(4'(SPACE_GLOBAL), 4'd0, 12'd0, {16'h0, 8'(number), 4'h0, 4'(code)});
      send(slot, tag, 1'b0);
      if (code == CMD_RESTORE && lane == 0) position = 0;
    endfunction

    // A column is checked by the scoreboard when track is set
    function void push_dict_column(index_t index, int tag, bit track);
      slot_t   slot;
      column_t raw;
      for (int lane = 0; lane < LANES; lane++) begin
        slot[lane] = dict_block(index[lane]);
        raw[lane*CHAIN_BITS +: CHAIN_BITS] = dict_mirror[lane][index[lane]];
      end
      send(slot, tag, 1'b0);
      if (track) expect_queue.push_back(force_merge(raw, position));
      position++;
    endfunction

    function void push_literal_column(column_t raw, int tag, bit track);
      slot_t first;
      slot_t second;
      for (int lane = 0; lane < LANES; lane++) begin
        first[lane]  = data_block(raw[lane*CHAIN_BITS +: 64]);
        second[lane] = data_block(raw[lane*CHAIN_BITS + 64 +: 64]);
      end
      send(first, tag, 1'b1);
      send(second, -1, 1'b0);
      if (track) expect_queue.push_back(force_merge(raw, position));
      position++;
    endfunction

    function index_t random_index();
      index_t index;
      for (int lane = 0; lane < LANES; lane++) index[lane] = 8'(random64());
      return index;
    endfunction

    function column_t random_column();
      column_t raw;
      for (int part = 0; part < COLUMN_BITS / 64; part++) raw[64*part +: 64] = random64();
      return raw;
    endfunction

    // Restore command and its columns as one piece of the slot stream
    function void push_restore(bit literal, int columns, int tag_base, bit track);
      push_command(CMD_RESTORE, 0, tag_base - 1);
      if (track) set_mode(SB_RESTORE);
      for (int column = 0; column < columns; column++) begin
        if (literal) push_literal_column(random_column(), tag_base + column, track);
        else         push_dict_column(random_index(), tag_base + column, track);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Configuration loads
    // -------------------------------------------------------------------------
    function void queue_dictionaries();
      for (int lane = 0; lane < LANES; lane++)
        for (int entry = 0; entry < DICT_ENTRIES; entry++)
          queue_write(lane, SPACE_DICT, entry, {128'h0, random128()});
    endfunction

    // Sparse masks: about one bit in eight is forced
    function void queue_force_rows();
      lane_bits_t mask;
      bit [255:0] data;
      for (int lane = 0; lane < LANES; lane++)
        for (int row = 0; row < FORCE_ROWS; row++) begin
          mask       = sparse128();
          data       = random256();
          data[127:0] = mask;
          queue_write(lane, SPACE_FORCE, row, data);
        end
    endfunction

    function void queue_map(int valid_percent);
      bit [63:0] word;
      for (int address = 0; address < MAP_WORDS; address++) begin
        // Invalid entries carry stray row numbers, which the valid bit must gate
        for (int entry = 0; entry < 8; entry++) begin
          word[8*entry +: 8] = {2'b00, 6'(random_below(FORCE_ROWS))};
          if (random_below(100) < valid_percent) word[8*entry + 7] = 1'b1;
        end
        queue_write(0, SPACE_MAP, address, {192'h0, word});
      end
    endfunction

    function void load_everything(int valid_percent);
      queue_map(valid_percent);
      queue_force_rows();
      queue_dictionaries();
      flush_writes();
    endfunction

    // -------------------------------------------------------------------------
    // Signatures
    // -------------------------------------------------------------------------
    // Captures run from the oldest column (cell 1023) to the newest
    function bit [63:0] expected_signature(int lane);
      bit [63:0] signature;
      signature = '0;
      for (int capture = 0; capture < CHAIN_LENGTH; capture++)
        signature = misr_step(signature, expected_cell(CHAIN_LENGTH - 1 - capture)[lane*CHAIN_BITS +: CHAIN_BITS]);
      return signature;
    endfunction

    function void push_signatures(bit [7:0] corrupt);
      bit [63:0] signature;
      for (int lane = 0; lane < LANES; lane++) begin
        signature = expected_signature(lane);
        if (corrupt[lane]) signature[lane * 7] = ~signature[lane * 7];
        queue_write(lane, SPACE_LANE, 0, {192'h0, signature});
      end
      flush_writes();
    endfunction

  endclass

endpackage
