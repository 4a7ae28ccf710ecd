.. ============================================================================
.. sre_lane_signoff.rst   Whole sign-off run of the partition
.. ============================================================================

====================================
Lane partition: whole sign-off run
====================================

Run
===

``signoff run signoff/sre_lane.toml -j 4 --out build/signoff_lane_full``
at commit 37ddbc1, on the routed partition of ``make lane-final lane-gds
lane-views`` at the same commit (outline 36.288 x 132.3 um). The run took
28 minutes. The verdict was SIGNOFF FAIL: 24 checks passed, mutants and
gatesim failed, record stayed open. The check lines of the report are below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    6 of 6 items passed, 31 s
    PASS  design       14 of 14 items passed, 32 s
    PASS  equiv        5 of 5 items passed, 53 s
    N/A   antenna      the kit has no antenna rules
    N/A   macros       the layout holds no macro
    PASS  crossings    8 of 8 items passed, 113 s
    PASS  lvs          7 of 7 items passed, 167 s
    PASS  rtl          5 of 5 items passed, 273 s
    PASS  placement    4 of 4 items passed, 396 s
    PASS  routing      5 of 5 items passed, 478 s
    PASS  bench        15 of 15 items passed, 553 s
    PASS  parasitics   3 of 3 items passed, 622 s
    PASS  electrical   13 of 13 items passed, 622 s
    PASS  corners      11 of 11 items passed, 622 s
    PASS  slack        39 of 39 items passed, 623 s
    PASS  grid         7 of 7 items passed, 716 s
    PASS  exceptions   3 of 3 items passed, 934 s
    PASS  clocks       16 of 16 items passed, 934 s
    PASS  constrained  19 of 19 items passed, 934 s
    PASS  sdc          23 of 23 items passed, 934 s
    PASS  coverage     3 of 3 items passed, 948 s
    PASS  power        4 of 4 items passed, 987 s
    PASS  ir           2 of 2 items passed, 1055 s
    FAIL  gatesim      0 of 22 items passed, 1316 s
    PASS  drc          3 of 3 items passed, 1357 s
    FAIL  mutants      0 of 2 items passed, 1682 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

Main figures: setup slack +109.3 ps (func, SS), hold slack +7.4 ps (FF),
utilization 58.0%, 14,509 synthesized cells, 0 router violations, 0 DRC
violations beyond the stock block's markers, IR drop 0.32% (limit 1.5%),
power 8.94 mW on the workload run, lines 100% and branches 97.9% covered.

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

Failures and what followed
==========================

gatesim: every run from the random and all-ones starts fired the staging
order assertion in ``top_config`` in the first cycle. Its only disable was
the top's pipelined reset, which is itself random before the first reset.
The assertion moved beside the latency assertions in ``sre_top``, where
the raw ``core_rst_n`` disables it too (commit ddd828d). ``signoff run
signoff/sre_lane.toml --only gatesim`` at that commit then passed all 22
items in 786 s.

mutants: 25 of 30 caught (83.3%, at least 85%) and 13 of 20 in control logic
(65%, at least 70%). The survivors lie in the elastic overflow toggle and
its wait count, a read-pointer synchronizer stage and the deskew buffer's
full test. Better tests are the next work; the row stays in
``signoff/pending``.

record: ``runs/signoff.csv`` holds no row for the partition yet.
