.. ============================================================================
.. port_mends.rst   Release 1.4: four port faults mended in one layout
.. ============================================================================

==========================================
Release 1.4: four faults at the ports
==========================================

1. Change
=========

Release 1.4 mends four faults of release 1.3's RTL that showed at the ports
and lays out both levels again, with the flow, outlines, pins, macro
placement and spare-cell plan of release 1.3. No port, register or event
word changed. Each fault has a test that failed on release 1.3's RTL and
passes on release 1.4's, listed in section 2.

=====  ==========================  ============================================  ==============================================
Fault  Where                       Cause                                         Mend
=====  ==========================  ============================================  ==============================================
1      ``lane_chain.sv``           The column valid register loads in every      A column that arrives while the readback is
                                   cycle, and in the last shift cycle the        active is dropped in both the shift and the
                                   shift term no longer sees the readback, so    output term.
                                   a ``col_valid`` at X+1026 added a 1,027th
                                   shift.
2      ``top_align.sv``            The hunt's restart at a timer of 36 and its   A flag register that is 1 while the timer
                                   pop were not exclusive, so the pop loaded     stands at 36 blocks the pop, and the restart
                                   36 into the skew figure and the hunt then     wins.
                                   started again.
3      ``top_status.sv``           A REPORT set every lane of the report         A REPORT that finds lanes left waits in an
                                   register, whatever an earlier REPORT still    8-bit count and loads its own eight lanes
                                   had left, so it restarted that set.           once the earlier set has left the register.
4      ``lane_elastic.sv``,        A hunt that waits for a lost marker holds     The write side drains from the time it sees
       ``sre_lane.sv``             the early lanes' elastic read sides through   the partition flushed until it writes the
                                   the deskew stop, and only the host's idles    first marker after the flush: it deletes any
                                   brought the level back, so the skew figure    block except a marker above the band
                                   of the next alignment was up to 8 blocks      (specification, section 6). The flush reaches
                                   off.                                          ``rx_clk`` through one more synchronizer.
=====  ==========================  ============================================  ==============================================

Fault 4's first mend drained only while the flush was held. Reading the
path of a stop that comes while a read side is held showed that a flush
can end about 8 cycles after it starts, when a marker passes just then, so
the drain now lasts until the hunted marker is written. Every block that it
deletes lies ahead of that marker, which the hunt drops anyway, and markers
are never deleted, so the top's flush rule sees every marker that it saw
before.

The new crossing, from the partition's registered ``dsk_align`` into the
write side, has its bound of 470 ps and no hold check in
``constraints/sre_lane_budgets.sdc`` beside the other crossings, and an
entry in ``signoff/sre_lane.toml``. The top's pop path is one gate longer
in synthesis (an inverter and an AO21 where an OAI21 stood).

2. Tests
========

Each test below was run on release 1.3's RTL and on release 1.4's. The
tests of faults 2 to 4 are in the system testbench, inside runs that it
already had, since it holds twelve runs at most. The partition's test is a bench of its
own (``tb/lane/sre_lane_port_tb.sv``), because the top never sends a
column during a readback. It runs in CI (``make lane-port-bench``) and as
the partition's extra bench in sign-off's coverage and mutants checks.

=====  =====================  ==========================================  ==========================================
Fault  Test                   Release 1.3 RTL                             Release 1.4 RTL
=====  =====================  ==========================================  ==========================================
1      port bench, readbacks  ``chain_shift`` 1 at X+1027, 1,027 shifts,  21 readbacks and 1,027 columns checked,
       with a ``col_valid``   array differs in 1,023 cells, BENCH FAIL    BENCH PASS
       or ``col_readback``
       at X-1 to X+1028
2      errors run, skew in    ALIGNED reads 36 at 34.25 blocks, and the   the hunt starts again and no ALIGNED
       quarter blocks from    next ALIGNED follows with no stop between   follows, run passes
       33 until a hunt
       restarts
3      config run, a second   8, 10 or 12 COUNTERS for the two REPORTs    16 COUNTERS, lanes 0 to 7 twice, run
       REPORT 1, 5, 7 or 11                                               passes
       slots later, status
       port open and held
4      skew run, stop, then   ALIGNED reads 16 in both trials (22 to 26   ALIGNED reads 23 and 24, run passes
       the late lane's next   expected)
       marker with a bad
       sync header
=====  =====================  ==========================================  ==========================================

A scratch bench, not committed, repeated fault 4 four times each at seeds
1 and 2: the ALIGNED after the restarted hunt read 15 to 16 for a link skew
of 24 blocks and 7 to 9 for 5 blocks on release 1.3's RTL, and 23 to 24
and 4 to 5 with the first mend. With the final mend it read 23 to 24 and 4
to 5 at seeds 1 to 3, and the early lane's read view of its level was back
at 3, from 16, 40 cycles after the hunt started again.

The system testbench's twelve runs took 88 s together before these tests,
over the 40 s that sign-off's bench guidance gives, and about 1.5 s more
after them (config, errors and skew runs 2.9, 3.8 and 6.7 s before and
3.4 to 3.8, 5.6 to 6.2 and 8.1 to 8.4 s after, on a shared machine).

3. Layouts and sign-off
=======================

Both levels were laid out and signed off by one ``make signoff`` from an
empty build folder at commit ef22f14 (clone of the repository, build under
``/var/cache``). A development build of the same sources at commit 4568d35
had given the same final DEFs byte for byte (SHA-256 34967524 for the
partition and e31ee487 for the top). Sign-off said SIGNOFF PASS for the
partition in 28 checks and for the top in 30 checks, both modes, every own
script passed, and the run exited 0 after ``make handoff`` had passed 8 of 8
checks. At the release bars the partition then said SIGNOFF PASS in 29
checks and the top in 31 checks, both by ``signoff run --release`` on these
layouts, one after the other rather than as one ``make release``. The table
sets these figures against release 1.3's (``spares.rst``, section 2). Slack
is sign-off's, setup at SS and hold at FF, unless the row says flat.

===================================  =================  =================
Figure                               Release 1.3        Release 1.4
===================================  =================  =================
partition setup / hold, sign-off     +134.6 / +7.7 ps   +127.1 / +8.5 ps
partition power, workload            4.16 mW            4.20 mW
partition cell area                  2,293.3 um2        2,297.5 um2
partition registers (synthesis)      4,258              4,261
partition IR drop                    0.32%              0.29%
partition spare groups, reach        27, 12.1 um        28, 12.0 um
top setup / hold, sign-off           +24.2 / +7.5 ps    +6.9 / +4.4 ps
flat setup / hold                    +12.6 / +8.0 ps    +3.3 / +5.6 ps
core_clk skew / insertion, flat      66.8 / 507.1 ps    65.6 / 514.5 ps
clock gates, enable setup / hold     +61.0 / +86.5 ps   +13.5 / +90.2 ps
block power, workload (est.)         130.2 mW           131.5 mW
top cell area                        5,826.2 um2        5,909.3 um2
top registers (synthesis)            6,488              6,497
top IR drop                          1.10%              1.10%
top spare groups, reach              84, 24.1 um        83, 24.8 um
scan chains, longest                 1,687 flops        1,685 flops
mutants, partition (all / control)   93.3% / 85.0%      93.3% / 80.0%
mutants, top (all / control)         100% / 100%        100% / 100%
===================================  =================  =================

The top's worst setup path runs from ``status_ready`` into the status
queue (``u_status.entry_q[131]``), as the flat worst path does, and the
worst clock-gate enable is a queue entry's gate (``u_status.g_entry[0]``).
The input's budget counts from a register clocked 488 ps into the tree, and
the path from the port carries three hold buffers (60 ps) on the stem that
it shares with the hold paths of the same budget, the mechanism that
``spares.rst`` (section 6) describes for release 1.3. The REPORT mend adds
no gate to the queue's enables or its entries, but the new layout placed
the queue differently: the flow's own final timing read +31.6 ps setup on
the top, against sign-off's +6.9 ps. The partition lost 7.5 ps of setup,
on the paths from ``dsk_pop`` into the deskew count, which the change does
not touch, and its worst hold rose by 0.8 ps.
The new crossing has 313 ps of slack under its 470 ps bound in synthesis.

An excerpt of the top's sign-off log of the run:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 3304 s
   PASS  mutants      2 of 2 items passed, 4582 s
   PASS  drc          3 of 3 items passed, 6160 s
   SIGNOFF PASS sre_top: 30 passed; not applicable: frozen, antenna, faults, record

4. Not checked
==============

* The top's setup margin is thin (+6.9 ps at sign-off, +3.3 ps flat). The
  proposal of release 1.3, to leave the spare flops out of the clock tree
  and hang them on its leaves afterwards, was not built.
* The small-skew side of fault 4 (a figure too high at about 5 blocks) has
  no committed test, only the scratch bench above.
* No test reaches a REPORT count of 255, where a further REPORT raises no
  event (SRE Interface, section 4.2).
* The alignment model does not model the drain, and its runs were not
  repeated, because the model checker is not installed on this machine.
* Partition survivors 100 and 108 stay, with the reasons of
  ``mutant_survivors.rst``. The port bench cases for the other four came
  after the run, and the mutants check on them ran alone
  (``mutant_survivors.rst``, release 1.4).
* In ``make signoff`` the top's synthesis and floorplan ran a second time at
  the start of the second step, because the synthesis input stamp is taken
  when make reads the file, before the first step has built the partition's
  Liberty views. Both outputs were unchanged, so no later stage ran again.
