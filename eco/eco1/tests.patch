diff -ruN a/tb/sre_link.sv b/tb/sre_link.sv
--- a/tb/sre_link.sv
+++ b/tb/sre_link.sv
@@ -51,6 +51,7 @@
 
     // Lane-to-lane skew of the slots sent while skew_measure is set
     longint    sent_fs      [RING][LANES];
+    int        sent_skew    [RING][LANES];
     int        sent_count   [RING];
     bit        skew_measure;
     longint    skew_max_fs;
@@ -222,7 +223,8 @@
     function void note_sent(int index, int lane, longint rise_fs);
       longint first;
       longint last;
-      sent_fs[index][lane] = rise_fs;
+      sent_fs[index][lane]   = rise_fs;
+      sent_skew[index][lane] = skew_blocks[lane];
       sent_count[index]++;
       if (sent_count[index] == LANES && skew_measure) begin
         first = sent_fs[index][0];
@@ -267,6 +269,44 @@
       return 1'b1;
     endfunction
 
+    // Lane skew in blocks at the last slot that every lane has sent and
+    // that holds marker number on every lane, largest less smallest, or -1
+    // when no such slot is left in the ring. Each lane counts with its skew
+    // setting when it sent the slot. A lane with skew S sends within S core
+    // periods of the reference lane's schedule (one period for S = 0), so a
+    // longer delay marks a lane still gaining on a reduced skew, which
+    // counts with the whole blocks of the delay it has.
+    function int marker_skew(bit [7:0] number);
+      longint last;
+      real    delay;
+      int     index;
+      int     blocks;
+      int     most;
+      int     least;
+      bit     same;
+      bit [7:0] numbers [LANES];
+      last = generated - 1;
+      for (int lane = 0; lane < LANES; lane++) if (next_slot[lane] - 1 < last) last = next_slot[lane] - 1;
+      for (longint slot_number = last; slot_number >= 0 && generated - slot_number <= longint'(RING); slot_number--) begin
+        if (!slot_markers(slot_number, numbers)) continue;
+        same = 1'b1;
+        foreach (numbers[lane]) same &= numbers[lane] == number;
+        if (!same) continue;
+        index = int'(slot_number % longint'(RING));
+        most  = -1000;
+        least = 1000;
+        for (int lane = 0; lane < LANES; lane++) begin
+          delay  = real'(sent_fs[index][lane] - rise_time(reference_lane, slot_edge(slot_number))) / CORE_PERIOD_FS;
+          blocks = sent_skew[index][lane];
+          if (delay > real'(blocks > 0 ? blocks : 1) + 0.001) blocks = int'($ceil(delay - 0.001));
+          if (blocks > most) most = blocks;
+          if (blocks < least) least = blocks;
+        end
+        return most - least;
+      end
+      return -1;
+    endfunction
+
     function real skew_blocks_max();
       return real'(skew_max_fs) / CORE_PERIOD_FS;
     endfunction
diff -ruN a/tb/sre_scoreboard.sv b/tb/sre_scoreboard.sv
--- a/tb/sre_scoreboard.sv
+++ b/tb/sre_scoreboard.sv
@@ -84,6 +84,7 @@
   localparam int RULE_AFTER_STOP = 3;
   localparam int RULE_LOST       = 4;
   localparam int RULE_MARKER     = 5;
+  localparam int RULE_NUMBER     = 6;
 
   class sre_expected;
     sre_form forms [$];
@@ -204,7 +205,7 @@
         EV_LANE_DOWN:     unused = 16'hFFF0;
         EV_LANE_ERROR:    unused = 16'hFFFC;
         EV_RESUMED:       unused = 16'hFF00;
-        EV_ALIGNED:       unused = 16'hFF00;
+        EV_ALIGNED:       unused = 16'hC000;
         default:          unused = 16'h0000;
       endcase
       if ((info & unused) != 0) bench_fail($sformatf("%s info %04h sets bits that the kind leaves 0", kind_name(code), info));
@@ -263,11 +264,28 @@
     // -------------------------------------------------------------------------
     // Event model
     // -------------------------------------------------------------------------
-    // Info bits 15:8 of ALIGNED: the lane skew measured at the alignment,
-    // held at 0 until the design reports it
-    function void aligned_skew_range(output bit [7:0] low, output bit [7:0] high);
-      low  = 8'd0;
-      high = 8'd0;
+    // Info bits 13:8 of ALIGNED: the lane skew measured at the alignment.
+    // For a link skew of S blocks on the marker named it reads S - 2 to
+    // S + 2 up to S = 25, and any value from 0 to 35 beyond, where the host
+    // rules are broken (SRE Interface, section 5.2).
+    function void aligned_skew_range(bit [7:0] number, output bit [7:0] low, output bit [7:0] high);
+      int applied;
+      applied = link.marker_skew(number);
+      if (applied < 0) begin
+        bench_note($sformatf("ALIGNED names marker %02h, which no lane sent lately", number));
+        low  = 8'd1;
+        high = 8'd0;
+        return;
+      end
+      if (applied > 25) begin
+        low  = 8'd0;
+        high = 8'd35;
+      end else begin
+        low  = 8'(applied < 2 ? 0 : applied - 2);
+        high = 8'(applied + 2);
+      end
+      bench_note($sformatf("ALIGNED on marker %02h: link skew %0d blocks, lane skew field %0d to %0d", number, applied,
+                           low, high));
     endfunction
 
     function sre_expected add(string what, sre_form form, bit waiting = 1'b0, bit optional = 1'b0, int chain = 0);
@@ -347,6 +365,15 @@
       return entry;
     endfunction
 
+    // ALIGNED on a known marker number, for a case that sends its own markers
+    function sre_expected add_aligned_number(string what, bit [7:0] number);
+      sre_expected entry;
+      entry           = add(what, null);
+      entry.rule      = RULE_NUMBER;
+      entry.rule_from = number;
+      return entry;
+    endfunction
+
     // LOST with its count, the latest stop number and the numbers skipped
     function sre_expected add_lost(string what, int lost, bit waiting = 1'b1);
       sre_expected entry;
@@ -373,7 +400,7 @@
       return longint'(real'(cycles) * sre_link::CORE_PERIOD_FS);
     endfunction
 
-    function void resolve(sre_expected entry);
+    function void resolve(sre_expected entry, bit [7:0] number);
       sre_form form;
       bit [7:0] skew_low;
       bit [7:0] skew_high;
@@ -396,7 +423,7 @@
         entry.rule              = RULE_NONE;
         return;
       end
-      aligned_skew_range(skew_low, skew_high);
+      aligned_skew_range(number, skew_low, skew_high);
       form = new(EV_ALIGNED, 8'h01, skew_low, skew_high, 0, 0);
       if (entry.rule == RULE_MARKER) begin
         marker = link.marker_after_slot(link.slot_of_tag(int'(entry.rule_from)));
@@ -452,6 +479,10 @@
         RULE_AFTER_STOP:
           marker_range(link.marker_after_time(cycle_time(model_stop_cycle - entry.rule_from)),
                        link.marker_after_time(cycle_time(model_stop_cycle + entry.rule_to)), 1, 2, form);
+        RULE_NUMBER: begin
+          form.low_low  = 8'(entry.rule_from);
+          form.low_high = 8'(entry.rule_from);
+        end
         default: ;
       endcase
       entry.forms.delete();
@@ -488,7 +519,7 @@
         found = -1;
         for (int position = 0; position < pending.size() && found < 0; position++) begin
           if (!can_match(position)) continue;
-          if (value[23:20] == EV_ALIGNED || value[23:20] == EV_LOST) resolve(pending[position]);
+          if (value[23:20] == EV_ALIGNED || value[23:20] == EV_LOST) resolve(pending[position], value[7:0]);
           if (pending[position].rule != RULE_NONE) continue;
           foreach (pending[position].forms[index])
             if (pending[position].forms[index].accepts(value)) found = position;
diff -ruN a/tb/sre_tb.sv b/tb/sre_tb.sv
--- a/tb/sre_tb.sv
+++ b/tb/sre_tb.sv
@@ -907,12 +907,38 @@
   // ---------------------------------------------------------------------------
   // Test: acceptance skew and clock offsets
   // ---------------------------------------------------------------------------
+  // Lane skew field of the first ALIGNED from index from on, for a link
+  // meant to apply a skew of blocks to its marker
+  function automatic void check_skew_field(int from, int blocks, string what);
+    int found;
+    int low;
+    int high;
+    int applied;
+    found = events.find(1 << EV_ALIGNED, -1, from);
+    if (found < 0) begin
+      bench_fail($sformatf("%s: no ALIGNED to read the lane skew from", what));
+      return;
+    end
+    low     = blocks < 2 ? 0 : blocks - 2;
+    high    = blocks + 2;
+    applied = link.marker_skew(events.word[found][7:0]);
+    bench_note($sformatf("%s: ALIGNED on marker %02h reads lane skew %0d, link skew %0d blocks", what,
+                         events.word[found][7:0], events.word[found][13:8], applied));
+    if (applied != blocks)
+      bench_fail($sformatf("%s: the link applied %0d blocks of skew, not %0d", what, applied, blocks));
+    if (int'(events.word[found][13:8]) < low || int'(events.word[found][13:8]) > high)
+      bench_fail($sformatf("%s: ALIGNED reads lane skew %0d, expected %0d to %0d", what, events.word[found][13:8],
+                           low, high));
+  endfunction
+
   task automatic test_skew();
     int     deleted  [LANES];
     int     inserted [LANES];
+    int     start;
     longint settle_start;
     watchdog_cycles = 70000;
     power_up();
+    check_skew_field(0, deskew_depth - 4, "power-up at the acceptance skew");
     report_counters(deleted, inserted);
     check_idle_counts(deleted, inserted, cycle, 3, -1, "start-up");
 
@@ -936,6 +962,14 @@
       bench_fail($sformatf("host skew reached %0.3f blocks, not the %0d intended", link.skew_blocks_max(), deskew_depth - 4));
     readback(8'h00, "skewed readback");
     report_counters(deleted, inserted);
+
+    // A stop on an otherwise idle link: the host sends only idle slots
+    // around the aligning marker, and the field still gives the skew
+    while (link.pending_count() > 0) @(posedge core_clk);
+    run_cycles(200);
+    start = events.size();
+    bad_type_case(8'h01, 8'h70, "an unknown control type ahead of idle slots");
+    check_skew_field(start, deskew_depth - 4, "realignment on idle slots at the acceptance skew");
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2015,6 +2049,11 @@
     recover("overflow flag check");
   endtask
 
+  // Bits 13:8 of an ALIGNED word, which a case from the model leaves at 0
+  function automatic bit [31:0] skew_field(bit [31:0] word);
+    return word[23:20] == EV_ALIGNED ? 32'h0000_3F00 : 32'h0;
+  endfunction
+
   task automatic test_model_case();
     int    lines;
     int    expected_events;
@@ -2051,10 +2090,14 @@
     monitor_on  = 1'b1;
     first_event = events.size();
 
-    // The case's own words, numbers included
+    // The case's own words, numbers included. The lane skew of ALIGNED
+    // follows the bench's skew, so it is checked against the link.
     for (int item = 0; item < expected_events; item++) begin
-      entry = events.add_word($sformatf("model case event %0d", item), case_events[item][23:20],
-                              case_events[item][19:16], case_events[item][15:0]);
+      if (case_events[item][23:20] == EV_ALIGNED)
+        entry = events.add_aligned_number($sformatf("model case event %0d", item), case_events[item][7:0]);
+      else
+        entry = events.add_word($sformatf("model case event %0d", item), case_events[item][23:20],
+                                case_events[item][19:16], case_events[item][15:0]);
       entry.lost_before = (int'(case_events[item][31:24]) - (item == 0 ? 0 : int'(case_events[item - 1][31:24]) + 1) + 256) % 256;
     end
     run_cycles(1500);
@@ -2068,7 +2111,7 @@
     if (events.size() - first_event != expected_events)
       bench_fail($sformatf("model case: %0d events, the model gives %0d", events.size() - first_event, expected_events));
     for (int item = 0; item < expected_events && first_event + item < events.size(); item++)
-      if (events.word[first_event + item] != case_events[item])
+      if ((events.word[first_event + item] & ~skew_field(case_events[item])) != case_events[item])
         bench_fail($sformatf("model case: event %0d is %08h, the model gives %08h", item,
                              events.word[first_event + item], case_events[item]));
     mismatches = 0;
@@ -2213,6 +2256,7 @@
 
   // On a configured, idle link after power-up
   task automatic test_stop_marker();
+    int start;
     watchdog_cycles = cycle + 40000;
 
     // Every lane passes M inside the window, ALIGNED on M + 2
@@ -2221,6 +2265,14 @@
     // M after the window, ALIGNED on M + 1
     stop_marker_trial(12, 1, 500000, 0);
 
+    // Every lane one block late, so the link has no skew. A lane that
+    // gains delay takes it at once.
+    for (int lane = 0; lane < LANES; lane++) link.set_skew(lane, 1);
+    run_cycles(100);
+    start = events.size();
+    stop_marker_trial(12, 1, 700000, 0);
+    check_skew_field(start, 0, "stop on a link without skew");
+
     model.push_restore(1'b1, CHAIN_LENGTH, 600000, 1'b1);
     finish_restores(1, "restore after the stops next to a marker");
     readback(8'h00, "readback after the stops next to a marker");
