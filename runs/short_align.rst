.. ============================================================================
.. short_align.rst   Release 1.5: elastic deletions after a short align
.. ============================================================================

=============================================
Release 1.5: elastic deletions after a flush
=============================================

1. Change
=========

Release 1.5 mends one fault of release 1.4's partition RTL and lays out
both levels again with release 1.4's flow, outlines, pins, macro placement
and spare-cell plan. No port, register or event word changed.

Release 1.4 let the elastic write side delete any block but a marker from
the time its view of the flush rose until it wrote a marker while that view
was low. The hunt after a flush takes the first marker that the elastic
read side delivers, and after a short ``dsk_align`` that can be a marker
written before the write side's view fell: one still unread behind a held
read side, or one written during the synchronizer cycles. The write side
then went on deleting the blocks after that marker while its level stood
above the band, and the deskew buffer never saw them. Through ``sre_top``
a restore was not affected, since the top ends each flush just after every
lane has passed a marker, but the partition's port contract (SRE Interface,
section 3.4) lost data.

The mend bases the deletion on the deskew buffer's own state, not on the
flush:

===========================  ==================================================
File                         Change
===========================  ==================================================
``lane_deskew.sv``           A register ``dropping_q``, 1 from the cycle after a
                             flush or reset begins until the hunt stores its
                             marker, drives a new output ``dropping``.
``lane_elastic.sv``          ``dropping`` replaces the flush as the input of the
                             write side's synchronizer (``u_sync_dropping``).
                             The write side keeps the position of the last
                             marker that it wrote and a flag that stays set
                             until a read pointer view one register older than
                             the synchronized pointer shows it read. A block
                             other than a marker is deletable only while the
                             synchronized state is 1 and the flag is 0.
``sre_lane.sv``              The new net between the two.
``sre_lane_budgets.sdc``     The crossing's bound of 470 ps and no hold check
                             now start at ``u_deskew.dropping_q``.
``signoff/sre_lane.toml``    The [[crossing]] entry follows the new source.
===========================  ==================================================

The pointer view that the flag reads is three ``rx_clk`` cycles older than
the view of the dropping state, more than one ``core_clk`` cycle plus both
crossing bounds, so the flag never clears before the dropping state can
show the hunt that took the marker. A deleted block then follows every
marker still in either buffer, and the deskew buffer drops it. The
argument is written out in specification section 6. The alignment model
(``formal/lane_align.m``) does not model these deletions, and its runs
were not repeated, because its model checker is not installed.

2. Tests
========

The port bench (``tb/lane/sre_lane_port_tb.sv``) has three new groups of
runs. Each aligns on a marker, sends a marker M and drops ``dsk_align``
for 1, 2 or 4 cycles at 0 to 8 edges after M is sent, then checks that M
is the first entry popped and that every non-idle block sent after it is
popped in order. The held group holds ``dsk_pop`` at 0 for 18 edges ahead
of the align, so that the deskew stop holds the elastic read side; the
free group pops at once; the lane-up group resets the rx side with
``dsk_align`` held and releases it 0 to 9 edges after the lane comes up.
A few points repeat with ``rx_clk`` 0.05 and 0.9 of a cycle late and at
+100 ppm. The lines below are the bench's summary lines from ``make
lane-port-bench`` on each RTL.

=======================================  ======================  ======================
Group                                    Release 1.4 RTL         Release 1.5 RTL
=======================================  ======================  ======================
held read side                           12 of 23 runs lose      0 of 23
                                         5 to 7 blocks
free read side                           0 of 23                 0 of 23
lane coming up                           4 of 12 lose 1 or 2     0 of 12
held, three other clockings              7 of 12                 0 of 12
free, three other clockings              0 of 6                  0 of 6
lane coming up, three other clockings    3 of 6                  0 of 6
bench result                             76 errors, BENCH FAIL   BENCH PASS
=======================================  ======================  ======================

A typical failing line on release 1.4's RTL::

   ERROR edge 25405, short align, held read side, M at A-5, 1-cycle align:
   block 1 after marker 86 (data 839a21ea9d2e9064, sent at edge 25285)
   missing, the pop at edge 25308 gave block 2

The free group loses nothing on either RTL, because with the read side
running the level stays in its band and the write side deletes no block
at all. Such runs only guard the contract. The bench took about 0.6 s
before the new groups and about 1.3 s after, in 41,051 edges.

The tests of release 1.4's fault 4 still pass: the system testbench's skew
run reads 23 and 24 after its two restarted hunts, as before, and all
twelve runs pass at both levels (``signoff --only design,bench`` at commit
5ec1dfd).

3. Layouts and sign-off
=======================

Both levels were laid out and signed off by one ``make signoff`` from an
empty build folder at commit 04bcb39 (clone of the repository, build under
``/var/cache``). A development build of the RTL commit bda5f3a had given
the same final DEFs byte for byte (SHA-256 d1c433f8 for the partition and
806028d3 for the top), and the committed views were rebuilt from it first,
since sign-off's rebuilt check compares them with the build. Sign-off said
SIGNOFF PASS for the partition in 28 checks and for the top in 30 checks,
both modes, and every own script passed. The table sets the figures of
that run against release 1.4's (``port_mends.rst``, section 3). Slack is
sign-off's, setup at SS and hold at FF, unless the row says flat.

===================================  =================  =================
Figure                               Release 1.4        Release 1.5
===================================  =================  =================
partition setup / hold, sign-off     +127.1 / +8.5 ps   +103.5 / +6.6 ps
partition power, workload            4.20 mW            4.19 mW
partition cell area                  2,297.5 um2        2,294.2 um2
partition cells (synthesis)          8,452              8,567
partition IR drop                    0.29%              0.30%
partition spare groups, reach        28, 12.0 um        25, 12.3 um
top setup / hold, sign-off           +6.9 / +4.4 ps     +20.3 / +8.1 ps
flat setup / hold                    +3.3 / +5.6 ps     +12.7 / +8.1 ps
core_clk skew / insertion, flat      65.6 / 514.5 ps    78.3 / 507.1 ps
clock gates, enable setup / hold     +13.5 / +90.2 ps   +12.7 / +87.5 ps
block power, workload (est.)         131.5 mW           130.4 mW
top cell area                        5,909.3 um2        5,875.6 um2
top IR drop                          1.10%              1.10%
top spare groups, reach              83, 24.8 um        81, 24.6 um
scan chains, longest                 1,685 flops        1,683 flops
mutants, partition (all / control)   93.3% / 80.0%      93.3% / 75.0%
mutants, top (all / control)         100% / 100%        96.7% / 100%
===================================  =================  =================

The partition's worst setup path is the same as in release 1.4, the
``dsk_pop`` input budget into the deskew count (``u_deskew.count_q[1]``),
24 ps slower after placement. The top's worst setup path runs from ``status_ready`` into the
enable of a status queue gate (``u_status.g_entry[4]``), in sign-off and
flat, and the top's hold margin grew. The partition lost three spare
groups and the top two, both still within the reach and area targets.
The partition's control mutants share dropped by the new mutant 95, which
only the port bench catches, and the top's share by the same change in one
placement (``mutant_survivors.rst``, release 1.5).

Both levels were then run at the release bars on the same layouts, by
``signoff run --release`` for each level rather than one ``make release``.
The partition's run started after its figures were recorded (commit
194dedd) and said SIGNOFF PASS in 29 checks. The top's run started beside
the top's full run, before that run had recorded its figures. Its record
check ran after they were written and compared with them (commit 901c27f),
its own figures equal them, and it said SIGNOFF PASS in 31 checks, both
modes. ``make handoff`` passed 8 of 8 checks at the end of the clean run,
and CI (``.ci/run`` with an empty home folder, 4 threads, clone at commit
04bcb39) passed 9 of 9 steps.

An earlier start of the same run, before the committed views had been
rebuilt, was stopped when the partition's rebuilt check failed on them,
and a sign-off process left over from it then stopped the next start,
which shared its build folder. The run above used a new build folder. No
figure comes from those two starts, nor from a first top release run that
started before the top's views were built and failed its rebuilt check.
