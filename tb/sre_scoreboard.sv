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
  // Expected status events
  // ---------------------------------------------------------------------------
  // One allowed form of an event word: kind, a mask of lanes, and a range
  // for each info byte. The low byte's range runs modulo 256, so that marker
  // numbers may wrap.
  class sre_form;
    int       kind;
    bit [7:0] lanes;
    bit [7:0] high_low;
    bit [7:0] high_high;
    bit [7:0] low_low;
    bit [7:0] low_high;

    function new(int event_kind, bit [7:0] lane_mask, bit [7:0] high_from, bit [7:0] high_to,
                 bit [7:0] low_from, bit [7:0] low_to);
      kind      = event_kind;
      lanes     = lane_mask;
      high_low  = high_from;
      high_high = high_to;
      low_low   = low_from;
      low_high  = low_to;
    endfunction

    function bit accepts(bit [31:0] value);
      if (int'(value[23:20]) != kind) return 1'b0;
      if (value[19] || !lanes[value[18:16]]) return 1'b0;
      if (value[15:8] < high_low || value[15:8] > high_high) return 1'b0;
      return 8'(value[7:0] - low_low) <= 8'(low_high - low_low);
    endfunction

    function string text();
      return $sformatf("%s lanes %b info %02h..%02h/%02h..%02h", kind_name(kind), lanes, high_low, high_high,
                       low_low, low_high);
    endfunction
  endclass

  // How the marker number of an expected ALIGNED is found once it arrives
  localparam int RULE_NONE       = 0;
  localparam int RULE_SLOT       = 1;
  localparam int RULE_TIME       = 2;
  localparam int RULE_AFTER_STOP = 3;
  localparam int RULE_LOST       = 4;
  localparam int RULE_MARKER     = 5;
  localparam int RULE_NUMBER     = 6;

  class sre_expected;
    sre_form forms [$];
    bit      optional;
    bit      waiting;
    int      chain;
    int      id;
    int      after_id;
    int      lost_before;
    int      rule;
    longint  rule_from;
    longint  rule_to;
    string   what;

    function new(string description);
      what        = description;
      optional    = 1'b0;
      waiting     = 1'b0;
      chain       = 0;
      after_id    = -1;
      lost_before = 0;
      rule        = RULE_NONE;
    endfunction

    function string text();
      string list;
      list = "";
      foreach (forms[index]) list = {list, index == 0 ? "" : " or ", forms[index].text()};
      return {what, ": ", list};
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

    // Events the next LOST must account for when more than 255 are lost,
    // or -1 to take the count from the skipped numbers
    int        lost_expected;

    // Event model: words still to be matched, expected events still open
    sre_link      link;
    sre_expected  pending      [$];
    int           open_words   [$];
    int           next_number;
    int           model_stop_number;
    bit           model_stop_seen;
    longint       model_stop_cycle;
    int           next_id;
    int           dropped_ids  [int];
    int           matched_count;

    function new();
      allow_stops   = 0;
      lost_expected = -1;
      next_id       = 0;
      matched_count = 0;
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
      model_reset();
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
        EV_ALIGNED:       unused = 16'hC000;
        default:          unused = 16'h0000;
      endcase
      if ((info & unused) != 0) bench_fail($sformatf("%s info %04h sets bits that the kind leaves 0", kind_name(code), info));
      if (!lane_used && lane_field != 0) bench_fail($sformatf("%s names lane %0d where no lane applies", kind_name(code), lane_field));
      if (code == EV_LANE_ERROR && info[1:0] == 0) bench_fail("LANE_ERROR with no overflow flag");
      if (code == EV_LANE_DOWN && info[3]) bench_fail($sformatf("LANE_DOWN of lane %0d shows the lane up", lane_field));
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
      open_words.push_back(word.size() - 1);
      $display("EVENT cycle %0d: number %0d %s lane %0d info %04h", bench_cycle, number, kind_name(code),
               value[19:16], value[15:0]);

      // A lost event keeps its number, so a gap must be matched by a LOST count
      if (number != expect_number) missing_numbers += (number - expect_number + 256) % 256;
      expect_number = (number + 1) % 256;
      if (code == EV_LOST) begin
        if (lost_expected >= 0) begin
          // The count stops at 255, while the numbers wrap at 256
          if (int'(value[15:8]) != (lost_expected > 255 ? 255 : lost_expected) || missing_numbers != lost_expected % 256)
            bench_fail($sformatf("LOST counts %0d events and the numbers skipped %0d, after %0d lost events",
                                 value[15:8], missing_numbers, lost_expected));
          lost_expected = -1;
        end else if (missing_numbers != value[15:8]) begin
          bench_fail($sformatf("LOST counts %0d events, the numbers skipped %0d", value[15:8], missing_numbers));
        end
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
      match_words();
    endfunction

    // -------------------------------------------------------------------------
    // Event model
    // -------------------------------------------------------------------------
    // Info bits 13:8 of ALIGNED: the lane skew measured at the alignment.
    // For a link skew of S blocks on the marker named it reads S - 2 to
    // S + 2 up to S = 25, and any value from 0 to 35 beyond, where the host
    // rules are broken (SRE Interface, section 5.2).
    function void aligned_skew_range(bit [7:0] number, output bit [7:0] low, output bit [7:0] high);
      int applied;
      applied = link.marker_skew(number);
      if (applied < 0) begin
        bench_note($sformatf("ALIGNED names marker %02h, which no lane sent lately", number));
        low  = 8'd1;
        high = 8'd0;
        return;
      end
      if (applied > 25) begin
        low  = 8'd0;
        high = 8'd35;
      end else begin
        low  = 8'(applied < 2 ? 0 : applied - 2);
        high = 8'(applied + 2);
      end
      bench_note($sformatf("ALIGNED on marker %02h: link skew %0d blocks, lane skew field %0d to %0d", number, applied,
                           low, high));
    endfunction

    function sre_expected add(string what, sre_form form, bit waiting = 1'b0, bit optional = 1'b0, int chain = 0);
      sre_expected entry;
      entry          = new(what);
      entry.waiting  = waiting;
      entry.optional = optional;
      entry.chain    = chain;
      entry.id       = next_id++;
      if (form != null) entry.forms.push_back(form);
      pending.push_back(entry);
      match_words();
      return entry;
    endfunction

    // The whole word of one event
    function sre_expected add_word(string what, int kind, int lane, bit [15:0] info, bit waiting = 1'b0);
      sre_form form;
      form = new(kind, 8'(1 << lane), info[15:8], info[15:8], info[7:0], info[7:0]);
      return add(what, form, waiting);
    endfunction

    // Forms added after the entry was made, before any word can match it
    function void add_form(sre_expected entry, int kind, bit [7:0] lanes, bit [7:0] high_low, bit [7:0] high_high,
                           bit [7:0] low_low, bit [7:0] low_high);
      sre_form form;
      form = new(kind, lanes, high_low, high_high, low_low, low_high);
      entry.forms.push_back(form);
      match_words();
    endfunction

    // ALIGNED after a stop raised by a slot: the marker named follows from
    // the distance k from the stop slot to the next marker slot and the
    // idles between them (SRE Interface, section 5.4). Slot numbers from
    // first to last give the union of the sets. A stop slot that holds a
    // marker on every lane leaves the distance aside, see resolve().
    function sre_expected add_aligned_slot(string what, int tag, int span = 0);
      sre_expected entry;
      entry           = add(what, null);
      entry.rule      = RULE_SLOT;
      entry.rule_from = tag;
      entry.rule_to   = span;
      return entry;
    endfunction

    // The stop raised by the first marker slot after a tagged slot, where a
    // lane one entry ahead or behind shows its copy one slot early or late
    function sre_expected add_aligned_marker(string what, int tag);
      sre_expected entry;
      entry           = add(what, null);
      entry.rule      = RULE_MARKER;
      entry.rule_from = tag;
      entry.rule_to   = 0;
      return entry;
    endfunction

    // ALIGNED after a lane event or a reset: M + 1 or M + 2, where M is the
    // first marker that every lane passes after the cause, known to lie
    // between two times
    function sre_expected add_aligned_time(string what, longint from_cycle, longint to_cycle,
                                           bit optional = 1'b0);
      sre_expected entry;
      entry           = add(what, null, 1'b0, optional);
      entry.rule      = RULE_TIME;
      entry.rule_from = from_cycle;
      entry.rule_to   = to_cycle;
      return entry;
    endfunction

    // As above, with the cause taken from the latest stop that was matched
    function sre_expected add_aligned_after_stop(string what, longint lead, longint trail, bit optional = 1'b0);
      sre_expected entry;
      entry           = add(what, null, 1'b0, optional);
      entry.rule      = RULE_AFTER_STOP;
      entry.rule_from = lead;
      entry.rule_to   = trail;
      return entry;
    endfunction

    // ALIGNED on a known marker number, for a case that sends its own markers
    function sre_expected add_aligned_number(string what, bit [7:0] number);
      sre_expected entry;
      entry           = add(what, null);
      entry.rule      = RULE_NUMBER;
      entry.rule_from = number;
      return entry;
    endfunction

    // LOST with its count, the latest stop number and the numbers skipped
    function sre_expected add_lost(string what, int lost, bit waiting = 1'b1);
      sre_expected entry;
      sre_form     form;
      form              = new(EV_LOST, 8'h01, 8'(lost > 255 ? 255 : lost), 8'(lost > 255 ? 255 : lost), 0, 0);
      entry             = add(what, null, waiting);
      entry.rule        = RULE_LOST;
      entry.lost_before = lost;
      entry.forms.push_back(form);
      return entry;
    endfunction

    // Marker numbers from the marker at index first plus low to the marker
    // at index last plus high
    function void marker_range(int first, int last, int low, int high, sre_form form);
      if (first < 0) first = link.marker_numbers.size() - 1;
      if (last < 0) last = link.marker_numbers.size() - 1;
      form.low_low  = link.marker_numbers[first] + 8'(low);
      form.low_high = link.marker_numbers[last] + 8'(high);
    endfunction

    // Core cycle of a time in femtoseconds
    function longint cycle_time(longint cycles);
      return longint'(real'(cycles) * sre_link::CORE_PERIOD_FS);
    endfunction

    function void resolve(sre_expected entry, bit [7:0] number);
      sre_form form;
      bit [7:0] skew_low;
      bit [7:0] skew_high;
      int       first = -1;
      int       last = -1;
      int       low;
      int       high;
      int       marker;
      longint   distance;
      longint   idles;
      longint   from_slot;
      longint   to_slot;
      bit [7:0] numbers [LANES];
      bit       carried;
      string    share;
      if (entry.rule == RULE_NONE) return;
      if (entry.rule == RULE_LOST) begin
        entry.forms[0].low_low  = 8'(model_stop_seen ? model_stop_number : 0);
        entry.forms[0].low_high = entry.forms[0].low_low;
        entry.rule              = RULE_NONE;
        return;
      end
      aligned_skew_range(number, skew_low, skew_high);
      form = new(EV_ALIGNED, 8'h01, skew_low, skew_high, 0, 0);
      if (entry.rule == RULE_MARKER) begin
        marker = link.marker_after_slot(link.slot_of_tag(int'(entry.rule_from)));
        if (marker < 0) return;
        from_slot = link.marker_slots[marker] - 1;
        to_slot   = link.marker_slots[marker];
      end else if (entry.rule == RULE_SLOT) begin
        from_slot = link.slot_of_tag(int'(entry.rule_from));
        to_slot   = from_slot + entry.rule_to;
        if (from_slot < 0) return;
      end
      case (entry.rule)
        RULE_SLOT, RULE_MARKER: begin
          low  = 3;
          high = 0;
          for (longint slot = from_slot; slot <= to_slot; slot++) begin
            marker = link.marker_after_slot(slot);
            if (marker < 0) continue;
            distance = link.marker_slots[marker] - slot;
            idles    = link.slot_edge(link.marker_slots[marker]) - link.slot_edge(slot) - distance;
            if (slot == from_slot) first = marker;
            last = marker;
            bench_note($sformatf("%s: marker %02h is %0d slots after slot %0d with %0d idles between", entry.what,
                                 link.marker_numbers[marker], distance, slot, idles));
            // A marker slot that stops (ALIGN_ERROR cause 2 or 3) can show
            // M's number already on some lanes, which then pass M unseen.
            // That gives M + 1 or M + 2 at any distance, and M + 2 when
            // every lane carries M's number.
            if (entry.rule == RULE_SLOT && link.slot_markers(slot, numbers)) begin
              carried = 1'b1;
              foreach (numbers[lane]) carried &= numbers[lane] == link.marker_numbers[marker];
              share = carried ? "all" : "not all";
              bench_note($sformatf("%s: stop slot %0d holds markers %p, %s with M's number", entry.what, slot,
                                   numbers, share));
              if (slot == from_slot) low = carried ? 2 : 1;
              high = 2;
            end else if (distance >= 10) begin
              if (slot == from_slot) low = 1;
              high = 1;
            end else if (distance >= 7 || idles > 0) begin
              if (slot == from_slot) low = 1;
              high = 2;
            end else begin
              if (slot == from_slot) low = 2;
              high = 2;
            end
          end
          marker_range(first, last, low, high, form);
        end
        RULE_TIME:
          marker_range(link.marker_after_time(cycle_time(entry.rule_from)),
                       link.marker_after_time(cycle_time(entry.rule_to)), 1, 2, form);
        RULE_AFTER_STOP:
          marker_range(link.marker_after_time(cycle_time(model_stop_cycle - entry.rule_from)),
                       link.marker_after_time(cycle_time(model_stop_cycle + entry.rule_to)), 1, 2, form);
        RULE_NUMBER: begin
          form.low_low  = 8'(entry.rule_from);
          form.low_high = 8'(entry.rule_from);
        end
        default: ;
      endcase
      entry.forms.delete();
      entry.forms.push_back(form);
      entry.rule = RULE_NONE;
    endfunction

    // An entry that follows another matches only once that one has matched,
    // and is dropped with it
    function bit can_match(int position);
      sre_expected entry;
      entry = pending[position];
      if (entry.after_id >= 0) begin
        if (dropped_ids.exists(entry.after_id)) return 1'b0;
        for (int other = 0; other < position; other++) if (pending[other].id == entry.after_id) return 1'b0;
      end
      for (int other = 0; other < position; other++) begin
        if (entry.waiting && pending[other].waiting && entry.chain != 0 && pending[other].chain == entry.chain)
          return 1'b0;
        if (!entry.waiting && !pending[other].waiting && !pending[other].optional) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Waiting events may pass slot events (section 5.3), so only slot
    // events keep their order against each other
    function void match_words();
      bit [31:0] value;
      int        found;
      int        expected;
      sre_expected entry;
      while (open_words.size() > 0) begin
        value = word[open_words[0]];
        found = -1;
        for (int position = 0; position < pending.size() && found < 0; position++) begin
          if (!can_match(position)) continue;
          if (value[23:20] == EV_ALIGNED || value[23:20] == EV_LOST) resolve(pending[position], value[7:0]);
          if (pending[position].rule != RULE_NONE) continue;
          foreach (pending[position].forms[index])
            if (pending[position].forms[index].accepts(value)) found = position;
        end
        if (found < 0) break;
        entry    = pending[found];
        expected = (next_number + entry.lost_before) % 256;
        if (int'(value[31:24]) != expected)
          bench_fail($sformatf("event model: %s word %08h numbered %0d, expected %0d", entry.what, value,
                               value[31:24], expected));
        next_number = (int'(value[31:24]) + 1) % 256;
        if (is_stop(value)) begin
          model_stop_number = value[31:24];
          model_stop_seen   = 1'b1;
          model_stop_cycle  = at[open_words[0]];
        end
        for (int position = found - 1; position >= 0; position--)
          if (!pending[position].waiting && pending[position].optional) begin
            dropped_ids[pending[position].id] = 1;
            pending.delete(position);
            found--;
          end
        pending.delete(found);
        open_words.pop_front();
        matched_count++;
        drop_orphans();
      end
    endfunction

    function void drop_orphans();
      for (int position = pending.size() - 1; position >= 0; position--)
        if (pending[position].after_id >= 0 && dropped_ids.exists(pending[position].after_id)) begin
          dropped_ids[pending[position].id] = 1;
          pending.delete(position);
        end
    endfunction

    // Every word seen so far must have matched and every event expected so
    // far must have come
    function void checkpoint(string where);
      match_words();
      foreach (open_words[index])
        bench_fail($sformatf("event model (%s): unexpected event %08h, %s lane %0d info %04h at cycle %0d, next expected %s",
                             where, word[open_words[index]], kind_name(kind(open_words[index])),
                             lane(open_words[index]), word[open_words[index]][15:0], at[open_words[index]],
                             pending.size() > 0 ? pending[0].text() : "none"));
      foreach (pending[index])
        if (!pending[index].optional)
          bench_fail($sformatf("event model (%s): missing event %s", where, pending[index].text()));
      if (open_words.size() > 0) next_number = (int'(word[open_words[open_words.size() - 1]][31:24]) + 1) % 256;
      open_words.delete();
      pending.delete();
    endfunction

    // A core reset empties the queue: waiting events not yet stored are
    // gone, and the numbers restart at 0
    function void model_reset();
      match_words();
      foreach (open_words[index])
        bench_fail($sformatf("event model (core reset): unexpected event %08h, %s lane %0d info %04h at cycle %0d",
                             word[open_words[index]], kind_name(kind(open_words[index])), lane(open_words[index]),
                             word[open_words[index]][15:0], at[open_words[index]]));
      foreach (pending[index])
        if (!pending[index].optional && !pending[index].waiting)
          bench_fail($sformatf("event model (core reset): missing event %s", pending[index].text()));
      open_words.delete();
      pending.delete();
      next_number       = 0;
      model_stop_number = 0;
      model_stop_seen   = 1'b0;
      model_stop_cycle  = 0;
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
    int         first_chunk  [LANES];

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
    // The first slot sent carries tag, so that a rejected write's slot can
    // be found in the stream
    function void flush_writes(int tag = -1);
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
            if (step[lane] == 0) first_chunk[lane] = chunk;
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
        send(slot, tag, 1'b0);
        tag = -1;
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

    // With a spread of S, lane K commits its high word K + S slots after the
    // slot that carries every lane's low word
    function void push_signatures(bit [7:0] corrupt, int spread = 0);
      bit [63:0] signature [LANES];
      slot_t     slot;
      for (int lane = 0; lane < LANES; lane++) begin
        signature[lane] = expected_signature(lane);
        if (corrupt[lane]) signature[lane][lane * 7] = ~signature[lane][lane * 7];
        if (spread == 0) queue_write(lane, SPACE_LANE, 0, {192'h0, signature[lane]});
      end
      flush_writes();
      if (spread > 0) begin
        for (int lane = 0; lane < LANES; lane++)
          slot[lane] = config_block(4'(SPACE_LANE), 4'd0, 12'd0, signature[lane][31:0]);
        send(slot, -1, 1'b0);
        for (int filler = 1; filler < spread; filler++) send(noop_slot(), -1, 1'b0);
        for (int step = 0; step < LANES; step++) begin
          slot       = noop_slot();
          slot[step] = config_block(4'(SPACE_LANE), 4'd1, 12'd0, signature[step][63:32]);
          send(slot, -1, 1'b0);
        end
      end
    endfunction

  endclass

endpackage
