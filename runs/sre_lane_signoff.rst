.. ============================================================================
.. sre_lane_signoff.rst   Whole sign-off run of the partition
.. ============================================================================

====================================
Lane partition: whole sign-off run
====================================

Run
===

``signoff run signoff/sre_lane.toml -j 4 --record --out
build/signoff_lane_full`` at commit d25e221, on the routed partition of
``make lane-final lane-gds lane-views`` (outline 36.288 x 132.3 um), whose
layout has not changed since commit 37ddbc1. The run took 27 minutes and
wrote the partition's 17 main figures to ``runs/signoff.csv``. The top's
levels check reads this run. Its check lines are below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   macros       the layout holds no macro
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 18 s
    PASS  structure    6 of 6 items passed, 19 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  placement    4 of 4 items passed, 33 s
    PASS  lvs          7 of 7 items passed, 63 s
    PASS  equiv        5 of 5 items passed, 89 s
    PASS  grid         7 of 7 items passed, 123 s
    PASS  crossings    8 of 8 items passed, 195 s
    PASS  parasitics   3 of 3 items passed, 200 s
    PASS  electrical   13 of 13 items passed, 200 s
    PASS  slack        39 of 39 items passed, 200 s
    PASS  corners      11 of 11 items passed, 200 s
    PASS  routing      5 of 5 items passed, 205 s
    PASS  rtl          5 of 5 items passed, 238 s
    PASS  constrained  19 of 19 items passed, 515 s
    PASS  clocks       16 of 16 items passed, 515 s
    PASS  exceptions   3 of 3 items passed, 516 s
    PASS  sdc          23 of 23 items passed, 516 s
    PASS  coverage     4 of 4 items passed, 568 s
    PASS  bench        16 of 16 items passed, 599 s
    PASS  power        4 of 4 items passed, 627 s
    PASS  ir           2 of 2 items passed, 724 s
    PASS  drc          3 of 3 items passed, 881 s
    PASS  gatesim      24 of 24 items passed, 1209 s
    PASS  mutants      2 of 2 items passed, 1641 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sre_lane: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Main figures: setup slack +109.3 ps (func, SS), hold slack +7.4 ps (FF, both
modes), utilization 58.0%, 14,509 synthesized cells, IR drop 0.31% (limit
1.5%), power 8.91 mW on the workload run, lines 100% and branches 98.9%
covered, mutants 93.3% caught and 75.0% in control logic. The bench runs
with the top's RTL, so its runs include the reset_phase run of commit
775f4d7.

The own clock report (``make lane-clocks``) on the same layout gave:

::

    PASS  core_clk skew                               7.7 ps  limit  100 ps  2641 sinks, partition only
    PASS  core_clk insertion from partition pin     142.0 ps  limit  595 ps  partition only
    PASS  rx_clk skew                                 5.3 ps  limit   80 ps  1616 sinks
    PASS  rx_clk insertion from partition pin       115.5 ps  limit  350 ps  entry at 0.0 ps
    PASS  write_pointer skew                         12.9 ps  limit  100 ps
    PASS  write_pointer worst bit                   153.8 ps  limit  470 ps  bits 154 142 147 142 147
    PASS  read_pointer skew                           6.5 ps  limit  100 ps
    PASS  read_pointer worst bit                    136.8 ps  limit  470 ps  bits 132 132 135 137 134

Earlier runs
============

The first whole run, at commit 37ddbc1, failed on gatesim, because the
staging order assertion in ``top_config`` fired on random start values
before the first reset (moved beside the latency assertions in
``sre_top``, commit ddd828d), and on mutants, 83.3% and 65% in control
logic, which better tests raised (commit 9cc8875). Of two whole runs at
commits 101032f and 418b6c7, the first failed only on record, because its
pending row was still listed, and the second passed. The top's alignment
RTL and the bench changed after them (commits 49e36f0 and 775f4d7), so the
run above repeats them.
