.. ============================================================================
.. mutant_survivors.rst   Checks for the mutants that survived sign-off
.. ============================================================================

=========================
Surviving mutants
=========================

Runs
====

The survivors are those of the whole sign-off runs of both levels, recorded
in Lane partition: whole sign-off run (commit d25e221) and Top level: whole
sign-off runs (commit 24a16cf). The partition's run left 7 of its 50 drawn
mutants alive and the top's run 3. The RTL has not changed since either run.

The errors run of the testbench now checks header errors, bit slips and the
sticky elastic overflow flag. It was run as sign-off runs the bench
(Verilator, ``--binary --timing``) in three ways:

* All 12 runs on the RTL, which pass.
* The errors run with each survivor applied by hand to a copy of the RTL,
  to its own instance for the top's three.
* The errors run on the mutated netlists of both sign-off runs, selected with
  ``+signoff_mutant=N`` as their ``mutants/runs`` command files do.

The errors run also passes on the final netlists of both levels from all
ones and from random starts with seeds 1 to 3. The partition's mutants check
was run again (section Results).

Survivors
=========

The survivors are listed below with what each changes at the ports.

=====  ===  =====================================  ==========================================  ==============
Level  No.  Change                                 Effect at the ports                         Verdict
=====  ===  =====================================  ==========================================  ==============
lane   6    ``lane_regs.sv:96``, ``!align``        the elastic overflow flag falls one cycle   caught, errors
            inverted                               after it rises, and holds during a flush
lane   29   ``lane_deskew.sv:95``, ``pop_q``       none                                        reason below
            stuck at 1 in ``room``
lane   98   ``lane_elastic.sv:140``, busy value    the write side resumes one ``rx_clk``       reason below
            of the acknowledge step inverted       cycle later after each handshake
lane   99   ``lane_deskew.sv:225``,                the partition's ``dsk_marker`` stays 1      reason below
            ``pop_accept`` stuck at 0 in           after the hunt, unseen at the top's ports
            ``hunting_next``
lane   102  ``lane_rx_align.sv:110``, slip wait    a header from the old offset is judged      caught, errors
            after a loss of lock 2, not 3          and can slip the offset past the right one
lane   103  ``lane_rx_align.sv:107``, bit 2 of     lock can be lost after 12 bad headers       caught, errors
            the next bad header count inverted     in a window
lane   106  ``lane_elastic.sv:140``, write         none with resets of the specified length    reason below
            request cleared while busy
top    8    ``lane_regs.sv:70``, ``u_lane6``       lane 6 reports no inserted idles            caught, errors
            inserted count held in reset
top    103  ``lane_regs.sv:68``, ``u_lane1``       lane 1 reports 32 inserted idles too few    caught, errors
            inserted count bit 5 stuck at 0        once it reaches 32
top    109  ``lane_elastic.sv:148``, ``u_lane4``   none with resets of the specified length    reason below
            busy held at 0 in the acknowledge
            step
=====  ===  =====================================  ==========================================  ==============

Cause
=====

No run dropped blocks while a lane kept its lock, so no lane inserted more
than a few idles between two REPORT commands. The idle counts were only
checked against the clock offsets, and for lane 6 at -40 ppm the expected
count rounds down to none. No run brought a lane near its loss threshold or
moved its bit alignment. The flag of a lane shows only in LANE_DOWN, whose
info carries ``lane_status``, and no run took a lane down while a flag could
be set.

Checks added
============

Three cases in ``tb/sre_tb.sv`` run at the start and the end of the errors
run.

* ``header_error_case``: 16 bursts of 3 bad headers on every lane of an idle
  link, clear of markers, so that every dropped block is an idle. Between
  two REPORT commands, inserted less deleted idles must be within 3 of the 48
  blocks dropped. The band allows two entries either way and the clock offset
  one more. Four bursts of 15 bad headers, each in a window of its own, must
  then keep lock (SRE Host-Link Restore Engine Specification, section 4.3).
* ``bit_slip_case``: the link sends one extra bit on each lane, which moves
  its blocks to the next offset, the first that the hunt tries. Each lane
  must lose lock and relock within 300 cycles, which a second slip shows by
  taking every lane down again. A lane sent at a slip of 65 bits is left out.
* ``overflow_flag_case``: at a skew of 45 blocks an early lane's elastic
  buffer overflows and goes on overflowing into the flush that its
  LANE_ERROR starts. The late lane is held in reset to keep the flush on.
  Once the traffic has ended, a reset of the overflowing lane must raise a
  LANE_DOWN whose status shows the flag cleared (SRE Interface, sections
  3.4 and 3.7).

The first line that each caught mutant prints is below. It is the same with
the mutant applied by hand and in the sign-off's netlist.

::

    lane  6    ERROR cycle 27241: LANE_DOWN of lane 2 in the flush shows status 0010, overflow flag not cleared
    lane  102  ERROR cycle 3642: bit slip 2: LANE_DOWN from lanes 11010100 within 300 cycles, expected 11111111
    lane  103  ERROR cycle 2599: unexpected stop event LANE_DOWN lane 1 info 0000
    top   8    ERROR cycle 2576: lane 6 inserted 0 and deleted 0 idles for 48 idles dropped on bad headers
    top   103  ERROR cycle 2576: lane 1 inserted 16 and deleted 0 idles for 48 idles dropped on bad headers

Mutant 102 judges one header from the old offset after a loss of lock. After
a one-bit slip that header is bad half of the time, and the lane then slips
past the right offset and needs a whole turn of 66 offsets. Four of the
eight lanes took that turn. Mutant 103 changes the bad header count by 4 in
every cycle outside a slip wait, so a burst that starts in one phase of that
toggle loses lock after 12 bad headers.

Written reasons
===============

Lane 29. The mutant gives every write room. The stop is registered from the
count of stored entries, so after each edge it is 1 exactly when 27 or more
are stored. The elastic read side pops only in a cycle whose stop is 0, and
the popped block is valid at the deskew buffer after the next edge. A valid
block therefore arrives when at most 26 entries were stored an edge earlier,
and meets at most 27 of the 28, so ``room`` is 1 in every cycle that has
one. ``write`` and ``overflow`` use ``room`` only with a valid block, so
neither changes, and the partition's ``deskew_overflow`` flag cannot rise.
In all 12 runs on the RTL no valid block met more than 27 stored entries.

Lane 98. In the last step of a reset-busy handshake the write side sees the
read request drop while its acknowledge is up. The mutant keeps it busy for
one more ``rx_clk`` cycle, and in the state of busy with no request and no
acknowledge lets it go at once. Apart from that extra cycle, the state
follows only a write reset that ends before the read request has arrived,
shorter than the 8 ``rx_clk`` cycles that the specification derives for a
lane reset and the 16 it requires (section 14.4), and it never occurs in the
12 runs. The extra cycle costs one block after each handshake. After a lane
reset, lock comes at least 64 headers later, so no block is lost. After a
core reset with lock held, one more block is dropped while the top still
flushes every lane before the lanes come up. The only trace at the ports is
the marker on which the lanes then align. In the reset_phase run the first
release lead that aligns on the marker after the named one moves from 11 to
12 cycles, and the run passes. The specification allows one to two marker
periods for that alignment (section 7.5) and does not fix the cycle at which
the write side resumes, so no check of the specification can tell the two
apart.

Lane 99. The mutant never ends a hunt by a pop, so ``dsk_marker`` stays 1
from the first popped marker until the next flush, where it should fall at
the pop (SRE Interface, section 3.4). ``accept`` is unchanged, because the
stored-marker flag stays set with the hunt. The top reads ``dsk_marker``
only in HUNT and in DRAIN once its timer reaches 6. HUNT follows DRAIN,
whose flush starts every lane's hunt afresh, and HOLD, and the pop that
would end the hunts moves the top to ALIGNED, where it reads no marker. A
flush value reaches ``marker_q`` three edges and ``marker_prev_q`` four
edges after the top raises ``dsk_align``, before the timer reaches 6. No
port of ``sre_top`` changes, and all events of the 12 runs are the same with
the mutant. Only a bench of the partition alone could see it, which the
top-level bench cannot stand in for, since it may not reach inside the
design.

Lane 106. A write reset sets the write request, which the RTL clears when
the read side's request arrives and the mutant at the first edge after the
reset at which it has not arrived. With a lane reset of the specified length
the read request has come back before the reset ends (8 ``rx_clk`` cycles,
section 14.4), and at the first edge after it both clear the request in the
same step. The state of busy, request set and no read request never occurs
in the 12 runs, and all their events are the same with the mutant.

Top 109. The mutant lets the write side of lane 4 leave busy when it is busy
with neither a read request nor an acknowledge. As for lane 98 and 106, only
a write reset shorter than the specified length reaches that state. Even
then that reset has cleared block lock, so the write side writes nothing
while it runs early, and the read request that follows sets busy again and
runs the same handshake. All events of the 12 runs are the same with the
mutant.

Results
=======

``signoff run signoff/sre_lane.toml --only mutants`` drew the same 50
mutants and ran them on the bench as it stood, which by then also held the
stop-and-marker case of SRE Interface section 5.4 as a run of its own (that
case now opens the readback_reset run, since the bench has twelve runs at
most). Mutants 6, 102 and 103 were caught by the errors run, no
other verdict changed, and the run's check line was as follows.

::

    PASS  mutants      2 of 2 items passed, 398 s
            note: survivor 29 (all): rtl/lane/lane_deskew.sv:95: u_deskew.pop_q stuck at 1 in '(stored_q != FULL) || pop_q', in the logic of u_deskew.room
            note: survivor 98 (control): rtl/lane/lane_elastic.sv:140: the value after 'end else if (wr_ack_q) begin' inverted in 'end else if (rd_request_at_wr) begin', in the logic of u_elastic.wr_busy_q
            note: survivor 99 (control): rtl/lane/lane_deskew.sv:225: u_deskew.pop_accept stuck at 0 in '!pop_accept', in the logic of u_deskew.hunting_next
            note: survivor 106 (control): rtl/lane/lane_elastic.sv:140: the value after 'end else if (rd_request_at_wr) begin' stuck at 0, in the logic of u_elastic.wr_request_q

The caught shares at the draws of the two whole runs are listed below. The
partition's column after the change is that run's. The top's is counted from
the runs above, because its mutants check was not run again.

=============================  =============  =============
Share                          Before         After
=============================  =============  =============
partition, all modules         28/30 (93.3%)  29/30 (96.7%)
partition, control logic       15/20 (75.0%)  17/20 (85.0%)
top, all modules               29/30 (96.7%)  30/30 (100%)
top, control logic             18/20 (90.0%)  19/20 (95.0%)
=============================  =============  =============

The added cases lengthen the errors run as below.

=============================  =======  =======
Figure                         Before   After
=============================  =======  =======
errors run, core cycles        23,852   28,618
all 12 runs, core cycles       582,334  587,100
errors run, CPU seconds        0.43     0.50
=============================  =======  =======

The CPU times are the best of six runs of each bench on a shared machine.

Not checked
===========

The top's mutants check was not run again, and the errors run was not run on
the synthesized netlists. Lane 29, 98, 99 and 106 and top 109 remain
survivors with the reasons above.

The ``make signoff`` run at commit 21c9af3 (``make_signoff.rst``) ran the
mutants check of both levels on the bench with these checks. The partition
reached 96.7% of all mutants and 85.0% in control logic (29 of 30, 17 of
20), with survivors 29, 98, 99 and 106. The top reached 100% and 95.0% (30
of 30, 19 of 20), with survivor 109.

Release 1.1
===========

The clock gates of release 1.1 changed the RTL, and the ``make signoff``
run of release 1.1 at commit 014ec37 (``power_recovery.rst``) drew the
mutants again. The testbench was not changed for that release. The
partition reached 93.3% of all mutants and 85.0% in control logic (28 of
30, 17 of 20), and the top 100% and 95.0% (30 of 30, 19 of 20). The
survivors are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 5 34 34 16

   * - Level
     - No.
     - Change
     - Effect at the ports
     - Verdict
   * - lane
     - 10
     - ``sre_lane.sv:71``, test enable of deskew entry 0's gate stuck at 0
     - none while ``scan_en`` and ``test_mode`` are 0
     - reason below
   * - lane
     - 25
     - ``lane_deskew.sv:120``, ``write`` stuck at 1 in entry 5's gate enable
     - the partition's ``dsk_data`` while ``dsk_valid`` is 0
     - reason below
   * - lane
     - 99
     - ``lane_elastic.sv:144``, busy value
     - as lane 98 of release 1.0
     - reason above (98)
   * - lane
     - 100
     - ``lane_deskew.sv:244``, ``pop_accept``
     - as lane 99 of release 1.0
     - reason above (99)
   * - lane
     - 106
     - ``lane_elastic.sv:144``, write request
     - as lane 106 of release 1.0
     - reason above (106)
   * - top
     - 110
     - ``lane_regs.sv:37``, ``u_lane4``, the high expected word's gate enable stuck at 1
     - lane 4's high expected word after a lane-space commit that is not accepted
     - listed for a test

Lanes 99, 100 and 106 are the mutants 98, 99 and 106 of release 1.0. The
gate wiring moved their lines, and their written reasons above still hold.

Lane 10. The mutant ties the test enable of one deskew entry's gate to 0.
Both test controls are 0 in the functional mode, where the test enable is 0
anyway. The bench raises ``test_mode`` only during one core reset of the
resets run, and there the mutant keeps entry 0 from loading in every cycle.
A core reset clears both pointers and the stored count, so no entry is read
before it has been written again, and nothing at the ports changes. The
gate's test enable matters in the scan shift, where ``make scan-shift-top``
shifts every chain through the routed netlists, gated flops included.

Lane 25. The mutant loads deskew entry 5 whenever the write pointer is 5,
with or without a write. The entry at the write pointer is free in every
cycle: the buffer never holds all 28 entries (lane 29 of release 1.0), so
the entry at the write pointer is not among those that the read pointer
has still to reach, and the next real write loads it again before the read
pointer gets there. The partition's ``dsk_data`` shows the entry at the
read pointer in every cycle, so while the buffer is empty and both pointers
are 5 it shows the extra load with ``dsk_valid`` at 0. The top's stage 1
registers take ``dsk_data`` in every cycle, but the decode acts on them only
behind a slot that it popped from every lane, and the alignment numbers load
only in DRAIN, where the partition drives the marker number in place of the
entry. The gate's enable is therefore redundant at the top's ports, and all
events and chain bits of the 12 runs are the same with the mutant.

Top 110. The mutant loads lane 4's high expected signature word in every
cycle. The top's signature data register loads for every lane-space commit
before its acceptance is known, and only the write enables wait for it. A
commit that is not accepted therefore changes the data without a write,
and with the mutant the high word would then take that data. No run of the
bench sends such a commit followed by a readback, so the mutant survives.
It is not redundant at the ports, and it is listed for a test in the next
change of the bench, which was locked for release 1.1.

Release 1.2
===========

The testbench of release 1.2 compares every event word of every run, and
its config run ends with a lane-space signature commit that is not
accepted before a readback (``status_events.rst``, section 4). The ``make
signoff`` run at commit 1de547d drew the mutants again on both levels, the
partition with the main testbench and the ECO top with the patched one. The
results are listed below.

=============================  =============  =============
Level and draw                 Release 1.1    Release 1.2
=============================  =============  =============
partition, all modules         28/30 (93.3%)  28/30 (93.3%)
partition, control logic       17/20 (85.0%)  17/20 (85.0%)
top, all modules               30/30 (100%)   30/30 (100%)
top, control logic             19/20 (95.0%)  20/20 (100%)
=============================  =============  =============

Top mutant 110 is caught by the config run, on the ECO top's sign-off:

.. code-block:: text

   110,control,caught,test=config,.../rtl/lane/lane_regs.sv:37:
   u_lane4.u_regs.g_expected[1].word_load stuck at 1

The top's mutants 1, 10, 27 and 109 were proved equivalent and replaced,
and 22 was set aside by the mutants check, so the top has no survivor. The
partition's survivors are lanes 10, 25, 99, 100 and 106, with the reasons
given above for release 1.1. The same check on the release 1.1 RTL with
the new testbench, at commit 0d4b2e5, also caught mutant 110 and left the
top no survivor.

Release 1.4
===========

The RTL of release 1.4 changed four files (``port_mends.rst``), and the
``make signoff`` run at commit ef22f14 drew the mutants again. The partition
now has a bench of its own ports besides the system testbench
(``tb/lane/sre_lane_port_tb.sv``), which sign-off runs as an extra bench in
its coverage and mutants checks but not at the release bars. That run left
six survivors in the partition and none at the top, as below.

.. code-block:: text

   survivor 10 (all): rtl/lane/sre_lane.sv:71: u_deskew.g_entry[0].u_gate.test_enable stuck at 0
   survivor 25 (all): rtl/lane/lane_deskew.sv:120: u_deskew.write stuck at 1 in 'write && (wr_pointer_q == 5'(i))'
   survivor 90 (control): rtl/lane/lane_elastic.sv:229: 'wr_valid && !wr_busy_q && !delete_block' stuck at 1
   survivor 100 (control): rtl/lane/lane_elastic.sv:153: the value after 'end else if (wr_ack_q) begin' inverted
   survivor 101 (control): rtl/lane/lane_deskew.sv:244: u_deskew.pop_accept stuck at 0 in '!pop_accept'
   survivor 108 (control): rtl/lane/lane_elastic.sv:153: the value after 'end else if (rd_request_at_wr) begin' stuck at 0

Four of them are answered by cases of the port bench, added after that
run, each seen to fail with its mutant applied by hand to a copy of the
RTL and to pass on the RTL:

=====  ===================================================================
No.    Case of the port bench
=====  ===================================================================
101    ``dsk_marker``, ``dsk_count`` and ``dsk_valid`` checked in every
       cycle through a flush, a hunt and the pop of the hunted marker
       (SRE Interface, section 3.4). The mutant leaves ``dsk_marker`` at 1
       after the pop. This is release 1.2's survivor 99.
90     A held marker stops the elastic read side, a marker and 41 to 45
       data blocks fill the buffer, and then only blocks that are not
       written arrive (bad headers within the lock rule, and deleted
       idles). The sticky overflow flag must rise exactly when a block is
       lost. The mutant raises it at a full buffer with nothing lost.
25     ``dsk_data`` at rest must show the entry that the resting slot last
       held. The mutant loads slot 5 without a write.
10     With ``test_mode`` at 1 every clock gate is open, so after a flush a
       block reaches slot 0 and ``dsk_data``. The mutant keeps slot 0
       closed.
=====  ===================================================================

Survivors 100 and 108 are release 1.2's 98 and 106, with the reasons given
above for release 1.1: only a write reset shorter than the specified
minimum reaches the states that they change, and the extra busy cycle of
100 falls before the handshake ends, where SRE Interface section 3.1 lets
no block through.

``signoff run signoff/sre_lane.toml --only design,bench,coverage,mutants``
on the bench with those cases (commit d803aee) drew the same mutants and
passed, with the shares below. The release bars count the system
testbench alone, which catches none of the four.

=============================  ==================  ==================
Level and draw                 Run at ef22f14      Port bench cases
=============================  ==================  ==================
partition, all modules         28/30 (93.3%)       30/30 (100%)
partition, control logic       16/20 (80.0%)       18/20 (90.0%)
top, all modules               30/30 (100%)        not run again
top, control logic             20/20 (100%)        not run again
=============================  ==================  ==================

Release 1.5
===========

The RTL of release 1.5 changed three partition files (``short_align.rst``),
and the clean ``make signoff`` run at commit 04bcb39 drew the mutants of
both levels again. With the port bench as the extra bench, two partition
mutants survived, release 1.4's survivors 100 and 108 under new numbers:

.. code-block:: text

   survivor 101 (control): rtl/lane/lane_elastic.sv:153: the value after 'end else if (wr_ack_q) begin' inverted in 'end else if (rd_request_at_wr) begin', in the logic of u_elastic.wr_busy_q
   survivor 109 (control): rtl/lane/lane_elastic.sv:153: the value after 'end else if (rd_request_at_wr) begin' stuck at 0, in the logic of u_elastic.wr_request_q

Their reasons are those given above for release 1.1 and release 1.4: only
a write reset shorter than the specified minimum reaches the states that
they change.

Five more mutants are caught by the port bench alone, so the system
testbench, which binds at the release bars, leaves them standing. Four are
release 1.4's survivors 10, 25, 90 and 101 (now 10, 25, 90 and 102). The
fifth is new:

.. code-block:: text

   mutant 95 (control): rtl/lane/lane_elastic.sv:235: '!wr_rst_n' stuck at 1 in '!wr_rst_n || wr_busy_q', in the logic of u_elastic.marker_pointer_q

It holds the marker flag at 0, so the write side deletes blocks behind an
unread marker again, and the port bench's short-align runs catch it. The
system testbench cannot, because the top ends every flush only after each
lane has passed a marker.

The table gives the shares of the run (``signoff_lane_full/mutants`` and
``signoff_top_full/mutants``).

=============================  ==================  ==================
Level and draw                 System bench alone  With the port bench
=============================  ==================  ==================
partition, all modules         28/30 (93.3%)       30/30 (100%)
partition, control logic       15/20 (75.0%)       18/20 (90.0%)
top, all modules               29/30 (96.7%)       no port bench
top, control logic             20/20 (100%)        no port bench
=============================  ==================  ==================

At the top one mutant survived, with 3 proved equivalent and 1 set aside
by sign-off's rule for RAM pins:

.. code-block:: text

   survivor 33 (all): rtl/lane/lane_elastic.sv:235: '!wr_rst_n || wr_busy_q' stuck at 1 as the condition of 'if (!wr_rst_n || wr_busy_q) begin', in the logic of u_lane3.u_elastic.marker_pointer_q

It is the partition's mutant 95 in one placement: the marker flag stays
at 0, so lane 3 deletes blocks behind an unread marker while its deskew
buffer is still dropping. That deletes a block the deskew buffer keeps only
after a short flush whose hunted marker was already in the elastic buffer
with the level above the band. The top ends each flush only after every
lane has passed a marker, and the next marker is at least 128 slots away,
so the system testbench cannot reach that case, and no test of the top
answers this survivor. The port bench's short-align runs catch the same
change in the partition.
