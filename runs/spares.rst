.. ============================================================================
.. spares.rst   Spare cells of release 1.3 and their cost
.. ============================================================================

=============================
Release 1.3: spare cells
=============================

1. Change
=========

Release 1.3 lays out both levels again with spare-cell groups, so that a
fault found after the base layers are made can be fixed in the metal layers
alone (specification, section 17.4). The RTL is release 1.2's, which adds
the lane skew of the ALIGNED event to the top and leaves the partition as
it was. The outlines, the pins and the macro placement are release 1.2's:
``make abstract-check`` compares both levels' LEF abstracts with release
1.2's committed views and found every outline, pin layer and pin shape
equal on the layouts below (4 passed items at each level).

ECO 1's change is part of the sources from this release, so its make
rules (``flow/eco1.mk``), its sign-off configuration
(``signoff/sre_top_eco1.toml``), its patches under ``eco/`` and the views
of its top (``views/sre_top_eco1``) were retired, together with the check
of release 1.1's DEFs that it started from. They stay at commit 890b492,
from which release 1.2 still builds. The ECO stage's placement and routing
steps stay as ``flow/sre_top/functional_eco.tcl`` and its endpoint report as
``flow/sre_top/eco_paths.tcl``, both taking their margins from the caller,
and the patch extraction as ``scripts/eco_patch.py``. ``make signoff``,
``make release`` and ``make handoff`` judge ``sre_lane`` and ``sre_top``
again, and release 1.2's LEF views stay under ``views/release_1.2`` as the
reference of the abstract check.

The groups of both levels are listed below, as ``make spare-check``
measured them on the routed layouts of the development build at commit
397f1fb. The clean ``make signoff`` at that commit, from an empty build
folder, rebuilt both levels to the same final DEFs byte for byte (SHA-256
bd524b01 for the partition and d21ca435 for the top).

===================================  =====================  ======================
Figure                               Partition              Top
===================================  =====================  ======================
groups (of them second groups)       27 (4)                 84 (1)
spare cells, tie cells included      621                    1,932
spare area                           74.4 um\ :sup:`2`      231.5 um\ :sup:`2`
share of the standard-cell area      3.24% of 2,293 um\     3.97% of 5,826 um\
                                     :sup:`2`               :sup:`2`
worst reach (limit)                  12.1 um (15 um)        24.1 um (25 um)
spare flops by clock                 33 ``core_clk``, 21    168 ``core_clk``
                                     ``rx_clk``
spare pins under an M5 strap         0                      0
flops added to the chains            18, 15, 12, 9          61, 56, 27, 24
utilization (target)                 59.4% (58 +- 3%)       52.1% (52 +- 4%)
===================================  =====================  ======================

The top's groups follow the placement's first repair and the partition's
global placement (specification, section 17.4). At the top the repair
stage moved 4 cells that had landed beyond the reach into it, the farthest
from 33.8 um of its nearest group, and the routing and timing ECO stages
moved none. The top's
share of 3.97% lies near the 4% bound, because the buffers of the column
strip's long nets spread its cells over far more area than their count.

2. Before and after
===================

The table below sets release 1.3's figures against release 1.2's. Those of
release 1.2 come from the ``make signoff`` run at a782c40 (``runs/eco1.rst``,
section 7) and those of release 1.3 from the sign-off runs and own scripts
on the development build of commit 397f1fb, whose layouts the clean run
rebuilt. Slack is sign-off's, setup at SS and hold at FF, unless the row
says flat.

===================================  =================  ================  ================
Figure                               Release 1.2        Release 1.3       Change
===================================  =================  ================  ================
partition setup at SS, sign-off      +132.7 ps          +134.6 ps
+1.9 ps
partition hold at FF, sign-off       +6.5 ps            +7.7 ps
+1.2 ps
partition power, workload            4.09 mW            4.16 mW           +1.9%
partition cell area                  2,206.7 um2        2,293.3 um2       +3.9%
partition wire length                69,986 um          72,605 um         +3.7%
partition utilization                57.2%              59.4%
+2.2 points
partition IR drop                    0.30%              0.32%
+0.02 points
partition core_clk skew / insertion  12.4 / 188.9 ps    10.8 / 186.3 ps
-1.6 / -2.6 ps
partition rx_clk skew / insertion    9.9 / 168.4 ps     9.3 / 168.3 ps
-0.6 / -0.1 ps
Gray pointer skew / worst bit        20.6 / 146.1 ps    15.4 / 143.0 ps
-5.2 / -3.1 ps
top setup at SS, sign-off            +47.2 ps           +24.2 ps
-23.0 ps
top hold at FF, sign-off             +10.0 ps           +7.5 ps
-2.5 ps
flat setup at SS / hold at FF        +39.5 / +6.8 ps    +12.6 / +8.0 ps
-26.9 / +1.2 ps
core_clk skew / insertion, flat      44.6 / 477.8 ps    66.8 / 507.1 ps
+22.2 / +29.3 ps
clock gates, enable setup / hold     +80.9 / +101.9 ps  +61.0 / +86.5 ps
-19.9 / -15.4 ps
block power, workload (est.)         128.7 mW           130.2 mW (est.)   +1.1%
top cell area                        5,478.4 um2        5,826.2 um2       +6.3%
top wire length                      1,303,839 um       1,354,886 um      +3.9%
top utilization                      51.8%              52.1%
+0.3 points
top IR drop                          1.10%              1.10%
0.00 points
scan chains, longest                 1,626 flops        1,687 flops       +61
===================================  =================  ================  ================

The partition's slack moved by less than 2 ps. Its cell area grew by the
spares (74.4 um\ :sup:`2`, 3.4%) and by the repair around them, its wire
length by the tie nets and the spare flops' scan hops, and its power by
1.9%, nearly all in the sequential and clock power of the 54 spare flops,
which the tree clocks in every cycle (2.485 to 2.557 mW sequential). The
partition's clock trees and the Gray buses moved by a few ps, within their
limits.

At the top, the core_clk tree's insertion grew by 29.3 ps and its skew by
22.2 ps. The 168 spare flops are sinks of the ungated tree, and some stand
where the design has no flop (the south rows under the lane row, the
corridor along the notch), so the tree reaches further. The earliest sink
of the flat tree is now a spare flop (``spare_g46_flop_0``, 440.3 ps
against 507.1 ps for the latest). The top's setup margin, its flat setup
and the clock gates' enable slack fell with it, as section 6 describes.
The top's setup fell by 23.0 ps and its hold by 2.5 ps, for the reasons of
section 6. Its cell area grew by the spares (231.5 um\ :sup:`2`, 4.2%) and
by the repair around them, and its power by 1.1%, of which 0.47 mW is clock
power of the larger tree and 0.14 mW the spare flops' sequential power. The
IR drop stays at 1.10%, set by the dictionary SRAMs (section 4).

3. Worst paths
==============

The five worst setup and hold paths of each level, from sign-off's timing
reports (``scripts/worst_paths.py``), are listed below, release 1.2 first.

The partition, release 1.2 (``make signoff`` at a782c40, partition
sign-off):

.. code-block:: text

   setup  +132.7 ps  func  SS  dsk_pop -> u_deskew.count_q[1]
   setup  +132.7 ps  func  SS  dsk_pop -> u_deskew.dsk_count[1]
   setup  +138.5 ps  func  SS  dsk_pop -> u_deskew.dsk_count[0]
   setup  +139.6 ps  func  SS  dsk_pop -> u_deskew.count_q[0]
   setup  +143.0 ps  func  SS  dsk_pop -> u_deskew.dsk_marker
   hold     +6.5 ps  func  FF  u_chain.chain_out[95] -> u_chain.column_q[97]
   hold     +6.5 ps  shift FF  u_chain.chain_out[95] -> u_chain.column_q[97]
   hold     +6.9 ps  func  FF  col_data[58] -> u_chain.column_q[58]
   hold     +6.9 ps  shift FF  col_data[58] -> u_chain.column_q[58]
   hold     +7.6 ps  func  FF  u_chain.chain_out[13] -> u_chain.chain_out[92]

The partition, release 1.3:

.. code-block:: text

   setup  +134.6 ps  func  SS  dsk_pop -> u_deskew.dsk_count[1]
   setup  +134.7 ps  func  SS  dsk_pop -> u_deskew.count_q[1]
   setup  +138.0 ps  func  SS  dsk_pop -> u_deskew.count_q[0]
   setup  +138.0 ps  func  SS  dsk_pop -> u_deskew.dsk_count[0]
   setup  +138.0 ps  func  SS  u_elastic.memory[199] -> u_elastic.rd_valid
   hold     +7.7 ps  func  FF  u_chain.chain_out[85] -> u_chain.chain_out[83]
   hold     +7.7 ps  shift FF  u_chain.chain_out[85] -> u_chain.chain_out[83]
   hold     +7.9 ps  func  FF  col_data[60] -> u_chain.column_q[60]
   hold     +7.9 ps  shift FF  col_data[60] -> u_chain.column_q[60]
   hold     +8.0 ps  func  FF  u_chain.chain_out[89] -> u_chain.chain_out[26]

The top, release 1.2 (the ECO top's sign-off of the same run):

.. code-block:: text

   setup   +47.2 ps  func  SS  status_ready -> u_status.entry_q[210]
   setup   +49.0 ps  func  SS  status_ready -> u_status.entry_q[234]
   setup   +49.7 ps  func  SS  status_ready -> u_status.entry_q[233]
   setup   +50.2 ps  func  SS  status_ready -> u_status.number_q[1]
   setup   +50.8 ps  func  SS  status_ready -> u_status.number_q[4]
   hold    +10.0 ps  func  FF  u_config.staging_q[1161] -> g_memory[5].u_force.u_macro
   hold    +10.0 ps  shift FF  u_config.staging_q[1161] -> g_memory[5].u_force.u_macro
   hold    +10.4 ps  func  FF  u_align.status_prev_q[13] -> u_sequencer.rb_done_q[0]
   hold    +10.4 ps  shift FF  u_align.status_prev_q[13] -> u_sequencer.rb_done_q[0]
   hold    +10.9 ps  func  FF  u_config.staging_q[1180] -> g_memory[5].u_force.u_macro

The top, release 1.3:

.. code-block:: text

   setup   +24.2 ps  func  SS  status_ready -> u_status.entry_q[169]
   setup   +25.6 ps  func  SS  status_ready -> u_status.entry_q[213]
   setup   +25.6 ps  func  SS  status_ready -> u_status.fill_q[3]
   setup   +26.2 ps  func  SS  status_ready -> u_status.entry_q[202]
   setup   +26.4 ps  func  SS  status_ready -> u_status.entry_q[200]
   hold     +7.5 ps  func  FF  spare_g78_flop_0 -> u_decode.s2_payload_q[418]
   hold     +7.5 ps  shift FF  spare_g78_flop_0 -> u_decode.s2_payload_q[418]
   hold     +9.2 ps  func  FF  scan_in[11] -> u_lane2
   hold     +9.2 ps  shift FF  scan_in[11] -> u_lane2
   hold    +10.5 ps  func  FF  u_merge.literal_q[754] -> u_merge.literal_q[741]

The worst setup paths are the same family as release 1.2's, with 23 ps
less margin (section 6). The worst hold path is a scan hop from a spare
flop on the ungated root into a gated stage 2 payload flop, which the
functional hold check times too.

4. IR drop of the top
=====================

The top's static IR drop was read once, from the ir check of release 1.2's
top sign-off (both rails' voltage and current files, the analysis script and
the routed DEF). The analysis was not run again for this reading. The worst
nodes are the dictionary SRAMs of lane 2 on VSS (7.69 mV, 1.10% of 0.7 V)
and lane 1 on VDD (7.32 mV, 1.05%) in the memory field. Every node above
half the worst is an SRAM or a cell in the field's north rows, and the
partitions read at most 2.0 mV. Each dictionary draws 6.57 mA (4.60 mW, of
which 1.6 mW is sign-off's fixed figure for the macro), and all of it rises
through the M6 to M7 vias where the M7 straps of 10.8 um pitch cross it.
Dictionaries joined by one M7 strap of a net (8 via arrays) read 5.8 to 7.7
mV, and those joined by two (16 arrays) 4.0 to 4.5 mV, so the worst drop is
set by where a 16.72 um dictionary falls against the strap pitch. Lane 2's
dictionary is flipped, and on all three flipped dictionaries (lanes 2, 4 and
6) the VSS M5 strap at 1.056 um from the west edge is missing, which leaves
lane 2's one joined VSS strap and makes it the worst on that rail. The M9
pins that feed the analysis lie within 11 um of every node, so distance to
a source is not the cause. The grid and macro scripts and the SRAM power
are unchanged since release 1.0, and no IR file of release 1.0 was kept, so
the step from 0.98% to 1.10% between releases 1.0 and 1.1 stays unexplained.
In release 1.3's sign-off the partition reads 0.32% and the top 1.10% (7.68
mV), where the top read 1.10% (7.69 mV) in release 1.2, so the spares moved
neither reading.

5. A trial of the metal-only flow
=================================

The trial wired one spare group into the routed top by metal alone, on a
development layout of release 1.3 (``final.def`` SHA-256 9a6dbba5, built
before the last changes to the spare placement), and is not part of ``make
signoff``. Net ``_19406_``, from ``_31444_/Y`` to ``_31445_/C2`` on a path
from the force SRAM of lane 5 to ``u_merge.col_data_q[647]``, was taken
through the inverter pair of group 70, whose pins stand within 0.5 um of
the net's. The net had 571 ps of setup at SS and 159 ps of hold at FF, and
the pair took 23.5 ps of the setup. ``flow/sre_top/metal_eco.tcl`` applied
the edits of ``runs/metal_trial/edits.txt``, cleared dont_touch on the two
inverters and the tie net alone, rerouted the four changed nets
incrementally and wrote the layout in 16.5 s. The detailed route had one
M2 spacing violation after its first pass and none after the second. No
cell was added, removed, resized or moved, and no other net's wire changed.

Sign-off judged the trial in three partial runs, which give no verdict for
the level. The results are listed below.

===========  ======  ========================================================
Check        Result  Figures
===========  ======  ========================================================
equiv        PASS    against release 1.3's synthesized netlist, 1,065
                     outputs and 6,526 registers, scan_en held at 0
frozen       PASS    keep = base_layers, M4 to M9 and V3 to V9 held:
                     cells_added 0, cells_moved 0, nets_rerouted 4
frozen       FAIL    M1 to M7 held, as first written: the change used M1,
                     V1, M2, V2 and M3
routing      PASS    5 of 5 items
lvs          PASS    metal and vias traced to the cells' pins
drc          -       not run, the deck takes most of an hour at the top
===========  ======  ========================================================

The first frozen run failed because ``layers`` names the layers that must
stay as they were, not those that may change. The next release's
metal-only ECO needs from the flow a sign-off configuration with ``keep =
["base_layers"]`` and ``layers`` set to the masks that it holds, a make rule
that pins the start layout by its hash and runs the stage into a folder of
its own, extraction after the stage (which writes no SPEF), new views for
the rebuilt check, a way to turn a resynthesized change into edit lines on
spares, the spare check told which spares are in use (it fails the ties of
a used spare), and a DRC run on the ECO's GDS. A change on a group
reroutes that group's whole tie net, 8 um here.

6. What failed and what followed
================================

The runs below were made on the development build of this release, one
layout after another, and each was judged at its routed layout and by the
project's spare check.

- The top's groups were first placed as the partition's are, right after
  global placement (76 groups at a cover radius of 21 um). On the routed
  top 678 cells stood beyond 25 um of a group, 625 of them buffers that
  repair put along the long nets of the column strip and the corridor,
  where placement had left no cell. 474 of those came from the placement's
  own repair, so the top's groups now follow that repair.
- A cover that also reached points every 16 um along each driver-to-load
  connection, to stand in for repair's buffers, took 151 groups and 6.7% of
  the cell area, over the 4% bound, and was dropped.
- After the placement's repair, a radius of 21 um took 95 groups and 4.2%,
  and 23 um took 81 groups and 3.6%. At 23 um two buffers of the later
  repair stood 25.2 and 28.1 um from a group. A radius of 22 um with a finer
  candidate pitch took 86 groups and 3.94%, still left one buffer at 25.9
  um, and the top's setup fell to +14.9 ps in the flow. The repair stages
  now move such cells into reach (``pull_into_reach``), which moved 2 to 17
  cells in each layout built with it.
- The tie cell and its net first had one name. A Verilog netlist cannot
  hold a net and an instance of one name, so sign-off's netlist reader
  stopped (gatesim, equiv, rtl, structure, crossings, power and ir of the
  partition), and extraction left all 27 tie nets without parasitics. The
  nets are now ``spare_gNN_tie_lo``.
- In the partition, the flow's shift-mode hold repair met a 0.3 ps miss at
  FF on ``dsk_pop`` by turning the port's input buffer into a delay cell,
  and every setup path from that port lost 20 ps (+108.5 ps against release
  1.2's +128.8 ps in the flow). Repair without down-sizing made no
  difference, and holding the port buffers put a hold buffer behind the
  input buffer instead (+102.9 ps). Both were taken back. The miss came
  from the spares moving the placement slightly, and the final layout of
  the partition has no such miss.
- On the top, hold repair put hold buffers on the shared stems of
  ``status_ready`` and ``chain_in``, behind which every path lost about
  35 ps of setup. Hold repair now keeps the stage's setup margin of 30 ps.
- The design review of the plan (SRE Design Review, section 6) found six
  faults: the reach missed at the top (S1), ECO 1 not fitting the groups
  within 25 um (S2), spare pins under the M5 straps (S3), the chain lengths
  not given (S4), long scan hops to spare flops (S5, up to 236 um at the
  top) and three groups in the top's worst congestion (S6). S1 to S5 are
  built, and S6 stays open. Joining each spare flop after the nearest
  ungated flop, as S5 proposed, gave hops of up to 150 um at the top, where
  most flops sit behind clock gates, so a spare flop now joins where it
  lengthens its chain least. Tap columns then pushed some groups' rows
  under a strap pair, and the rows are now packed around the taps.
- The top's pins first came from the constrained pin placement, as in
  release 1.2, and ``make abstract-check`` failed: the netlist of release
  1.2's RTL moved 32 west-edge pins by up to 4.4 um. The top now sets every
  signal pin where release 1.2's abstract has it.
- The top's setup varied from +3.5 to +68.9 ps in the flow over the
  layouts built with small changes to the spare places and the chain
  order. Its worst paths are the port budgets of ``status_ready`` into the
  status entries and of ``chain_in`` into the partitions, which are counted
  from the mean clock arrival of the registers and need hold delay at FF on
  the same paths, so the window between the two moves with the clock tree.
  In the layout that was kept, the mean arrival lies 16 ps later than in
  release 1.2 (460.9 against 444.9 ps at SS) and the status entries' clock
  43 ps later (427.2 against 384.3 ps), and the hold cells on the stem
  behind ``status_ready`` take setup from every path through it. The spare
  flops are 168 of the tree's sinks, some where the design has no flop,
  and change the tree. Flat timing, which counts the budgets from the mean
  arrival of the partitions' registers as well, read -8.0 ps on that layout
  where the top alone read +11.0 ps. The top's timing ECO now keeps 30 ps
  of setup where it kept 10, and flat timing then read +12.6 ps at SS and
  +8.0 ps of hold at FF. The margin of release 1.2 (+47.2 ps at the top,
  +39.5 ps flat) was not won back. Leaving the spare flops out of the tree
  and hanging them on its leaves afterwards, as the SRAMs' clock pins are,
  is the step that this record proposes next.
- The clean ``make signoff`` at 397f1fb said SIGNOFF PASS for both levels
  with figures equal to the recorded ones, but ``make abstract-check``
  stopped after the partition's comparison, because its recipe used a
  construct of bash that make's ``/bin/sh`` lacks, and the run exited 2
  before its hand-off. The recipe was fixed in 706f096. On the same build
  the abstract check then passed both levels and ``make handoff`` passed
  8 of 8, but no ``make signoff`` has exited 0 as one command at this
  release.
