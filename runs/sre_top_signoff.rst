.. ============================================================================
.. sre_top_signoff.rst   Whole sign-off runs of the top
.. ============================================================================

==============================
Top level: whole sign-off runs
==============================

Run
===

``signoff run signoff/sre_top.toml -j 6 --record --out
build/signoff_top_full`` at commit 24a16cf, on run 7 of
``top_scan_chains.rst`` (``make top-final top-gds``), with the partition's
views of commit 37ddbc1 and the partition's whole run of
``sre_lane_signoff.rst``, which the levels check read. The run took about
70 minutes and wrote the top's 17 main figures to ``runs/signoff.csv``. Its
check lines are below.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  coverage     6 of 6 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  rtl          6 of 6 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        23 of 23 items passed, 96 s
    PASS  crossings    5 of 5 items passed, 199 s
    PASS  placement    4 of 4 items passed, 236 s
    PASS  gatesim      24 of 24 items passed, 248 s
    PASS  grid         7 of 7 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 750 s
    PASS  lvs          7 of 7 items passed, 1014 s
    PASS  parasitics   3 of 3 items passed, 2156 s
    PASS  electrical   13 of 13 items passed, 2156 s
    PASS  slack        42 of 42 items passed, 2157 s
    PASS  corners      11 of 11 items passed, 2157 s
    PASS  drc          3 of 3 items passed, 2607 s
    PASS  power        11 of 11 items passed, 2853 s
    PASS  exceptions   3 of 3 items passed, 3359 s
    PASS  clocks       10 of 10 items passed, 3360 s
    PASS  constrained  19 of 19 items passed, 3360 s
    PASS  sdc          28 of 28 items passed, 3362 s
    PASS  ir           2 of 2 items passed, 3901 s
    PASS  macros       19 of 19 items passed, 3901 s
    PASS  routing      5 of 5 items passed, 4102 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sre_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Main figures: setup slack +15.6 ps (func, SS), hold slack +4.4 ps (FF, both
modes), shift setup +5,297 ps, IR drop 0.98% (limit 1.5%), power 174.7 mW
on the workload run, lines 99.5% and branches 99.2% covered, mutants 96.7%
caught and 90.0% in control logic, 20,446 synthesized cells and 136,464 in
all levels. The top's own utilization (34.4% against 52%) is not a sign-off
figure. It is the one row of ``signoff/pending``.

Earlier runs
============

The first whole run, at commit 219538b, failed on structure (scan chains
not stitched) and had not ended when its session closed. A run at commit
418b6c7 on the stitched top was stopped after 42 minutes, with every check
that had reported passing, when the alignment fix made a rebuild
necessary. A run at commit d25e221 on run 5 of ``top_scan_chains.rst``
failed on four checks, each mended before this run:

* ir: 2.37% (VDD) and 2.77% (VSS) at the map SRAM, mended by its own grid.
* electrical: one pin 38 ps over the 320 ps slew limit, mended by the ECO.
* routing: M4 wires of ``core_clk`` and ``core_rst_n`` along the notch edge,
  mended by the strip at the pins.
* sdc: zero functional budgets on the scan ports, now 10% of the period.
