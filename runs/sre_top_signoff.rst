.. ============================================================================
.. sre_top_signoff.rst   First sign-off run of the top
.. ============================================================================

================================
Top level: first sign-off run
================================

Run
===

``make top-signoff`` (``signoff run signoff/sre_top.toml -j 4 --out
build/signoff_top_full``) on the routed top of ``make top-final top-gds``
at commit 219538b, with the partition of commit 37ddbc1. The run had not
ended when this record was written: the lines below are the checks that had
reported after 42 minutes. Routing, drc, clocks, sdc, constrained,
exceptions, ir, levels and record had not reported.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 73 s
    FAIL  structure    4 of 6 items passed, 75 s
            fail constant_output: 36 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 31 more
            fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": scan_in[32], scan_in[33], scan_in[34], scan_in[35]
    PASS  coverage     7 of 7 items passed, 84 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 112 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 216 s
    PASS  bench        22 of 22 items passed, 222 s
    PASS  crossings    7 of 7 items passed, 362 s
    PASS  placement    4 of 4 items passed, 377 s
    PASS  gatesim      22 of 22 items passed, 437 s
    PASS  lvs          7 of 7 items passed, 979 s
    PASS  mutants      2 of 2 items passed, 1936 s
    PASS  parasitics   3 of 3 items passed, 2278 s
    PASS  electrical   13 of 13 items passed, 2278 s
    PASS  slack        42 of 42 items passed, 2279 s
    PASS  corners      11 of 11 items passed, 2279 s
    PASS  grid         7 of 7 items passed, 2397 s
    PASS  power        11 of 11 items passed, 2514 s

Figures: setup +84.7 ps (func, SS), hold +4.4 ps (FF, rx_data_5[51] into
u_lane5), shift hold +4.4 ps. The flow's own router left 7 markers (M4
spacing at five SRAM pins, and the notch pins off the M5 track grid), so the
routing check is expected to fail.

The own clock report, flat across both netlists with their parasitics at
SS, gave core_clk skew 57.7 ps (limit 100) and insertion 485.4 ps (limit
595), and every Gray pointer figure within its limit (write skew 12.9 ps,
worst bit 153.8 ps; read skew 6.5 ps, worst bit 136.8 ps). The rx_clk
figures were not measured: the script's walk back from the partitions'
registers stops at the partition pin and never reaches the top's net, which
is a fault of the script. ``scripts/design_targets.py`` gave 34.1% for the
top's own utilization against 52%.

Open
====

structure: the top's scan chains are not stitched, so 36 ``scan_out``
ports stay constant and ``scan_in[32]`` to ``scan_in[35]`` are unread.
levels: the partition needs a new whole run, since its last one failed on
mutants and gatesim, which passed afterwards in runs of their own.
