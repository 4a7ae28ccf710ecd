.. ============================================================================
.. eco1.rst   Functional ECO 1 on the routed release 1.1 top
.. ============================================================================

======================================
ECO 1: lane skew in the ALIGNED event
======================================

1. Change
=========

Release 1.2 reports in the ALIGNED event's info bits 13:8 the lane skew that
the deskew buffers absorbed at that alignment (specification, section 7.6).
It is built as a functional ECO on the routed top of release 1.1, whose RTL,
constraints and flow scripts stay as they are. ``make signoff`` rebuilds
both levels of release 1.1, checks that their final DEFs are the recorded
ones (``eco/release11.sha256``: 19d690df for the partition, bcbb7d77 for
the top), and then runs the ECO. The partition does not change.

The RTL change is ``eco/eco1/rtl.patch``, applied with the test change
``eco/eco1/tests.patch`` to a copy of the sources in ``build/eco1/src``.
It adds the register ``aligned_skew_q[5:0]`` in ``top_align``, which takes
the hunt timer at the aligning pop, and ORs it into the ALIGNED word behind
the sequencer's event register. The copy is synthesized as the release top
was, with the same constraints, SRAM views and partition views.

2. Patch
========

No tool computes a functional patch, so ``scripts/eco_patch.py`` builds it
from the two netlists. The new registers (``eco/eco1/registers.txt``) take
their fan-in cones from the new netlist, cut at registers, ports and macro
pins, and each leaf joins the layout's net of the same name. The change
behind the event register is a set of gates written in
``eco/eco1/inserts.txt`` from the patched RTL line that it implements. The
six event registers drive only their inverting output, and no net of the
layout carries the true value, so each OR is built on that output as one
OA21 and takes over every load of it but the scan path. Synthesis had
merged the OR into the status queue's input gates, so the new netlist holds
no such gates to copy, and copying the queue entries' cones would have
rebuilt the enable logic on the top's worst path. The patch is listed
below (``build/eco1/patch.txt``).

=====================================  =====  ==========================================
Cells                                  Count  Types
=====================================  =====  ==========================================
new registers                          6      DFFHQNx1, swapped to SDFHx1 scan flops
their cones from the new netlist       13     6 AO32x1, 6 INVx1, 1 AND2x2
inserted behind the event register     8      NOR3x1, NAND3x1, 6 OA21x2
buffers added by repair                10     3 for slew, 7 for timing
cells removed or resized               0
=====================================  =====  ==========================================

The cones' 9 leaves all matched nets of the layout (the reset, the pop
terms and the hunt timer), and the patch added 27 nets. The ECO stage
(``flow/sre_top/eco1.tcl``) removed the fill, applied the patch, swapped
the new flops to scan flops and stitched them into top chain 0 next to
their nearest flop on an ungated ``core_clk`` leaf (``clknet_leaf_45`` and
``clknet_leaf_54``). It placed the new cells at the mean of the pins that
they share with the layout, 0.2 um on average and 0.5 um at most from there
after legalization, with every release cell locked. It repaired only the
change's nets, routed the 66 nets whose pins changed again, and filled.

3. First attempt
================

The first patch took the whole fan-in cones of every changed register from
the new netlist, for the plan that the design review then changed (a
spread of the eight ``dsk_count`` values, formed by a comparator tree, and
the figure in the sequencer's slot evaluation ahead of the event register).
It added 715 cells, 709 gates and 6 flops, and removed 63. The new synthesis
had restructured the whole event information multiplexer, so the patch
rebuilt about 400 cells of decode logic that the layout already held, 14
levels of new logic behind an old inverter with three slew buffers. After
two rounds of repair, which added 553 cells, the change's own paths missed
setup at SS, as listed below from the flow's extracted reports.

=======================================  ========================
Endpoint                                 Setup at SS, functional
=======================================  ========================
``u_sequencer.event_info_q[8]``          -70.6 ps
``u_sequencer.event_info_q[10]``         -46.8 ps
``u_sequencer.event_info_q[11]``         -40.0 ps
``u_sequencer.event_info_q[9]``          -29.1 ps
``u_align.aligned_skew_q[1]``            -1.1 ps
=======================================  ========================

The comparator tree's 300 cells loaded each ``count_q`` flop with about 11
more pins, which also slowed the release path from ``count_q`` into the
partition's ``dsk_marker`` logic by 18 ps. The design review's finding K1
replaced the spread by the hunt timer, which needs no comparator, and the
figure moved behind the event register, so the slot evaluation and the
status queue keep their routed logic. The second patch is the one of
section 2.

The second patch's first layout passed the ECO's own checks, but sign-off's
extraction found 21 nets with partial parasitics, all nets of the new
flops, among them ``clknet_leaf_45_core_clk`` and ``clknet_leaf_54_core_clk``.
The patch had named the new flops with bare brackets, where the layout
database escapes the brackets of every flattened register's name, so their
pins were left out when sign-off joined the netlist to its extraction. With
the names escaped as the release's are, the same layout passed parasitics,
slack and LVS (``eco_patch.py``, ``layout_name``).

4. Frozen check and goals
=========================

``signoff/sre_top_eco1.toml`` includes the locked limits of the top and
adds a ``[frozen]`` table whose start is the routed release 1.1 top
(``build/sre_top/final.def``), keeping its pins, outline and the placement
of every cell. The patch removes no cell, so ``except`` is empty, and the
new flops hang on leaves of the tree, which ``keep`` does not name. The
goals and the figures of the top's sign-off in the ``make signoff`` run at
commit 1de547d are listed below.

==============  ======  ======  ===============================================
Figure          Goal    Run     Derivation
==============  ======  ======  ===============================================
cells_added     <= 37   37      27 patch cells and the 10 buffers their nets got
cells_moved     <= 0    0       every release cell locked in legalization
cells_removed   .       0
cells_resized   .       0
nets_rerouted   .       98      66 nets with changed pins and their neighbours
==============  ======  ======  ===============================================

Sign-off said SIGNOFF PASS for ``sre_top_eco1`` in 31 checks, frozen,
equiv (against the patched synthesis), rtl (against the patched RTL),
goals and the lock among them, with the partition's own run of the same
``make signoff`` (28 checks). The ECO's own check of the change
(``make eco1-paths``) compares every endpoint of the release with the ECO
layout, one session a corner and mode. Its figures are listed below.

==========================================  ==========  ======  ==========================================
Item                                        Value       Bar     Where
==========================================  ==========  ======  ==========================================
worst setup of the change's paths, SS       +145.5 ps   +48.5   repair buffer on the reset term
worst hold of the change's paths, FF        +14.8 ps    +10.0   ``aligned_skew_q[2]/SI``, a scan hop
worst loss of a release path, setup SS      9.4 ps      .       ``u_config.sig_word_q[125]``, 588 ps left
worst loss of a release path, hold FF       3.3 ps      .       ``u_decode.s1_payload_q[315]``, 49 ps left
==========================================  ==========  ======  ==========================================

5. Before and after
===================

The top's main figures before and after the ECO are listed below. Release
1.1's come from its ``make signoff`` run at commit 014ec37 and release
1.2's from the run at 1de547d, each from the top's sign-off unless a make
target is named.

======================================  ====================  ====================
Figure                                  Release 1.1           Release 1.2 (ECO 1)
======================================  ====================  ====================
setup at SS, functional                 +48.5 ps              +47.2 ps
hold at FF, functional                  +10.0 ps              +10.0 ps
setup at FF, functional                 +256.3 ps             +256.3 ps
hold at SS, functional                  +35.9 ps              +35.9 ps
setup at SS, shift                      +5,315.8 ps           +5,315.8 ps
hold at FF, shift                       +10.0 ps              +10.0 ps
flat setup at SS / hold at FF           +39.3 / +6.8 ps       +39.5 / +6.8 ps
core_clk skew / insertion, flat, SS     44.6 / 477.8 ps       44.6 / 477.8 ps
clock gate enable setup / hold          +80.7 / +102.0 ps     +80.9 / +101.9 ps
IR drop                                 1.10%                 1.10%
power, whole block, workload run        128.7 mW              128.7 mW
utilization (``make eco1-targets``)     51.8%                 51.8%
top cells placed, fill aside            37,222                37,259
DRC violations, router violations       0, 0                  0, 0
mutants all / control                   100% / 95.0%          100% / 100%
coverage lines / branches               99.5% / 99.2%         99.6% / 99.2%
======================================  ====================  ====================

The worst setup path is the same in both releases, ``status_ready`` into
``u_status.entry_q[210]``, and its data and required times are unchanged.
It reads 1.3 ps less because the register nearest the mean clock arrival,
from which the port budgets count, moved from
``u_sequencer.event_info_q[14]`` to ``u_status.entry_q[17]``, whose clock
arrives 1.3 ps later (input delay point 875.3 ps before, 876.6 ps after).
The six new clock pins on two leaves of the tree changed the arrivals by
that much. The path is not one of the change's, and it keeps 47.2 ps.

The five worst setup and hold paths of the top's sign-off, before and
after, are listed below (``scripts/worst_paths.py`` on each run).

.. code-block:: text

   release 1.1 setup                                   release 1.2 setup
   +48.5 func SS status_ready -> u_status.entry_q[210]  +47.2 func SS status_ready -> u_status.entry_q[210]
   +50.3 func SS status_ready -> u_status.entry_q[234]  +49.0 func SS status_ready -> u_status.entry_q[234]
   +51.0 func SS status_ready -> u_status.entry_q[233]  +49.7 func SS status_ready -> u_status.entry_q[233]
   +51.5 func SS status_ready -> u_status.number_q[1]   +50.2 func SS status_ready -> u_status.number_q[1]
   +52.1 func SS status_ready -> u_status.number_q[4]   +50.8 func SS status_ready -> u_status.number_q[4]

   release 1.1 hold                                             release 1.2 hold
   +10.0 func  FF u_config.staging_q[1161] -> g_memory[5].u_force  +10.0 func  FF u_config.staging_q[1161] -> g_memory[5].u_force
   +10.0 shift FF u_config.staging_q[1161] -> g_memory[5].u_force  +10.0 shift FF u_config.staging_q[1161] -> g_memory[5].u_force
   +10.9 func  FF u_config.staging_q[1180] -> g_memory[5].u_force  +10.4 func  FF u_align.status_prev_q[13] -> u_sequencer.rb_done_q[0]
   +10.9 shift FF u_config.staging_q[1180] -> g_memory[5].u_force  +10.4 shift FF u_align.status_prev_q[13] -> u_sequencer.rb_done_q[0]
   +11.1 func  FF u_align.status_prev_q[31] -> u_status.down_info_q[19]  +10.9 func  FF u_config.staging_q[1180] -> g_memory[5].u_force

The hold path into ``u_sequencer.rb_done_q[0]`` is new among the five. Its
register sits on one of the two leaves that took the new flops' clock
pins, whose clock now arrives later there, and it keeps 10.4 ps.

6. Scan
=======

The six new flops are scan flops in top chain 0, which grew from 1,620 to
1,626 flops. The other 35 chains are unchanged, and the ECO stage traced
all four top chains and found every one of the 6,486 top scan flops on a
chain. ``make eco1-scan-shift`` shifted all 36 chains of the ECO netlist
with the release's partition netlist with no wrong bit, and ``make
eco1-xcheck`` found no unknown among the 1,056 control and data output
bits after reset. The picture below shows the ECO top with the new cells
marked in red (``make eco1-picture``), and the second one the region of
the change.

.. image:: images/sre_top_eco1.png
   :width: 600

.. image:: images/sre_top_eco1_zoom.png
   :width: 600

7. What failed
==============

The first patch missed setup by 70.6 ps (section 3), and the second one's
first layout left 21 nets with partial parasitics for sign-off (section 3).
In the ``make signoff`` run at 1de547d, the hand-off's inner make lost the
``-o`` option that holds the top's stages back when it points the top's
rules at the ECO's folder, since make passes no ``-o`` to a sub-make. It
began to rebuild the release top into ``build/eco1`` and overwrote the
ECO's synthesized netlist before it was stopped. The netlist was restored
from an identical build of the same sources (its content hash equals the
stage's output stamp), the rule now hands the option on (f9662c1), and
``make handoff`` was run alone on the same build (8 of 8 items of the SDC
view check passed, 18:07 to 18:10 UTC). So ``make signoff`` did not exit 0
as one command in this run.

A second ``make signoff`` ran from a clean checkout of commit 81ebb07 (the
hand-off fix and the records added) into an empty build folder, 19:59 to
22:10 UTC on 2026-12-26, and exited 0: release 1.1's final DEFs matched
``eco/release11.sha256``, the ECO's stage gave the same patch (37 cells
added, 0 moved), SIGNOFF PASS for the partition (28 checks) and the ECO
top (31 checks), every own script passed, and the hand-off passed 8 of 8
items of its SDC view check, with the same gaps as before (largest +0.4
ps, top shift hold at FF). The figures that it recorded into
``runs/signoff.csv`` equal the committed ones byte for byte, and the views
that it wrote equal the committed views, so every figure in this record
stands for both runs.

A third clean ``make signoff``, at commit a782c40 (the hand-off's timing
check now times registers behind clock gates in the shift mode), ran 22:34
UTC on 2026-12-26 to 00:59 UTC on 2026-12-27 into its own empty build
folder and exited 0, with the same DEF checks, verdicts (28 and 31
checks), recorded figures and views. Its hand-off check passed 8 of 8
items, the largest gap -0.2 ps (partition setup at SS) and the top's shift
hold at FF 10.0 ps against sign-off's 10.0 ps.

``make release`` at commit 890b492, on the layouts of the run at 81ebb07,
said SIGNOFF PASS for the partition (29 checks) and the ECO top (32
checks) and exited 0 (22:20 to 23:49 UTC on 2026-12-26).

8. Not checked
==============

Power and IR drop rest on the typical-only SRAM views and are
estimates.
