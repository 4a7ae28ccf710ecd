diff -ru a/rtl/top/sre_top.sv b/rtl/top/sre_top.sv
--- a/rtl/top/sre_top.sv
+++ b/rtl/top/sre_top.sv
@@ -364,6 +364,7 @@
   logic [7:0]            marker_cause;
   logic [7:0]            marker_detail;
   logic                  marker_first;
+  logic [5:0]            aligned_skew;
   logic                  slot_stop;
   logic                  lane_stop;
   logic [LANES-1:0]      lane_down;
@@ -390,6 +391,7 @@
     .marker_cause     (marker_cause),
     .marker_detail    (marker_detail),
     .marker_first     (marker_first),
+    .aligned_skew     (aligned_skew),
     .slot_stop        (slot_stop),
     .lane_stop        (lane_stop),
     .lane_down        (lane_down),
@@ -543,6 +545,7 @@
     .marker_cause        (marker_cause),
     .marker_detail       (marker_detail),
     .marker_first        (marker_first),
+    .aligned_skew        (aligned_skew),
     .marker_accept       (marker_accept),
     .cfg_error           (cfg_error),
     .cfg_error_lane      (cfg_error_lane),
diff -ru a/rtl/top/top_align.sv b/rtl/top/top_align.sv
--- a/rtl/top/top_align.sv
+++ b/rtl/top/top_align.sv
@@ -23,6 +23,7 @@
   output logic [7:0]            marker_cause,
   output logic [7:0]            marker_detail,
   output logic                  marker_first,
+  output logic [5:0]            aligned_skew,
 
   input  logic                  slot_stop,
   output logic                  lane_stop,
@@ -249,6 +250,25 @@
   assign dsk_pop = (state_q == ALIGNED && &room) || (state_q == HUNT && &marker_q);
 
   // ---------------------------------------------------------------------------
+  // Lane skew at the aligning pop
+  // ---------------------------------------------------------------------------
+  // The hunt timer counts the cycles from the earliest lane's marker flag to
+  // the pop, which is the lanes' skew as the deskew buffers see it. The
+  // register keeps the ungated clock with a load enable, so that it needs no
+  // new branch in the clock tree.
+  logic [5:0] aligned_skew_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      aligned_skew_q <= '0;
+    end else if (first_pop) begin
+      aligned_skew_q <= timer_q;
+    end
+  end
+
+  assign aligned_skew = aligned_skew_q;
+
+  // ---------------------------------------------------------------------------
   // Slot tracking
   // ---------------------------------------------------------------------------
   // Slots popped before a stop are dropped on their way to stage 1, so the
diff -ru a/rtl/top/top_sequencer.sv b/rtl/top/top_sequencer.sv
--- a/rtl/top/top_sequencer.sv
+++ b/rtl/top/top_sequencer.sv
@@ -27,6 +27,7 @@
   input  logic [7:0]       marker_cause,
   input  logic [7:0]       marker_detail,
   input  logic             marker_first,
+  input  logic [5:0]       aligned_skew,
   output logic             marker_accept,
 
   input  logic             cfg_error,
@@ -379,10 +380,18 @@
     end
   end
 
+  // The lane skew joins the ALIGNED word behind the event register, so the
+  // slot evaluation ahead of it is unchanged.
+  logic       event_aligned;
+  logic [5:0] event_skew;
+
+  assign event_aligned = event_valid_q && event_kind_q == KIND_ALIGNED;
+  assign event_skew    = event_aligned ? aligned_skew : 6'd0;
+
   assign event_valid = event_valid_q;
   assign event_kind  = event_kind_q;
   assign event_lane  = event_lane_q;
-  assign event_info  = event_info_q;
+  assign event_info  = {event_info_q[15:14], event_info_q[13:8] | event_skew, event_info_q[7:0]};
   assign event_stop  = event_stop_q;
 
 endmodule
