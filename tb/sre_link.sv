// ============================================================================
// sre_link.sv   Host lane transmitters: slot schedule, scrambler, slip
// ============================================================================

`timescale 1ns/1fs

package sre_link_pkg;
  import sre_tb_pkg::*;

  class sre_link;

    localparam real CORE_PERIOD_FS  = 941176.0;
    localparam int  RING            = 4096;
    localparam int  HOST_IDLE_EVERY = 499;

    // -------------------------------------------------------------------------
    // Lane settings
    // -------------------------------------------------------------------------
    int        ppm          [LANES];
    longint    phase_fs     [LANES];
    int        skew_blocks  [LANES];
    int        slip         [LANES];
    bit [57:0] scrambler    [LANES];
    real       period_fs    [LANES];
    longint    delay_fs     [LANES];
    int        reference_lane;
    bit        markers_on;
    int        marker_interval;

    // -------------------------------------------------------------------------
    // Slot stream
    // -------------------------------------------------------------------------
    block_t    ring         [RING][LANES];
    int        ring_tag     [RING];
    longint    generated;
    slot_t     pending_slot [$];
    int        pending_tag  [$];
    bit        pending_glue [$];
    int        since_marker;
    bit [7:0]  marker_number;
    bit        glue_open;
    longint    tag_index    [int];
    longint    markers_sent;

    // Marker slots in sending order, with the latest lane's send time
    longint    marker_slots   [$];
    bit [7:0]  marker_numbers [$];
    longint    marker_last_fs [$];
    int        marker_lanes   [$];
    int        marker_of_slot [longint];

    // Lane-to-lane skew of the slots sent while skew_measure is set
    longint    sent_fs      [RING][LANES];
    int        sent_skew    [RING][LANES];
    int        sent_count   [RING];
    bit        skew_measure;
    longint    skew_max_fs;
    longint    skew_min_fs;

    // -------------------------------------------------------------------------
    // Transmitter state and injected faults
    // -------------------------------------------------------------------------
    longint    next_slot    [LANES];
    bit [65:0] previous_line[LANES];
    block_t    last_block   [LANES];
    bit        repeat_next  [LANES];
    int        drop_tag     [LANES];
    int        extra_tag    [LANES];
    int        bad_tag      [LANES];
    int        bad_length   [LANES];
    int        bad_left     [LANES];
    int        bad_marker   [LANES];
    longint    blocks_sent  [LANES];
    longint    idles_sent   [LANES];
    bit [65:0] line_out     [LANES];

    function new();
      for (int lane = 0; lane < LANES; lane++) begin
        ppm[lane]           = 0;
        phase_fs[lane]      = 1000;
        skew_blocks[lane]   = 0;
        slip[lane]          = 1;
        scrambler[lane]     = 58'h1;
        period_fs[lane]     = CORE_PERIOD_FS;
        delay_fs[lane]      = 0;
        next_slot[lane]     = 0;
        previous_line[lane] = '0;
        line_out[lane]      = '0;
        last_block[lane]    = idle_block();
        repeat_next[lane]   = 1'b0;
        drop_tag[lane]      = -1;
        extra_tag[lane]     = -1;
        bad_tag[lane]       = -1;
        bad_length[lane]    = 0;
        bad_left[lane]      = 0;
        bad_marker[lane]    = -1;
        blocks_sent[lane]   = 0;
        idles_sent[lane]    = 0;
      end
      for (int index = 0; index < RING; index++) ring_tag[index] = -1;
      reference_lane  = 0;
      markers_on      = 1'b1;
      marker_interval = 500;
      generated       = 0;
      since_marker    = 0;
      marker_number   = 8'h00;
      glue_open       = 1'b0;
      markers_sent    = 0;
      skew_measure    = 1'b0;
      skew_max_fs     = 0;
      skew_min_fs     = 64'h7FFF_FFFF_FFFF_FFFF;
      for (int index = 0; index < RING; index++) sent_count[index] = 0;
    endfunction

    function void set_lane(int lane, int lane_ppm, int skew, int slip_bits);
      ppm[lane]         = lane_ppm;
      skew_blocks[lane] = skew;
      slip[lane]        = slip_bits;
      phase_fs[lane]    = 1000 + longint'(random_below(941176));
      scrambler[lane]   = 58'(random64());
      if (scrambler[lane] == 0) scrambler[lane] = 58'h2AA;
    endfunction

    // Periods, the slowest lane as reference, and the delay for each skew
    function void finish_setup();
      int slowest;
      slowest        = ppm[0];
      reference_lane = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        period_fs[lane] = CORE_PERIOD_FS / (1.0 + real'(ppm[lane]) * 1.0e-6);
        if (ppm[lane] < slowest) begin
          slowest        = ppm[lane];
          reference_lane = lane;
        end
      end
      marker_number = 8'(random64());
      for (int lane = 0; lane < LANES; lane++) set_skew(lane, skew_blocks[lane]);
    endfunction

    // A lane with skew S sends block j more than S-1 and at most S core
    // periods after the reference lane sends it.
    function void set_skew(int lane, int skew);
      skew_blocks[lane] = skew;
      if (skew == 0) delay_fs[lane] = 0;
      else delay_fs[lane] = longint'(real'(skew) * CORE_PERIOD_FS - period_fs[lane]) + 1;
    endfunction

    function longint rise_time(int lane, longint edge_number);
      return phase_fs[lane] + longint'(real'(edge_number) * period_fs[lane]);
    endfunction

    function longint fall_time(int lane, longint edge_number);
      return phase_fs[lane] + longint'((real'(edge_number) + 0.5) * period_fs[lane]);
    endfunction

    // One host idle after every 499 slots on the reference lane
    function longint slot_edge(longint slot_number);
      return slot_number + slot_number / longint'(HOST_IDLE_EVERY);
    endfunction

    function longint slot_due(int lane, longint slot_number);
      return rise_time(reference_lane, slot_edge(slot_number)) + delay_fs[lane];
    endfunction

    // -------------------------------------------------------------------------
    // Slots to send
    // -------------------------------------------------------------------------
    function void push(slot_t slot, int tag, bit glue);
      pending_slot.push_back(slot);
      pending_tag.push_back(tag);
      pending_glue.push_back(glue);
    endfunction

    function int pending_count();
      return pending_slot.size();
    endfunction

    function longint slot_of_tag(int tag);
      if (tag_index.exists(tag)) return tag_index[tag];
      return -1;
    endfunction

    function bit tag_sent(int tag, int lane);
      longint slot_number;
      slot_number = slot_of_tag(tag);
      return slot_number >= 0 && next_slot[lane] > slot_number;
    endfunction

    // Slots are built when the first lane needs one. A marker slot goes
    // between items, never between the halves of a literal column.
    function void build_slots(longint slot_number);
      slot_t slot;
      int    tag;
      while (generated <= slot_number) begin
        tag = -1;
        if (markers_on && since_marker >= marker_interval - 1 && !glue_open) begin
          slot          = marker_slot(marker_number);
          marker_of_slot[generated] = marker_slots.size();
          marker_slots.push_back(generated);
          marker_numbers.push_back(marker_number);
          marker_last_fs.push_back(0);
          marker_lanes.push_back(0);
          marker_number = marker_number + 8'd1;
          since_marker  = 0;
          markers_sent++;
        end else begin
          if (pending_slot.size() > 0) begin
            slot      = pending_slot.pop_front();
            tag       = pending_tag.pop_front();
            glue_open = pending_glue.pop_front();
          end else begin
            slot      = idle_slot();
            glue_open = 1'b0;
          end
          since_marker++;
        end
        for (int lane = 0; lane < LANES; lane++) ring[int'(generated % longint'(RING))][lane] = slot[lane];
        sent_count[int'(generated % longint'(RING))] = 0;
        ring_tag[int'(generated % longint'(RING))] = tag;
        if (tag >= 0) tag_index[tag] = generated;
        generated++;
      end
    endfunction

    function void note_sent(int index, int lane, longint rise_fs);
      longint first;
      longint last;
      sent_fs[index][lane]   = rise_fs;
      sent_skew[index][lane] = skew_blocks[lane];
      sent_count[index]++;
      if (sent_count[index] == LANES && skew_measure) begin
        first = sent_fs[index][0];
        last  = sent_fs[index][0];
        for (int other = 1; other < LANES; other++) begin
          if (sent_fs[index][other] < first) first = sent_fs[index][other];
          if (sent_fs[index][other] > last)  last  = sent_fs[index][other];
        end
        if (last - first > skew_max_fs) skew_max_fs = last - first;
        if (last - first < skew_min_fs) skew_min_fs = last - first;
      end
    endfunction

    // First marker slot after a slot, or -1 if none is built yet
    function int marker_after_slot(longint slot_number);
      for (int index = 0; index < marker_slots.size(); index++)
        if (marker_slots[index] > slot_number) return index;
      return -1;
    endfunction

    // First marker whose last copy leaves after a time, counting a marker
    // that some lane has still to send
    function int marker_after_time(longint time_fs);
      for (int index = 0; index < marker_slots.size(); index++)
        if (marker_lanes[index] < LANES || marker_last_fs[index] > time_fs) return index;
      return -1;
    endfunction

    // Marker numbers of a slot that holds a marker on every lane, for a
    // slot still in the ring
    function bit slot_markers(longint slot_number, output bit [7:0] numbers [LANES]);
      block_t block;
      if (slot_number < 0 || slot_number >= generated || generated - slot_number > longint'(RING)) begin
        bench_fail($sformatf("slot %0d is no longer in the host ring", slot_number));
        return 1'b0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        block         = ring[int'(slot_number % longint'(RING))][lane];
        numbers[lane] = block[17:10];
        if (block[1:0] != HEADER_CONTROL || block[9:2] != TYPE_MARKER) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Lane skew in blocks at the last slot that every lane has sent and
    // that holds marker number on every lane, largest less smallest, or -1
    // when no such slot is left in the ring. Each lane counts with its skew
    // setting when it sent the slot. A lane with skew S sends within S core
    // periods of the reference lane's schedule (one period for S = 0), so a
    // longer delay marks a lane still gaining on a reduced skew, which
    // counts with the whole blocks of the delay it has.
    function int marker_skew(bit [7:0] number);
      longint last;
      real    delay;
      int     index;
      int     blocks;
      int     most;
      int     least;
      bit     same;
      bit [7:0] numbers [LANES];
      last = generated - 1;
      for (int lane = 0; lane < LANES; lane++) if (next_slot[lane] - 1 < last) last = next_slot[lane] - 1;
      for (longint slot_number = last; slot_number >= 0 && generated - slot_number <= longint'(RING); slot_number--) begin
        if (!slot_markers(slot_number, numbers)) continue;
        same = 1'b1;
        foreach (numbers[lane]) same &= numbers[lane] == number;
        if (!same) continue;
        index = int'(slot_number % longint'(RING));
        most  = -1000;
        least = 1000;
        for (int lane = 0; lane < LANES; lane++) begin
          delay  = real'(sent_fs[index][lane] - rise_time(reference_lane, slot_edge(slot_number))) / CORE_PERIOD_FS;
          blocks = sent_skew[index][lane];
          if (delay > real'(blocks > 0 ? blocks : 1) + 0.001) blocks = int'($ceil(delay - 0.001));
          if (blocks > most) most = blocks;
          if (blocks < least) least = blocks;
        end
        return most - least;
      end
      return -1;
    endfunction

    function real skew_blocks_max();
      return real'(skew_max_fs) / CORE_PERIOD_FS;
    endfunction

    function real skew_blocks_min();
      return real'(skew_min_fs) / CORE_PERIOD_FS;
    endfunction

    // -------------------------------------------------------------------------
    // One PHY word of a lane at its rising edge, left in line_out
    // -------------------------------------------------------------------------
    function void transmit(int lane, longint rise_fs);
      block_t    block;
      bit [1:0]  header;
      bit [63:0] payload;
      longint    slot_number;
      int        tag;
      if (repeat_next[lane]) begin
        block             = last_block[lane];
        repeat_next[lane] = 1'b0;
      end else if (rise_fs >= slot_due(lane, next_slot[lane])) begin
        slot_number = next_slot[lane];
        if (slot_number >= generated) build_slots(slot_number);
        if (generated - slot_number > longint'(RING))
          bench_fail($sformatf("host lane %0d fell %0d slots behind", lane, generated - slot_number));
        block = ring[int'(slot_number % longint'(RING))][lane];
        tag   = ring_tag[int'(slot_number % longint'(RING))];
        note_sent(int'(slot_number % longint'(RING)), lane, rise_fs);
        if (marker_of_slot.exists(slot_number)) begin
          marker_lanes[marker_of_slot[slot_number]]++;
          if (rise_fs > marker_last_fs[marker_of_slot[slot_number]]) marker_last_fs[marker_of_slot[slot_number]] = rise_fs;
        end
        next_slot[lane]++;
        if (tag >= 0 && tag == drop_tag[lane]) begin
          block          = idle_block();
          drop_tag[lane] = -1;
        end else if (tag >= 0 && tag == extra_tag[lane]) begin
          repeat_next[lane] = 1'b1;
          extra_tag[lane]   = -1;
        end
        if (tag >= 0 && tag == bad_tag[lane]) begin
          bad_left[lane] = bad_length[lane];
          bad_tag[lane]  = -1;
        end
        if (block[1:0] == HEADER_CONTROL && block[9:2] == TYPE_MARKER && int'(block[17:10]) == bad_marker[lane]) begin
          bad_left[lane]   = 1;
          bad_marker[lane] = -1;
        end
        last_block[lane] = block;
      end else begin
        block = idle_block();
      end

      blocks_sent[lane]++;
      if (is_idle(block)) idles_sent[lane]++;

      payload = scramble(scrambler[lane], block[65:2]);
      header  = block[1:0];
      if (bad_left[lane] > 0) begin
        header = bad_left[lane][0] ? 2'b11 : 2'b00;
        bad_left[lane]--;
      end
      line_out[lane]      = slip_word({payload, header}, previous_line[lane], slip[lane]);
      previous_line[lane] = {payload, header};
    endfunction

  endclass

endpackage
