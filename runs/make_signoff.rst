.. ============================================================================
.. make_signoff.rst   Clean make signoff of both levels
.. ============================================================================

=====================================
make signoff from a clean checkout
=====================================

1. Run
======

``make signoff`` ran in a fresh clone of commit 21c9af3, with ``build/`` a
link to an empty folder under ``/var/cache``. It started at 01:55 UTC on
2026-12-26 and ended with exit status 0 after 1 h 50 min 31 s. The make
target rebuilt both levels from the committed files to GDS (the top's ECO
stage included), ran ``signoff run`` of each level with ``--record``, every
own script, and ``make handoff``. Two earlier starts that morning stopped
within a minute and are described in section 4.

The routed databases equal those of run 7 byte for byte. The partition's
``final.def`` (sha256 00ebaa82) and the top's (f6b9dba7) are those that
the whole sign-off runs of ``sre_lane_signoff.rst`` and
``sre_top_signoff.rst`` judged, and so are the views, the routed pictures
under ``runs/images/`` and the recorded figures. ``--record`` wrote the same
17 figures of each level, so ``runs/signoff.csv`` did not change.

2. Sign-off
===========

The partition's run took 28 minutes, beside the top's layout. Its check
lines are below.

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      6 of 6 items passed, 2 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  size         2 of 2 items passed, 23 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  design       14 of 14 items passed, 34 s
    PASS  equiv        5 of 5 items passed, 47 s
    PASS  lvs          7 of 7 items passed, 72 s
    PASS  placement    4 of 4 items passed, 74 s
    PASS  rtl          5 of 5 items passed, 132 s
    PASS  routing      5 of 5 items passed, 157 s
    PASS  grid         7 of 7 items passed, 239 s
    PASS  crossings    8 of 8 items passed, 318 s
    PASS  coverage     4 of 4 items passed, 536 s
    PASS  power        4 of 4 items passed, 602 s
    PASS  bench        16 of 16 items passed, 607 s
    PASS  parasitics   3 of 3 items passed, 663 s
    PASS  electrical   13 of 13 items passed, 663 s
    PASS  slack        39 of 39 items passed, 664 s
    PASS  corners      11 of 11 items passed, 664 s
    PASS  ir           2 of 2 items passed, 774 s
    PASS  constrained  19 of 19 items passed, 969 s
    PASS  clocks       16 of 16 items passed, 969 s
    PASS  exceptions   3 of 3 items passed, 971 s
    PASS  sdc          23 of 23 items passed, 971 s
    PASS  drc          3 of 3 items passed, 1106 s
    PASS  gatesim      24 of 24 items passed, 1411 s
    PASS  mutants      2 of 2 items passed, 1654 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sre_lane: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

The top's run took 78 minutes, beside the own scripts, and read the
partition's run in its levels check. Its check lines are below.

::

    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  rebuilt      5 of 5 items passed, 9 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    6 of 6 items passed, 69 s
    PASS  coverage     6 of 6 items passed, 89 s
    PASS  design       14 of 14 items passed, 90 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  rtl          6 of 6 items passed, 140 s
    PASS  bench        23 of 23 items passed, 261 s
    PASS  placement    4 of 4 items passed, 273 s
    PASS  gatesim      24 of 24 items passed, 363 s
    PASS  crossings    5 of 5 items passed, 468 s
    PASS  grid         7 of 7 items passed, 1314 s
    PASS  mutants      2 of 2 items passed, 1574 s
    PASS  lvs          7 of 7 items passed, 1680 s
    PASS  power        11 of 11 items passed, 2098 s
    PASS  parasitics   3 of 3 items passed, 2691 s
    PASS  electrical   13 of 13 items passed, 2692 s
    PASS  slack        42 of 42 items passed, 2692 s
    PASS  corners      11 of 11 items passed, 2692 s
    PASS  drc          3 of 3 items passed, 4090 s
    PASS  exceptions   3 of 3 items passed, 4137 s
    PASS  clocks       10 of 10 items passed, 4137 s
    PASS  constrained  19 of 19 items passed, 4138 s
    PASS  sdc          28 of 28 items passed, 4140 s
    PASS  ir           2 of 2 items passed, 4415 s
    PASS  routing      5 of 5 items passed, 4643 s
    PASS  macros       19 of 19 items passed, 4650 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sre_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

The lock check was not applicable because the clean clone stood outside the
project's folder, where the locked copy is not found. ``signoff lock`` on
the same commit passes, and CI runs the lock check on every landing. The
release runs of section 5 judge it.

The main figures are listed below.

===============================  ==============  ===============
Figure                           Partition       Top
===============================  ==============  ===============
setup slack, func, SS            +109.3 ps       +15.6 ps (est.)
hold slack, FF                   +7.4 ps         +4.4 ps (est.)
setup slack, shift, SS           +113.0 ps       +5,297.4 ps
IR drop                          0.31%           0.98%
power, workload                  8.91 mW         174.7 mW
die area (goal)                  4,800.9 um2     169,361.3 um2
                                 (4,850)         (176,000)
lines / branches covered         100% / 98.9%    99.5% / 99.2%
mutants, all / control           96.7% / 85.0%   100% / 95.0%
cells, buffers and ties aside    14,503          20,440
===============================  ==============  ===============

The mutant figures rose from the whole runs of run 7 (93.3% / 75.0% and
96.7% / 90.0%) with the errors run's new checks (``mutant_survivors.rst``).
The partition keeps survivors 29, 98, 99 and 106 and the top survivor 109,
each with its written reason there.

3. Own scripts
==============

Every own script passed on the rebuilt layout, as listed below.

=====================================  ==========================================================
Script (make target)                   Result
=====================================  ==========================================================
``lane-clocks``                        8 passed, 0 failed; partition core_clk skew 7.7 ps
``top-clocks``                         50 passed, 0 failed; core_clk 67.0 / 508.5 ps flat
``gray-report``                        196 passed, 0 failed; worst Gray bit 153.8 ps, skew 12.9 ps
``clock-tree-report``                  316 passed, 0 failed, SS and FF, both modes
``top-flat``                           4 x 32 passed; setup +13.1 ps SS, hold +10.4 ps FF
``lane-targets``, ``top-targets``      6 passed each; utilization 58.0% and 54.6%, channels
                                       12.00 um, SLVT 0.0%
``sim-checks``                         partition scan shift, 4 chains, and RTL four-state reset
``scan-shift-top``                     36 chains, no wrong bit
``xcheck-netlists``                    0 unknown of 32 status and 1,024 chain bits
``handoff``                            views, MANIFEST (21c9af3), SDC view check 8 passed
=====================================  ==========================================================

``lane-targets`` also printed the top's utilization on its placement
(54.0%), which is the figure before the clock tree and repair. The SDC view
check read each mode's view alone and met the sign-off figures within 0.8 ps
(partition func setup +110.1 against +109.3 ps, top func +15.6 and +4.4 ps
as in sign-off).

After the run, ``make handoff-negatives reports-negatives`` on the same
build saw every hand-off and report check fail on its bad input: an SDC
view without a port budget (+3.7 ps off sign-off), missing parasitics, a
missing figure, a failed run, a changed layout, views that differ, a
missing netlist, exceeded limits and a cut results file (56 s).

4. What failed and what followed
================================

The first start stopped at once, because the hand-off's view rules named
the partition's ``final.odb`` without the stage that builds it. The fix made
the routed databases depend on each level's final stage (commit 1d4bc3c).

The second start stopped after the partition's flow, when sign-off refused
``--release`` with ``--record``: a release compares the figures with the
committed record. ``make signoff`` now records, and ``make release`` runs
the release bars on the same layouts (commit 21c9af3).

In the run the top's synthesis and floorplan ran a second time at the start
of the second sub-make, because their input stamps name the partition's
views, which did not exist when make first read the Makefile. Both gave the
same outputs, so no later stage reran.

5. Release runs
===============

``make release`` ran both levels at the release bars on the layouts of this
run and against its recorded figures, in a clone of commit 21c9af3 inside
the project's folder, from 03:45 to 05:09 UTC. Both verdicts are below.

::

    SIGNOFF PASS sre_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS sre_top: 31 passed; not applicable: frozen, antenna, faults

The lock check passed at both levels there, and the record check compared
19 figures of each level with ``runs/signoff.csv``
and passed. This is release 1.0.
