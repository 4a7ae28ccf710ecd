.. ============================================================================
.. design_review.rst   Findings of the design reviews and their fixes
.. ============================================================================

=================
SRE Design Review
=================

Before design work the architecture plan was reviewed independently of its
authors, with only the requirements and the plan at hand. The review worked
concrete cases through the plan step by step and kept only faults that it
could show with a failing case. The plan was then fixed as below, and no
requirement was eased. Sections cited are those of the SRE Host-Link Restore
Engine Specification.

In the state column, built means that the fix is in the RTL, the testbench
or the layout, and open names what still fails. The results of the covering
runs are kept in the run records.

1. First review
===============

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 7

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - R1
     - high
     - 20 blocks of skew at a depth of 24, with the early lane at -100 ppm
       and the late lane at +100 ppm. The early lane's deskew buffer needed
       the skew, a pop loop of three cycles and an elastic level spread of 2
       to 8, that is 25 to 31 entries, so blocks were lost and the readback
       was wrong.
     - The four spare entries are allotted, two to a two-cycle pop loop
       (decision from registered counts with the pop in flight, pop register
       in the partition) and two to an elastic band set by one set point
       with one entry of hysteresis. A nearly full deskew buffer stops its
       elastic read side. The depth is derived in section 7.3.
     - Alignment model at this worst case. Skew run at depth minus 4, early
       lane slow and late lane fast, asserting that no buffer overflows.
     - built, shares revised in section 7.3
   * - R2
     - high
     - The acceptance run could not show 100 ppm. A core period of 0.941 ns
       is 187 ppm fast, so no lane was faster than the core. 100 ppm of
       941 ps is 0.094 ps, lost at a 1 ps timescale, and a short restore
       never reached a watermark.
     - The testbench runs ``core_clk`` at 0.941176 ns and the rx clocks at
       +100 and -100 ppm from it with femtosecond resolution, and starts the
       restore after all elastic buffers have reached their band. The
       constraints keep 0.941 ns.
     - Skew run, asserting that idles were deleted and inserted during it.
     - built
   * - R3
     - high
     - A core reset alone cleared the elastic read pointer and kept the
       write pointer. With write 9 and read 7 the read side replayed entries
       0 to 6, and with write 21 and read 19 the level read 21 of 16 and the
       watermarks stopped working.
     - Either reset clears both pointers through the reset-busy handshake,
       and both busy flags fall only after both sides are out of reset and
       have seen each other's acknowledge (FIFO Generator usage guide,
       sections 9.1 and 9.3). Minimum reset lengths are derived in section
       14.4.
     - Reset runs with a core reset alone and a lane reset alone in
       mid-traffic at each pointer value, then a restore read back bit-exact.
     - built
   * - R4
     - high
     - Alignment was checked only at start-up. A lane that lost lock in a
       restore, or gained or lost one block, stayed misaligned until a reset
       and wrong columns reached the chains. Skew one block beyond the limit
       aligned on an idle link and overflowed only in mid-restore.
     - Each marker slot must carry markers with one sequence number on all
       lanes. A partial marker slot, lost lock, an overflow or a dropped slot
       stops the restore, is reported, and all lanes are flushed and
       realigned. Skew beyond the limit now waits in the elastic buffer and
       is reported when that overflows (section 7.4).
     - Error run with lost lock, one missing block and one extra block, each
       reported with the restore stopped. Skew limit run at depth minus 3,
       which must either read back bit-exact or be stopped and reported.
     - built, coverage revised by I1
   * - R5
     - medium
     - Two lanes' configuration packets wrote different map words in one
       slot, and the single-port map took only one. An 8-bit map entry would
       also have needed a read before its write.
     - Each lane writes only its dictionary and force memory. The map and
       the global registers are written only from lane 0, the map as whole
       64-bit words.
     - Configuration run with writes from all lanes in one slot, a lane 0
       map write, and a map write from another lane that is rejected and
       reported. Configuration ordering model.
     - built
   * - R6
     - medium
     - The strip's 1,600 wires cross into the memory field over the first
       force SRAM column, where only M6 runs east and west, about 1,410
       tracks at 70% use.
     - The first memory column keeps an SRAM-free band of at least 16 um in
       line with the strip, and the crossing is part of the 70% check
       (section 17.3). Lane 0's memories sit nearest the bend.
     - First global route of the top, with the congestion map and the
       overflow at the crossing kept in the run records.
     - failed, replaced by I4
   * - R7
     - medium
     - A literal column popped its first half at cycle 0 and reached the
       chain outputs at cycle 7, so the spare stage held only for dictionary
       columns, and a stall between the halves made it 8.
     - Latency counts from the first block of a column. The second half
       skips the SRAM stage and meets the first at the merge, and a pair is
       released only when each lane holds both halves, so no slot falls
       between them (sections 7.1 and 10).
     - Latency assertion for both kinds of column in the testbench.
     - built
   * - R8
     - low
     - A lane reset at shift 300 of a readback stopped the readback and left
       the array rotated by 300 positions.
     - A lane that goes down stops restores and configuration loads only. A
       readback runs to its end.
     - Reset run with a lane reset during a readback, then a check of its
       signatures.
     - built
   * - R9
     - low
     - The top's estimate had no port, hold or tree buffers. Sign-off wants a
       buffer at each switching port (about 2,600 top ports), and ASAP7
       needed about 0.28 hold buffers per flop.
     - About 3,500 cells added, 18,500 in all, which the first synthesis
       corrects. A row of top cells runs along the south edge under the lane
       row for the rx port buffers.
     - Cell count of the first synthesis, kept in the run records.
     - measured

The review also noted, without a fault, that one shift per cycle is reached
only less the host's marker and idle slots and the rate of a slow lane. The
specification states the host's minimum rates and the bound that follows
(section 15.2).

2. Second review
================

A second review of the fixed plan found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 16 7

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - S1
     - high
     - Minimum idle rates keep each elastic buffer in its band but do not
       stop lanes drifting apart. At +100 and -100 ppm a lane gains one
       block every 5,000 blocks. The skew run makes the early lane the slow
       one, so the drift shrinks the skew and hides the fault.
     - The host pads faster lanes with extra idles, so that corresponding
       non-idle blocks stay within the skew limit at all times (section
       15.3).
     - Drift run with an early fast lane over more than 200,000 blocks.
     - built
   * - S2
     - high
     - Readback through the capture and output registers makes a loop of
       1,026 positions. 1,024 shifts leave the array rotated by two.
     - Readback takes 1,026 shifts, with both loop registers advancing only
       on shifts. The signature covers the first 1,024 captures (section
       12).
     - Readback run comparing the whole array after the readback.
     - built
   * - S3
     - high
     - After an error stop, commands already in flight run on an incomplete
       configuration.
     - Configuration and column slots are discarded until a RESUME quotes
       the number of the stop event (section 13).
     - Error run with configuration writes, a RESTORE command and columns
       in flight after a stop, and a RESUME with a stale number.
     - built
   * - S4
     - medium
     - The top cannot know that a block is a literal half before it pops it,
       and an inserted idle can fall between the halves.
     - The partition classifies blocks as they are written and reports a
       releasable count in which a first half counts only once its second
       half is stored (section 7.1).
     - Literal run with idles inserted between halves. Alignment model.
     - built
   * - S5
     - medium
     - Columns that arrive during a readback have no defined outcome.
     - A RESTORE command or a column slot during a readback is rejected and
       reported without disturbing the readback. The host waits for
       READBACK_DONE.
     - Readback run with a column slot and a RESTORE command sent during
       the readback.
     - built

3. Findings during implementation
=================================

The alignment model, the testbench and the first global route of the top
found the cases below after the reviews. Each fix changes the plan, so each
is entered here with its failing case and covering runs.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 16 7

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - I1
     - medium
     - R4's coverage was read as a report at a skew of depth minus 3. The
       errors run then failed at 25 blocks although the restore was
       bit-exact, because the early lane's elastic buffer held the excess
       and nothing was reported. The alignment model overflows at depth minus
       3 in another phase (Model Checking of Lane Alignment and Order,
       sections 3.3 and 4.1). The elastic band shifts the measured skew by
       up to two blocks either way, so a report at depth minus 3 cannot be
       guaranteed.
     - The specification states the outcomes (section 7.4). A skew of depth
       minus 4 is always tolerated. At depth minus 3 the restore is either
       bit-exact or stopped and reported, never corrupted without a report.
       A skew that the deskew and elastic buffers together cannot hold
       always overflows and is reported with the restore stopped.
     - Errors run at depth minus 3, accepting either outcome and failing on
       any wrong column without a report. The errors run's overflow case,
       which must be reported with the restore stopped.
     - built
   * - I2
     - high
     - In aligned literal traffic at a skew of depth minus 4, a stop's flush
       lands between the early lane's marker and the late lane's copy. The
       late lane keeps the stale marker while the early lane waits a marker
       period for the next one. Its deskew buffer fills to depth minus 1 in
       6 cycles, its stop holds the elastic read side, and its elastic
       buffer overflows 12 cycles after the flush. At skews over 6 blocks
       the realignment repeats every marker period with an ALIGN_ERROR and
       no restore progress (Model Checking of Lane Alignment and Order,
       sections 4.2 and 4.3).
     - While flushed, each partition shows the number of the last marker it
       passed. The top ends the flush only just after the last lane has
       passed the marker that the others passed, so every lane hunts the
       same next marker. A lane that holds a marker for 36 cycles while
       another has none makes the top start again. Overflow flags count only
       from the first marker slot's pop. Two earlier fixes failed: a hunt
       restart in the partition at depth minus 1, because the early lane
       legitimately reaches depth minus 1 at a skew of depth minus 4, and a
       flush held for a fixed 48 cycles, which could still end between two
       copies and left the stale lane's elastic level raised (section 7.5).
     - Realign run of the testbench, with flushes placed from just after the
       early lane's marker to just before the late lane's copy at skews of
       16 blocks and of depth minus 4, and resets run. Realign run of the
       alignment model.
     - built
   * - I3
     - high
     - A lane reset in mid-restore. While the lane was down the top popped
       nothing, so the lanes that stayed up filled their deskew buffers,
       their stops held the elastic read sides, and their elastic buffers
       overflowed. The resets run of the testbench showed elastic overflow
       events on every lane that stayed up.
     - While any lane is down the top holds ``dsk_align`` at 1, so every
       partition stays flushed and the lanes that stay up keep draining
       their elastic buffers (section 7.5).
     - Resets run, with lane resets in mid-restore and no LANE_ERROR
       allowed on the lanes that stayed up. Realign run, with a reset of the
       early lane and of the late lane under traffic at a skew of depth
       minus 4.
     - built
   * - I4
     - high
     - The plan's memory field, two force SRAMs in every column around a
       band of 16 um in line with the strip, failed the strip crossing check
       at the first global route of the top. The crossing ran at 119% of the
       tracks derated to 70%, 174% on M4, and the router reported 366,030
       tracks of overflow. About 2,500 wires crossed into the field, where
       the plan counted 1,600, because the placer left configuration staging
       data, literal payloads and decode fields in the strip.
     - Lane 0's dictionary and force SRAMs stand stacked in the west-half
       column next to the notch, and the map stands under lane 1's force
       SRAM. Every field column hangs from the top edge, so a corridor free
       of SRAMs runs along the notch at the height of the partitions' pins.
       The channels are 12 um (section 17).
     - Global route of the top, with the crossing table and the congestion
       map kept in the run records.
     - built, 91 tracks over the 70% line open
   * - I5
     - high
     - After a core reset the top released the flush as soon as its drain
       time ran out if no lane showed a passed marker. A lane's passed-marker
       flag reaches the top three edges after the lane reads the marker, and
       the lanes stay flushed two edges after the release, so a first marker
       that the early lane read within about two cycles of the release was
       dropped unseen. The late lane then hunted the copy that the early lane
       had passed, the hunt timed out, and the late lane's elastic buffer
       ended above its depth. The alignment model found it, and a directed
       simulation at a skew of 24 blocks failed in 5 of 25 release phases
       (Model Checking of Lane Alignment and Order, section 4.8).
     - The flush after a core reset ends by the rule of finding I2, only
       just after the last lane has passed the marker that the others
       passed. Alignment after a reset takes one to two marker periods.
     - Reset phase run of the testbench, which releases the core reset at
       consecutive cycles against the marker stream at a skew of 24 blocks.
       Alignment model runs with the old release kept as a negative run.
     - built

4. Clock-gating review
======================

The clock-gating plan of release 1.1 (sections 3.1, 18 and 19.1) changes
the clock structure, so it was reviewed in the same way, from the
requirements and the changed plan alone. The review worked through the
enable path at SS, a gate's fanout and the insertion that it adds to the far
partitions, a write in the cycle after a reset, a scan shift through gated
flops and an elastic entry written while the core side reads it. Its
findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 16 7

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - G1
     - high
     - The gates make every register's clock 40 to 50 ps later, and the
       plan left the early SRAM clock branch where it was. A path from a
       register into an SRAM, such as the stage 1 register into the map's
       address, would then lose the whole shift at SS, and one with less
       than 50 ps of slack would fail.
     - The SRAM branch is taken after the tree is built, at a fixed
       advance on the mean arrival of the registers, so it moves with them
       (section 18). The top's own registers are balanced to the
       partitions' later registers.
     - Sign-off timing of the top, both modes at SS and FF, and flat
       timing across both levels (``make signoff`` of release 1.1).
     - built
   * - G2
     - low
     - ICGx1 driving 66 flops directly gives 212 ps and 420 ps of slew on
       the clock pins alone, over its 46 fF limit with wire, and a gate
       with a leaf buffer adds 37 to 48 ps, not the 30 ps that the plan
       gave.
     - Each gate drives leaf buffers, and the plan gives 40 to 50 ps a gate
       (section 18). The insertion still fits, 508.5 + 50 ps against 595 ps.
     - Sign-off clock checks of both levels, and the clock-tree report with
       each gate's level and fanout (``make signoff`` of release 1.1).
     - built
   * - G3
     - medium
     - The enable multiplexers that the gates remove are 264 to 397 um2 of
       the partition's 2,697 um2 of instances, so the release 1.0 outline
       would fall to 50 to 53% utilization, under the 58 +- 3% target.
     - The partition's outline is sized again at 58%, and the top's lane
       row and outline follow it (sections 17.1 and 19.1).
     - Utilization of both levels on the routed layouts (``make
       top-targets`` in ``make signoff`` of release 1.1).
     - built
   * - G4
     - low
     - The lane signature's gate has no core reset in its enable, against
       the plan's own reset rule and the core reset of section 14.1.
     - None in the RTL. The signature has had no reset since release 1.0.
       It is cleared by each readback start and read only at the end of a
       readback, so no value from before a core reset can be seen. The plan
       now states the exception (section 3.1).
     - Readback runs of the testbench, with core resets between restores.
     - built
   * - G5
     - low
     - The power table gave about 77 mW for the SRAMs "with the counted
       estimates", while section 19 counts 26.4 mW, so it was unclear
       whether release 1.0 had met 150 mW.
     - The row now names both parts, about 51 mW from the typical-only
       views and the 26.4 mW added (section 19.1). Both count.
     - Sign-off power of the top.
     - built

The review found no fault in the other cases that it worked. With three
levels of decode after a pointer flop, the enable reaches the gate with
about 350 ps to spare at SS, although the gate's clock is about 100 ps early.
The first block after a core or lane reset lands in entry 0, and a gate's
enable changes only after a clock edge, so no entry takes a stray edge. With
the test enable at 1 every gated flop shifts in its own root clock's chain.
An elastic entry and its Gray pointer take the same rx edge, and the reader
uses the entry at least two core cycles later, so gating changes nothing
that the reader can see.

5. Lane skew figure review
==========================

The lane skew figure of release 1.2 (section 7.6 and SRE Interface, section
5.2) changes the status path, so it was reviewed from the requirements and
the changed plan alone. The plan under review took the spread of the eight
lanes' ``dsk_count`` at the aligning pop, formed from ``count_q`` in a
stage of its own. The review worked through an aligning pop in a cycle in
which a lane pushes, a link skew of 24 and of 25 blocks, a realignment after
a lane reset and after a stop, the event against a full queue and against
another event, a scan shift through the new registers, a link without skew
and lanes 200 ppm apart. Its findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 16 7

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - K1
     - high
     - Idles never enter the deskew buffers, so the spread of the counts
       follows the blocks that the host sends after the marker. A link
       skewed by 24 blocks whose host sends the marker slot and then only
       idles, which the host rules allow, has every count at 1 at the pop,
       and the figure reads 0 where the plan gave 19 to 27.
     - The figure is the hunt timer at the aligning pop, which counts
       cycles from the earliest lane's marker flag to the pop and equals D
       whatever follows the marker. The comparator stage goes, and the
       figure takes 6 bits, since an aligning pop finds the timer at 35 or
       less. The range is now S - 2 to S + 2 (section 7.6).
     - Testbench of release 1.2 (``eco/eco1/tests.patch``): every ALIGNED
       of every run, the skew run's power-up at 24 blocks and -100 and +100
       ppm, a stop on an idle link at 24 blocks with idles around the
       aligning marker, a stop at no skew, and the realign run.
     - built
   * - K2
     - medium
     - The plan did not say whether the new flops are scan flops. Left
       out, they and their logic cannot be reached by scan and the scan
       shift simulation would not notice. Stitched in, the top's chains of
       1,620 flops no longer have equal lengths, and the integration notes
       and SRE Interface, section 3.8, give the old lengths.
     - The ECO makes every new flop a scan flop and stitches it into the
       nearest top chain of ``core_clk``. The changed chain lengths are
       given in the integration notes and SRE Interface.
     - Scan shift simulation of all 36 chains on the ECO netlist, and the
       ECO stage's chain listing (top chain 0 holds 1,626 flops).
     - built
   * - K3
     - low
     - The plan's derivation of the range had an idle that the earliest
       lane's elastic buffer deletes lowering its count, where it raises
       it, and left out the padding idles of section 15.3.
     - Void with the fix of K1, which counts cycles and not entries.
     - None needed.
     - built

The review found no fault in the other cases. A count at the pop leaves out
a block written at the pop edge and a trailing first literal half, as the
plan said. Every ALIGNED follows its own aligning pop, which loads the
figure before the sequencer reads it at P+3, so neither a restarted hunt, a
stop in the same cycle nor a value shifted in by scan can reach an event.
ALIGNED is a slot event, stored at P+4 or lost and counted. Lanes 200 ppm
apart move the figure by 0.005 blocks over the longest hunt. The top's worst
path, from ``status_ready`` into the status entries, does not pass through
the new logic. The review estimated the spread stage at +61 ps before wires
and derates, a risk that the fix of K1 removes.

Two findings followed during the work on release 1.2, from the comparison
of every event word with the testbench's event model and from the reference
model's reading of the RTL. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 16 7

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - K4
     - low
     - SRE Interface, section 5.4, gave ALIGNED on M + 1 at a distance of 10
       or more slots after any stop. After a marker slot whose lanes but
       lane 4 carried the next marker's number, the errors run read M + 2,
       because a flushed lane shows only the number of its last marker and
       the lanes that already showed M's number passed M unseen. The design
       follows the rule of section 7.5, and no change of the top alone can
       see such a pass.
     - SRE Interface, section 5.4, now gives M + 1 or M + 2 after a stop
       raised by a marker slot, and M + 2 when every lane of the stop slot
       carries M's number. The behaviour is that of every release.
     - Errors run, with both cases.
     - built
   * - K5
     - low
     - SRE Interface, cause 9, made a RESUME stale when a stop was raised
       in its cycle. The RTL of every release accepts a RESUME judged in the
       cycle in which a lane stop is raised, raises RESUMED, and stays
       stopped, and the lane's stop event follows. The reference model
       followed the document.
     - SRE Interface (cause 9 and section 7) and section 13 now give the
       design's behaviour in the order of events that the host sees,
       RESUMED with the quoted number and then the lane's stop event, after
       which the engine is stopped. The reference model accepts such a
       RESUME too. The behaviour is that of every release.
     - Model test ``test_resume_with_lane_stop_in_same_cycle_is_taken``,
       with LANE_DOWN and both LANE_ERROR flags. No testbench run can tell
       the case from a RESUME judged one cycle earlier.
     - built

6. Spare-cell review
====================

The spare cells of release 1.3 (section 17.4) add cells to both levels and
change their placement, scan chains and clock trees, so they were reviewed
from the requirements and the changed plan alone. The review worked through
ECO 1 made again from spares, a flop needed at the far end of a partition,
a hold fix at FF, a spare flop in shift and capture, the spares' power and
IR drop, and a connection to a spare's pin under the M5 straps and in
congested routing. It measured the layouts of the build with spares of
2026-12-27 (the partition routed at 02:39 UTC, the top placed at 02:29 UTC
and routed at 02:32 UTC, and the top routed again at 02:47 UTC with every
cell in the same place) and compared them with the routed release 1.2
layouts and the places of ECO 1's cells in them. Its findings are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 16 7

   * - No.
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - State
   * - S1
     - high
     - The routed top misses the reach of section 17.4. The project's spare
       check finds 2 of its 39,731 cells beyond 25 um of a group,
       ``rebuffer69273`` at (349.4, 204.0) um at 28.1 um and
       ``rebuffer71139`` at (83.3, 202.6) um at 25.2 um. Neither stood there
       when the groups were placed. The repair of the clock-tree stage placed
       the second and the repair after the global route the first, and the
       2 um between the cover radius and the reach does not hold buffers
       that land where placement left no cell. The partition passes at
       12.1 um.
     - Each repair stage of the top (global-route repair, routing and
       timing ECO) moves any cell that lies beyond 25 um of every group
       toward the nearest one, to 1.5 um inside the reach, ahead of the
       legalization that follows (``pull_into_reach`` in
       ``flow/common/spares.tcl``). That keeps the plan's groups and moves a
       few buffers by a few um, where the proposed extra groups would have
       needed flops added after the tree. A cover along every long net at
       placement was tried and took 151 groups, 6.7% of the cell area.
     - ``scripts/spare_check.py`` (reach) on both routed levels of
       ``make signoff``, with this layout as its failing case.
     - built
   * - S2
     - medium
     - ECO 1 cannot be made again from spares within 25 um. Its 27 logic
       cells stood at x 130.2 to 161.9 um and y 152.7 to 165.9 um of the
       release 1.2 top, and no group of the placed top lies within 25 um of
       all of them. The six AO32 load-enable cones at about (138, 153.5) um
       have g19 at 3 to 4 um, g20 at 18 um, and g15 and g16 at 24 to 27 um.
       Built as AO22, or as AO21 with AND2, the cones and their shared terms
       need 8 to 13 AND-type cells there, where g19 and g20 hold two AO22,
       two AO21 and two AND2. The best of all 64 choices of form leaves two
       AND2 and one AO22 without a spare of their kind within 25 um. The
       flops, OA21, NOR3, NAND3, inverters and all 10 buffers are found, and
       within 50 um the whole change is.
     - Each group takes a second AO22x1 and a second AND2x2 in place of its
       third BUFx2, 2.756 um\ :sup:`2` a group. With that mix the same
       matching places every cell of ECO 1 and its 10 buffers within 25 um.
       The spares then take 3.3% of the partition's cell area and, with the
       groups of S1, 3.9% of the top's.
     - ECO 1's cells matched by kind to the spares within 25 um of their
       places. On the routed top of release 1.3 every cell of ECO 1, with
       its loads as AO22, and its 10 buffers found a spare of its kind
       within 25 um (a matching script of the review, outside the project).
     - built
   * - S3
     - medium
     - The spares' rows do not stay clear of the M5 strap pairs. The space
       between two pairs is 3.96 um, 72 whole sites, and the pack's first
       row is 72 sites (3.888 um) and its second 71, set down from the
       candidate less half the row, 0.78 of a site off the site grid.
       Legalization therefore moves every spare (0.32 um on average and
       1.53 um at most in the partition, 0.10 um and 0.83 um at the top),
       and any move of the first row pushes an end cell under a pair. In the
       routed partition 58 spares of 26 of the 27 groups reach a site or
       more under a pair, and 97 signal pins lie under one, among them the
       SE, SI, CLK or QN pins of 16 spare flops. In the routed top 51 spares
       of 32 of the 81 groups do, with 105 signal pins, among them the D
       pins of 6 spare flops.
     - The cells of a group go, widest first, into three rows of a 70-site
       window (3.78 um) on the site grid midway between two strap pairs,
       around any tap, and are fixed there, so that detailed placement moves
       the design's cells around them.
     - The spare check's strap item (no spare pin under an M5 strap, widened
       by 0.06 um) on both routed levels, seen to fail on this layout (20
       pins in the partition) and on its own case.
     - built
   * - S4
     - low
     - Section 17.4 does not say that the spare flops lengthen the chains,
       and the documents give the old lengths. The build with spares has
       partition chains of 1,334, 1,334, 821 and 821 flops and top chains of
       1,662 each, against 1,321, 1,320, 808, 807, 1,626 and 1,620 in SRE
       Interface, section 3.8, and the integration notes, section 7, which
       also give a full load as 1,626 shifts.
     - Section 17.4 says that each spare flop joins a chain of its own
       clock, and SRE Interface, section 3.8, and the integration notes give
       the built lengths and a full load of 1,662 shifts (16.62 us at
       10 ns).
     - Scan shift simulation of all 36 chains on the routed layouts, and
       the documents' tables against the flow's chain listing.
     - built
   * - S5
     - low
     - The spare flops make long scan hops. They are stitched into the
       ungated run of the column order, so the nine groups in the south rows
       among the lane ports' buffers are chained to flops about 150 um north.
       On the routed top 197 hops touch a spare flop, with a median of
       7.9 um against 1.8 um for all hops. One in ten is longer than 134 um,
       the longest is 236 um (``spare_g08_flop_1`` at the south edge to
       ``spare_g11_flop_0`` at the north edge), and 57 pass through one to
       three buffers. The spare flops add 5.8 mm of chain wire at the top
       and 0.58 mm in each partition.
     - Each spare flop joins its chain where it lengthens it least, between
       two of the design's flops within 10 um, never between synchronizer
       stages, after an ungated flop where one serves as well, in the chain
       part of the design's nearest flop. A group's second flop takes a
       second clock only where that clock has 8 flops within half the cover
       radius. Nearest ungated flop alone, as proposed, gave hops of up to
       150 um at the top, where most flops sit behind clock gates.
     - The spare check's hop item: no run of spare flops lengthens its chain
       by more than the reach beyond twice the distance to the design's
       nearest scan flop, seen to fail on this layout and on its own case.
     - built
   * - S6
     - low
     - Three groups of the top (g31, g32 and g33 at x 224.7 um and y 137 to
       155 um, in the strip over lane 6) stand in its worst congestion. The
       global route of the routing stage overflows 136 tracks on 129 gcells,
       80 of them in x 200 to 240 um and y 120 to 160 um, where release 1.2
       had 7 of 46. 30 overflowing gcells lie within 2 um of these three
       groups and 6 inside them, so a change that uses them must route
       through overflowing gcells. The candidate places take no account of
       congestion.
     - A candidate whose gcells overflow in a global route at the insertion
       point is passed over, and the cover takes the next one. The 20 groups
       in the 12 um SRAM channels have no overflowing gcell within 2 um and
       stay as they are.
     - Overflowing gcells within 2 um of a group in the top's global route,
       none expected. Not built: the groups are placed before any global
       route of the stage, and a route at insertion was not added. The
       detailed route of every level closed with no violation.
     - open

The review found no fault in the other cases. Every cell of the partition
has a spare ``core_clk`` flop within 13.6 um and a spare ``rx_clk`` flop
within 12.1 um, and under 1% of its cells have fewer than two of either
within 15 um. The 27 spare ``rx_clk`` flops grew that tree from 1,617 to
1,644 sinks and from 3,819 to 4,090 um of wire, and the tree builder gives
8.3 ps of skew and at most 169.8 ps of insertion against 80 and 350 ps. At
FF one HB2xp67 delays 22 to 43 ps and the two of a group 45 to 80 ps, so a
hold miss of 10 to 30 ps is mended from one group, at a cost of 42 to 81 ps
of setup at SS for each HB2xp67. A spare flop shifts like any other and
captures 0. No chain ends on one, because its D input comes from its
group's tie cell, the pairing of synchronizer stages is unchanged, and each
spare flop sits in a chain of its own clock. The top's worst shift hold at
FF is 10.7 ps on a path of the design, and 4 of its 76 hops between the two
flops of a group took buffers. At sign-off's power corner, TT at 0.70 V and
25 C, an idle ungated SDFHx1 of release 1.2's partition draws 1.285 uW and
a group leaks 2.9 nW, so the spares add about 0.11 mW to the partition
(4.20 mW against 6.0 mW) and about 1.1 mW to the block (129.8 mW against
150 mW). Scaled with power, the IR drop becomes about 0.30% in the
partition and 1.11% at the top, against 1.5% each. The spares take 3.09%
and 3.62% of the levels' cell area, and the partition's utilization is
59.0%.

The power and IR figures are estimates from release 1.2's sign-off and the
Liberty views. No sign-off, power run or scan shift simulation was made on
the layouts with spares, and no change was routed to a spare, so the access
to a pin under a strap pair is judged from the pin shapes alone.
