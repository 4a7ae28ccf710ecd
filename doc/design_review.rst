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
