.. ============================================================================
.. releases.rst   Release sections and target tables
.. ============================================================================

========
Releases
========

A release of the SRE is one commit whose ``make signoff`` run rebuilt both
levels to GDS and passed sign-off, and whose ``make release`` runs passed
both levels at the release bars. Each release has one section below, the
newest first, and each table names the run that made its figures. The
README gives the current release's targets and one row for every earlier
release.

1. Release 1.4
==============

Release 1.4 is commit ef22f14, the sources of its clean ``make signoff``:
release 1.3 with four faults at the ports mended in the RTL. Both levels
said SIGNOFF PASS in that run and at the release bars. Release 1.5
supersedes it (``short_align.rst``). The section below is the README's
section of that release, with its figures; the files and make targets that
it names are those of commit ef22f14.

Release 1.4 mends the faults below. No port, register or event word
changed, and each fault has a test that failed on release 1.3's RTL and
passes now (``runs/port_mends.rst``, section 2).

* A ``col_valid`` sampled in the last shift cycle of a partition's
  readback added a 1,027th shift. It is now ignored, as SRE Interface
  section 3.5 gives.
* A hunt whose last marker flag rose as the hunt timer reached 36 both
  popped and started again, and ALIGNED read 36. The restart now wins.
* A REPORT that came while an earlier REPORT's COUNTERS were being sampled
  restarted that set. Every REPORT now gives its own eight COUNTERS,
  lanes 0 to 7, after those of the earlier one.
* After a hunt that started again, the skew figure could be up to 8 blocks
  off, because a held elastic read side had raised the early lanes' levels
  and only the host's idles brought them back. A flushed lane's write side
  now deletes any block but a marker until the first marker after the
  flush, so the levels are back in their band before the next hunt.

The documents were also corrected where they were false or left an outcome
open at the ports and resets (SRE Interface sections 3.4 to 3.6, 5.2, 5.3,
6 and 7, specification sections 8, 13 and 14). The reset-busy handshake of
specification section 14.3 is now described as the RTL runs it, and the
minimum reset lengths of section 14.4 are derived from the pipelines that
each reset clears.

The scripts of earlier changes stay in the tree, outside the build and CI.
The functional ECO stage (``flow/sre_top/functional_eco.tcl``,
``flow/sre_top/eco_paths.tcl`` and ``scripts/eco_patch.py``) runs as ECO 1
at commit 890b492, the release 1.2 commit, whose make rules and patches
call it. The metal-only ECO stage ``flow/sre_top/metal_eco.tcl`` ran at
commit a000aef, with its edit file ``runs/metal_trial/edits.txt``, on a
development top of release 1.3 whose cells and nets the file names
(``runs/spares.rst``, section 5).

The table below gives each target of the specification with the figure
that the clean ``make signoff`` at commit ef22f14 measured, and the check
or make target that gave it. Figures that rest on the typical-only SRAM
views are estimates. Utilization counts every placed instance over the
core, which at the top is the L (specification, section 17.1).

=================================  ==============  =========================  ==============================
Target                             Limit           Measured                   Check in that run
=================================  ==============  =========================  ==============================
Dictionary shifts per 1,000 cyc.   >= 995          995.9                      sign-off bench, workload run
Literal shifts per 1,000 cycles    >= 497          497.9                      sign-off bench, literal run
Skew and ppm acceptance restore    bit-exact       bit-exact at 24 blocks     sign-off bench, skew run
ALIGNED lane skew at 24 blocks     22 to 26        24, restarted 23 and 24    sign-off bench, skew run
Column latency                     <= 7 cycles     6 cycles, both kinds       RTL assertion, every bench run
Power, partition                   <= 6.0 mW       4.20 mW                    partition sign-off, power
Power, whole block                 <= 150 mW       131.5 mW (est.)            top sign-off, power
Partition setup / hold (SS / FF)   >= 0            +127.1 / +8.5 ps           partition sign-off, slack
Partition utilization              58 +- 3%        59.5%                      ``make top-targets``
Partition die area                 <= 4,850 um2    4,060.0 um2                partition sign-off, goals
Partition IR drop                  <= 1.5%         0.29%                      partition sign-off, ir
rx_clk skew / insertion, flat      80 / 350 ps     7.9 / 155.6 ps             ``make top-clocks``
Gray pointer skew / worst bit      100 / 470 ps    10.3 / 143.1 ps            ``make gray-report``
core_clk skew / insertion, flat    100 / 595 ps    65.6 / 514.5 ps (est.)     ``make top-clocks``
Clock gates, enable setup / hold   >= 0            +13.5 / +90.2 ps           ``make clock-tree-report``
Top setup / hold (SS / FF)         >= 0            +6.9 / +4.4 ps (est.)      top sign-off, slack
Flat setup / hold (SS / FF)        >= 0            +3.3 / +5.6 ps (est.)      ``make top-flat``
Top utilization                    52 +- 4%        52.1%                      ``make top-targets``
Top die area                       <= 176,000 um2  163,259 um2                top sign-off, goals
Top IR drop                        <= 1.5%         1.10%                      top sign-off, ir
Channels                           <= 12 um        12.00 um                   ``make top-targets``
SLVT share                         <= 35%          0.0%                       ``make top-targets``
Scan shift, 36 chains              no wrong bit    no wrong bit               ``make scan-shift-top``
Unknowns after reset, netlists     none            0 of 1,056 output bits     ``make xcheck-netlists``
Spare reach, partition / top       15 / 25 um      12.0 / 24.8 um             ``make spare-check``
Spare area, partition / top        1.5 to 4%       3.36% / 3.87%              ``make spare-check``
Abstracts against release 1.2      equal           outline, 601 / 2,712 pins  ``make abstract-check``
Mutants, partition (all / ctrl.)   85% / 70%       93.3% / 80.0%              partition sign-off, mutants
Mutants, top (all / control)       85% / 70%       100% / 100%                top sign-off, mutants
Coverage, partition (lines / br.)  90% / 90%       100% / 98.9%               partition sign-off, coverage
Coverage, top (lines / branches)   90% / 90%       99.6% / 99.2%              top sign-off, coverage
=================================  ==============  =========================  ==============================

The top keeps less setup margin than release 1.3 (+6.9 against +24.2 ps),
on the path from ``status_ready`` into the status queue
(``runs/port_mends.rst``, section 3). The partition's mutants figure is that
of the system testbench, which binds at the release bars. Port bench cases
added after the run answer four of its six survivors
(``runs/mutant_survivors.rst``, release 1.4).

2. Release 1.3
==============

Release 1.3 is commit e148aac: release 1.2's RTL laid out again on both
levels with spare cells. It was not completed as a release. Its clean
``make signoff`` at 397f1fb said SIGNOFF PASS for both levels but exited 2
on the abstract check's recipe (fixed in 706f096), and the top was not run
at the release bars, so release 1.4 supersedes it. The section below is
the README's section of that release, with its figures.

Each level holds groups of 22 spare cells and a tie cell, placed by a cover
of the placed logic: 27 groups in the partition and 84 at the top, 3.2% and
4.0% of the levels' cell area, every cell within 15 um and 25 um of a
complete group. Spare flops are clocked and sit in the scan chains, so a
change that uses one wires only D and QN. The spares are listed in
``doc/spares/``, and the integration notes (section 13) say how a
metal-only change uses them. A trial wired an inverter pair from one group
into the routed top by metal alone, and sign-off's frozen check found the
base layers unchanged. The plan's review, its fixes and the runs are in
``doc/design_review.rst`` (section 6) and ``runs/spares.rst``. ECO 1's
make rules and configuration are retired, since its change is now in the
sources, and release 1.2 builds from its commit.

The table below gives each target of the specification with the figure
that the development build of commit 397f1fb measured, and the check or
make target that gave it. Its layouts are those that the clean ``make
signoff`` at that commit rebuilds (its final DEFs equal
the development build's byte for byte, SHA-256 bd524b01 for the partition
and d21ca435 for the top). Figures
that rest on the typical-only SRAM views are estimates. Utilization counts
every placed instance over the core, which at the top is the L
(specification, section 17.1).

=================================  ==============  =========================  ==============================
Target                             Limit           Measured                   Check in that run
=================================  ==============  =========================  ==============================
Dictionary shifts per 1,000 cyc.   >= 995          995.9                      sign-off bench, workload run
Literal shifts per 1,000 cycles    >= 497          497.9                      sign-off bench, literal run
Skew and ppm acceptance restore    bit-exact       bit-exact at 24 blocks     sign-off bench, skew run
ALIGNED lane skew at 24 blocks     22 to 26        24                         sign-off bench, skew run
Column latency                     <= 7 cycles     6 cycles, both kinds       RTL assertion, every bench run
Power, partition                   <= 6.0 mW       4.16 mW                    partition sign-off, power
Power, whole block                 <= 150 mW       130.2 mW (est.)            top sign-off, power
Partition setup / hold (SS / FF)   >= 0            +134.6 / +7.7 ps           partition sign-off, slack
Partition utilization              58 +- 3%        59.4%                      ``make top-targets``
Partition die area                 <= 4,850 um2    4,060.0 um2                partition sign-off, goals
Partition IR drop                  <= 1.5%         0.32%                      partition sign-off, ir
rx_clk skew / insertion, flat      80 / 350 ps     9.3 / 153.9 ps             ``make top-clocks``
Gray pointer skew / worst bit      100 / 470 ps    15.4 / 143.0 ps            ``make gray-report``
core_clk skew / insertion, flat    100 / 595 ps    66.8 / 507.1 ps (est.)     ``make top-clocks``
Clock gates, enable setup / hold   >= 0            +61.0 / +86.5 ps           ``make clock-tree-report``
Top setup / hold (SS / FF)         >= 0            +24.2 / +7.5 ps (est.)     top sign-off, slack
Flat setup / hold (SS / FF)        >= 0            +12.6 / +8.0 ps (est.)     ``make top-flat``
Top utilization                    52 +- 4%        52.1%                      ``make top-targets``
Top die area                       <= 176,000 um2  163,259 um2                top sign-off, goals
Top IR drop                        <= 1.5%         1.10%                      top sign-off, ir
Channels                           <= 12 um        12.00 um                   ``make top-targets``
SLVT share                         <= 35%          0.0%                       ``make top-targets``
Scan shift, 36 chains              no wrong bit    no wrong bit               ``make scan-shift-top``
Unknowns after reset, netlists     none            0 of 1,056 output bits     ``make xcheck-netlists``
Spare reach, partition / top       15 / 25 um      12.1 / 24.1 um             ``make spare-check``
Spare area, partition / top        1.5 to 4%       3.24% / 3.97%              ``make spare-check``
Abstracts against release 1.2      equal           outline, 601 / 2,712 pins  ``make abstract-check``
Mutants, partition (all / ctrl.)   85% / 70%       93.3% / 85.0%              partition sign-off, mutants
Mutants, top (all / control)       85% / 70%       100% / 100%                top sign-off, mutants
Coverage, partition (lines / br.)  90% / 90%       100% / 98.9%               partition sign-off, coverage
Coverage, top (lines / branches)   90% / 90%       99.6% / 99.2%              top sign-off, coverage
=================================  ==============  =========================  ==============================

3. Release 1.2
==============

Release 1.2 is commit 890b492: release 1.1 with ECO 1, which adds six scan
flops and 21 gates to the routed top, with 10 buffers for their nets, and
moves or removes no cell. The partition, the outline, the pins and every
other cell of the top are those of release 1.1. The patch, its frozen
check and the figures before and after are in ``runs/eco1.rst``, and the
design review of the change in ``doc/design_review.rst`` (section 5).
``make release`` at 890b492, in a clone inside the project folder so that
the lock check applied, on the layouts of the clean run at 81ebb07, said
SIGNOFF PASS for the partition in 29 checks and the ECO top in 32 checks
and exited 0 (22:20 to 23:49 UTC on 2026-12-26). Later commits change only
the hand-off's timing check (``runs/handoff_views.rst``, section 4) and the
records, which the release's checks do not read. Release 1.2 builds from
its commit: a sign-off run there now reads the lock's RTL, which holds the
change, as changed.

The table below gives each target of the specification with the figure
that the ``make signoff`` run at commit 1de547d measured, and the check or
make target within that run that gave it; the clean runs at 81ebb07 and
a782c40 gave the same figures. The partition's figures are
those of release 1.1, measured again in that run. Figures that rest on the
typical-only SRAM views are estimates. Utilization counts every placed
instance over the core, which at the top is the L (specification, section
17.1).

=================================  ==============  ==========================  ===================================
Target                             Limit           Measured                    Check in that run
=================================  ==============  ==========================  ===================================
Dictionary shifts per 1,000 cyc.   >= 995          995.9                       sign-off bench, workload run
Literal shifts per 1,000 cycles    >= 497          497.9                       sign-off bench, literal run
Skew and ppm acceptance restore    bit-exact       bit-exact at 24 blocks      sign-off bench, skew run
ALIGNED lane skew at 24 blocks     22 to 26        24                          sign-off bench, skew run
Column latency                     <= 7 cycles     6 cycles, both kinds        RTL assertion, every bench run
Power, partition                   <= 6.0 mW       4.09 mW                     partition sign-off, power
Power, whole block                 <= 150 mW       128.7 mW (est.)             ECO top sign-off, power
Partition setup / hold (SS / FF)   >= 0            +132.7 / +6.5 ps            partition sign-off, slack
Partition utilization              58 +- 3%        57.2%                       ``make eco1-targets``
Partition die area                 <= 4,850 um2    4,060.0 um2                 partition sign-off, goals
Partition IR drop                  <= 1.5%         0.30%                       partition sign-off, ir
rx_clk skew / insertion, flat      80 / 350 ps     9.9 / 154.0 ps              ``make eco1-clock-tree-report``
Gray pointer skew / worst bit      100 / 470 ps    20.6 / 146.1 ps             ``make eco1-gray-report``
core_clk skew / insertion, flat    100 / 595 ps    44.6 / 477.8 ps (est.)      ``make eco1-clock-tree-report``
Clock gates, enable setup / hold   >= 0            +80.9 / +101.9 ps           ``make eco1-clock-tree-report``
Top setup / hold (SS / FF)         >= 0            +47.2 / +10.0 ps (est.)     ECO top sign-off, slack
Flat setup / hold (SS / FF)        >= 0            +39.5 / +6.8 ps (est.)      ``make eco1-flat``
Top utilization                    52 +- 4%        51.8%                       ``make eco1-targets``
Top die area                       <= 176,000 um2  163,259 um2                 ECO top sign-off, goals
Top IR drop                        <= 1.5%         1.10%                       ECO top sign-off, ir
Channels                           <= 12 um        12.00 um                    ``make eco1-targets``
SLVT share                         <= 35%          0.0%                        ``make eco1-targets``
Scan shift, 36 chains              no wrong bit    no wrong bit                ``make eco1-scan-shift``
Unknowns after reset, netlists     none            0 of 1,056 output bits      ``make eco1-xcheck``
ECO cells added / moved            <= 37 / <= 0    37 / 0                      ECO top sign-off, goals
Mutants, partition (all / ctrl.)   85% / 70%       93.3% / 85.0%               partition sign-off, mutants
Mutants, top (all / control)       85% / 70%       100% / 100%                 ECO top sign-off, mutants
Coverage, partition (lines / br.)  90% / 90%       100% / 98.9%                partition sign-off, coverage
Coverage, top (lines / branches)   90% / 90%       99.6% / 99.2%               ECO top sign-off, coverage
=================================  ==============  ==========================  ===================================

4. Release 1.1
==============

Release 1.1 is commit 1923481, the sources of the ``make signoff``
run at commit 014ec37 with that run's recorded figures added. It clocks the
rarely loaded registers of both levels through clock gates and removes the
enable multiplexers that they replace: 48 gates in each partition (the 28
deskew and 16 elastic entries, the signature, the expected signature words
and the capture register) and 114 in the top's own logic (the staging
words, the signature and status registers, and the literal, column, stage 2
and alignment registers). The partition shrank to 32.832 x 123.66 um at
58% utilization, and the top's outline, now sized for 52%, to 699.84 x
233.28 um. On the workload run a partition takes 4.09 mW (8.91 mW in
release 1.0) and the whole block 128.7 mW (174.7 mW). The design
review of the gates, the runs and what failed on the way are in
``doc/design_review.rst`` (section 4) and ``runs/power_recovery.rst``.

``make release``'s two runs judged both levels at the release bars on the
layouts of that ``make signoff`` run and against its recorded figures, in
a clone inside the project folder, so that the lock check applied. The
partition's run, at commit e44449b, which held the partition's record and
differs from 1923481 only in the top's rows of ``runs/signoff.csv``, said
SIGNOFF PASS in 29 checks (10:46 to 11:14 UTC). The top's, at 1923481,
said SIGNOFF PASS in 31 checks (12:01 to 13:24 UTC). Both included the
lock and record checks, and nothing was open.

The release holds the same kinds of files and hand-off as release 1.0
(section 3), and the integration notes (``doc/integration.rst``) give the
new outline, the gates in each clock tree and the power of release 1.1.

The table below gives each target of the specification with the figure
that the ``make signoff`` run at commit 014ec37 measured, and the check or
make target within that run that gave it. The power rows give release
1.0's figure beside it. Figures that rest on the typical-only SRAM views are
estimates. Utilization counts every placed instance over the core, which at
the top is the L (specification, section 17.1).

=================================  ==============  ==========================  ===================================
Target                             Limit           Measured                    Check in that run
=================================  ==============  ==========================  ===================================
Dictionary shifts per 1,000 cyc.   >= 995          995.9                       sign-off bench, workload run
Literal shifts per 1,000 cycles    >= 497          497.9                       sign-off bench, literal run
Skew and ppm acceptance restore    bit-exact       bit-exact at 24 blocks      sign-off bench, skew run
Column latency                     <= 7 cycles     6 cycles, both kinds        RTL assertion, every bench run
Power, partition (release 1.0)     <= 6.0 mW       4.09 mW (8.91 mW)           partition sign-off, power
Power, whole block (release 1.0)   <= 150 mW       128.7 mW (174.7 mW, est.)   top sign-off, power
Partition setup / hold (SS / FF)   >= 0            +132.7 / +6.5 ps            partition sign-off, slack
Partition utilization              58 +- 3%        57.2%                       ``make top-targets``
Partition die area                 <= 4,850 um2    4,060.0 um2                 partition sign-off, goals
Partition IR drop                  <= 1.5%         0.30%                       partition sign-off, ir
rx_clk skew / insertion, flat      80 / 350 ps     9.9 / 154.0 ps              ``make clock-tree-report``
Gray pointer skew / worst bit      100 / 470 ps    20.6 / 146.1 ps             ``make gray-report``
core_clk skew / insertion, flat    100 / 595 ps    44.6 / 477.8 ps (est.)      ``make clock-tree-report``
Clock gates, enable setup / hold   >= 0            +80.7 / +102.0 ps           ``make clock-tree-report``
Top setup / hold (SS / FF)         >= 0            +48.5 / +10.0 ps (est.)     top sign-off, slack
Flat setup / hold (SS / FF)        >= 0            +39.3 / +6.8 ps (est.)      ``make top-flat``
Top utilization                    52 +- 4%        51.8%                       ``make top-targets``
Top die area                       <= 176,000 um2  163,259 um2                 top sign-off, goals
Top IR drop                        <= 1.5%         1.10%                       top sign-off, ir
Channels                           <= 12 um        12.00 um                    ``make top-targets``
SLVT share                         <= 35%          0.0%                        ``make top-targets``
Scan shift, 36 chains              no wrong bit    no wrong bit                ``make scan-shift-top``
Unknowns after reset, netlists     none            0 of 1,056 output bits      ``make xcheck-netlists``
Mutants, partition (all / ctrl.)   85% / 70%       93.3% / 85.0%               partition sign-off, mutants
Mutants, top (all / control)       85% / 70%       100% / 95.0%                top sign-off, mutants
Coverage, partition (lines / br.)  90% / 90%       100% / 98.9%                partition sign-off, coverage
Coverage, top (lines / branches)   90% / 90%       99.5% / 99.2%               top sign-off, coverage
=================================  ==============  ==========================  ===================================

The hand-off's own check of the SDC views, in ``make handoff``, did not
pass for release 1.1. The partition's functional view reads setup at SS
2.6 ps below sign-off, over the check's 2 ps, because it counts its port
budgets from one reference register for all corners
(``runs/power_recovery.rst``, section 2). The view errs on the safe side.
The release 1.1 sizes stand beside the plan's estimate below, from the
same run's size checks, buffers and ties aside.

=========  ==============  ========  =====================================
Level      Estimate        Built     Check in that run
=========  ==============  ========  =====================================
partition  about 21,000    8,418     partition sign-off, size
top        about 18,500    18,283    top sign-off, size
block      about 183,000   85,627    top sign-off, all levels
=========  ==============  ========  =====================================

5. Release 1.0
==============

Release 1.0 is commit 21c9af3, the commit of the ``make signoff`` run
recorded in ``runs/make_signoff.rst``, and a checkout of it still rebuilds
that release. ``make release`` ran both levels at the release bars on that
run's layouts and against its recorded figures, in a clone of the same
commit. Both said SIGNOFF PASS with nothing open, the partition in 29 checks
and the top in 31, the lock and the record checks included (record in
``runs/make_signoff.rst``, section 5).

The release holds the RTL, the testbench and reference model, the
constraints and the flow that rebuild both levels, and the hand-off that
``make handoff`` builds into ``build/handoff/``. For each level the
hand-off gives the GDS, the LEF, Liberty views (partition SS, FF and TT,
top SS and FF), the netlist with and without power pins, the SPEF at SS,
FF and TT, one SDC a mode that reads alone, and a ``MANIFEST`` of every file
with its checksum. The LEF, Liberty and SDC views are also committed under
``views/``, and sign-off checks them against the layout. The Gray-bus and
clock-tree reports go to ``build/handoff/reports/``, and the integration
notes are ``doc/integration.rst``.

The table below gives each target of the specification with the figure
that the ``make signoff`` run at commit 21c9af3 measured, and the check or
make target within that run that gave it. Figures that rest on the
typical-only SRAM views are estimates.

=================================  ==============  ==========================  ===================================
Target                             Limit           Measured                    Check in that run
=================================  ==============  ==========================  ===================================
Dictionary shifts per 1,000 cyc.   >= 995          995.9                       sign-off bench, workload run
Literal shifts per 1,000 cycles    >= 497          497.9                       sign-off bench, literal run
Skew and ppm acceptance restore    bit-exact       bit-exact at 24 blocks      sign-off bench, skew run
Column latency                     <= 7 cycles     6 cycles, both kinds        RTL assertion, every bench run
Partition setup / hold (SS / FF)   >= 0            +109.3 / +7.4 ps            partition sign-off, slack
Partition utilization              58 +- 3%        58.0%                       ``make top-targets``
Partition die area                 <= 4,850 um2    4,800.9 um2                 partition sign-off, goals
Partition IR drop                  <= 1.5%         0.31%                       partition sign-off, ir
rx_clk skew / insertion, flat      80 / 350 ps     5.3 / 119.0 ps              ``make clock-tree-report``
Gray pointer skew / worst bit      100 / 470 ps    12.9 / 153.8 ps             ``make gray-report``
core_clk skew / insertion, flat    100 / 595 ps    67.0 / 508.5 ps (est.)      ``make clock-tree-report``
Top setup / hold (SS / FF)         >= 0            +15.6 / +4.4 ps (est.)      top sign-off, slack
Flat setup / hold (SS / FF)        >= 0            +13.1 / +10.4 ps (est.)     ``make top-flat``
Top utilization                    52 +- 4%        54.6%                       ``make top-targets``
Top die area                       <= 176,000 um2  169,361 um2                 top sign-off, goals
Top IR drop                        <= 1.5%         0.98%                       top sign-off, ir
Channels                           <= 12 um        12.00 um                    ``make top-targets``
SLVT share                         <= 35%          0.0%                        ``make top-targets``
Scan shift, 36 chains              no wrong bit    no wrong bit                ``make scan-shift-top``
Unknowns after reset, netlists     none            0 of 1,056 output bits      ``make xcheck-netlists``
Mutants, partition (all / ctrl.)   85% / 70%       96.7% / 85.0%               partition sign-off, mutants
Mutants, top (all / control)       85% / 70%       100% / 95.0%                top sign-off, mutants
Coverage, partition (lines / br.)  90% / 90%       100% / 98.9%                partition sign-off, coverage
Coverage, top (lines / branches)   90% / 90%       99.5% / 99.2%               top sign-off, coverage
Power, partition / top             none then       8.91 / 174.7 mW             sign-off power, workload run
=================================  ==============  ==========================  ===================================

Utilization counts every placed instance over the core, which at the top
is the L (specification, section 17.1). The built sizes stand beside the
plan's estimate below. They are the cell counts of the same run's size
check, buffers and ties aside, at the partition's deskew depth of 28, the
top of its range. Nothing was added to reach the estimate.

=========  ==============  ========  =====================================
Level      Estimate        Built     Check in that run
=========  ==============  ========  =====================================
partition  about 21,000    14,503    partition sign-off, size
top        about 18,500    20,440    top sign-off, size
block      about 183,000   136,464   top sign-off, all levels
=========  ==============  ========  =====================================
