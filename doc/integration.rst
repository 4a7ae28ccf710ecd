.. ============================================================================
.. integration.rst   Notes for integrating the SRE into the chip
.. ============================================================================

=====================
SRE Integration Notes
=====================

The SRE is handed over as the hardened block ``sre_top``, which contains
eight placements of the hardened lane partition ``sre_lane`` and 17 SRAM
macros. Its outline is an L around a notch at the south-east corner, where
the chip places the SerDes PLL and reference-clock block. The design is
given in the SRE Host-Link Restore Engine Specification, cited below as the
specification, and the ports, registers and events in SRE Interface.

Every figure names the run that gave it. Run 7 is the routed top of
``make top-final top-gds`` at commit 24a16cf (run record Top level:
stitched scan chains). The top sign-off is the whole sign-off run on it,
and the partition sign-off the partition's whole run at commit d25e221,
both SIGNOFF PASS (run records Top level: whole sign-off runs and Lane
partition: whole sign-off run). One ``make signoff`` from a clean checkout
of commit 21c9af3 rebuilt both layouts byte for byte equal to these, and
passed sign-off of both levels and every own script again (run record make
signoff from a clean checkout), so its figures are the same. Coordinates are in um from the south-west
corner of the die, with the block in R0.

1. Outline
==========

The outline is an L of W x H = 712.80 x 237.60 um with W = 3H, whose
notch takes the south-east quadrant (specification, section 17.1). The
boxes of run 7 are listed below.

============  =================================================================================  ====================
Item          Corners                                                                            Area
============  =================================================================================  ====================
die           (0, 0) (356.40, 0) (356.40, 118.80) (712.80, 118.80) (712.80, 237.60) (0, 237.60)  127,021 um\ :sup:`2`
bounding box  (0, 0) to (712.80, 237.60), the LEF size                                           169,361 um\ :sup:`2`
core          the die less 1.08 um on every edge                                                 124,973 um\ :sup:`2`
notch         (356.40, 0) to (712.80, 118.80)                                                    42,340 um\ :sup:`2`
pin window    (395.732, 118.50) to (398.732, 118.80), on M5 and above                            0.9 um\ :sup:`2`
============  =================================================================================  ====================

The block has no cell, wire, via or power shape in the notch. Its layout
database obstructs every routing layer over the notch (M1 to Pad), so that
its own router stayed out, and a placement blockage covers it. On M5 and
above the obstruction leaves the pin window open under ``core_clk`` and
``core_rst_n``. On M1 to M4 the notch stays closed, and a strip of 0.192 um
above the notch edge at the window keeps wires on those layers off the two
pins, so the chip reaches them on M5.

The partition is 36.288 x 132.300 um, with its core 0.432 um in from the
sides and 0.540 um in from the north and south edges. Its eight copies
stand R0 in one row in lane order from the west, ``u_laneK`` with its
south-west corner at (1.728 + 38.016K, 8.640), so the gaps are 1.728 um and
the row ends at x 304.128. The 17 SRAMs are internal and show no pin or
supply at the boundary. Lane 0's two stand beside the notch at x 316.13 to
349.38, and the other 15 fill the north-east quadrant from x 357.48 to
691.44 and y 142.68 to 236.47. The partitions route on M2 to M6 and the top
on M2 to M7, and M8 and M9 carry power only.

2. Pins
=======

The PHYs attach on the south edge with lane 0 at the west, the array tiles
on the north edge, and the status receiver and the tester on the west edge.
Signal pins are grouped by interface as below (routed DEF of run 7). Lane K
and its chains sit over partition K, whose span is x = 1.728 + 38.016K to
38.016(K + 1).

================  ========================================================================  ============  =====  ===========================================
Group             Ports                                                                     Edge          Layer  Place
================  ========================================================================  ============  =====  ===========================================
lane K            ``rx_clk_K``, ``rx_rst_n_K``, ``rx_data_K[65:0]``                         south         M5     span of partition K
chains of lane K  ``chain_out`` and ``chain_in`` bits 128K+127 to 128K, ``chain_shift[K]``  north         M5     span of partition K
status            ``status_data[31:0]``, ``status_valid``, ``status_ready``                 west          M4     y 185.00 to 188.17
test              ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``         west          M4     y 141.04 to 184.91
core              ``core_clk``, ``core_rst_n``                                              notch, north  M5     x 396.732 and 397.740, y 118.800 to 118.884
================  ========================================================================  ============  =====  ===========================================

3. Power
========

The supply nets are ``VDD`` and ``VSS``. The block is fed at its M9
straps, which are its power pins. The straps of its top grid are listed
below (routed DEF of run 7), with centres for n from 0 to 32.

=====  ==========  ======  =======  ==========================================  ===================================================================
Layer  Direction   Width   Pitch    Centres                                     Role
=====  ==========  ======  =======  ==========================================  ===================================================================
M9     vertical    1.6 um  21.6 um  VSS x = 5.08 + 21.6n, VDD x = 8.28 + 21.6n  pins, y 1.07 to 236.53 west of the notch, 119.80 to 236.53 above it
M8     horizontal  1.6 um  21.6 um  VSS y = 5.08 + 21.6n, VDD y = 8.28 + 21.6n  internal, joined to M9 at every crossing (cut pitch 0.114 um)
=====  ==========  ======  =======  ==========================================  ===================================================================

Below them, M7 straps (0.544 um at a pitch of 10.8 um) join the
partitions' supply pins, which are their M6 straps (0.288 um at 5.76 um).
The chip joins the block at the M9 straps only. Its horizontal straps on
the layer above M9 (Pad in the kit) meet them through V9 cuts, or its own
M9 straps continue onto them at the same x positions. The M8 straps are
not pins, so the chip's M8 ends at the outline, and no other chip wire on
M8 or M9 crosses the block.

The static IR-drop limit of 3% per rail is split into 1.5% for the top and
1.5% for a partition, measured from the M9 pins (specification, section
19). Any drop in the chip grid up to those pins comes on top of it. On the
workload run at TT (0.70 V) the top sign-off measured 0.98% (6.87 mV) at
174.7 mW for the whole block, and the partition sign-off 0.31% (2.19 mV)
at 8.91 mW for one partition.

4. Clocks
=========

The chip provides the clocks below, named in the constraints as the ports.

============  ===================================  =======================================  ========
Clock         Source                               Frequency                                In shift
============  ===================================  =======================================  ========
``core_clk``  chip PLL, pin at the notch           1.0625 GHz, 0.941 ns in the constraints  10 ns
``rx_clk_K``  CDR of PHY K, pin under partition K  1.0625 GHz within 100 ppm                10 ns
============  ===================================  =======================================  ========

The constraints use 0.941 ns, 187 ppm faster than the nominal 0.941176 ns,
so they cover an rx clock at +100 ppm. Every rx clock is asynchronous to
``core_clk`` and to the other rx clocks. Timing carries 28 ps of setup and
8 ps of hold uncertainty on every clock, which the sources' jitter must
fit. In shift mode every clock pin runs at 10 ns, so the chip must be able
to drive each ``rx_clk_K`` from the tester as well.

``core_clk`` reaches the block's registers and SRAMs at most 508.5 ps after
its pin, and each ``rx_clk_K`` its partition's registers at most 119.0 ps
after the partition pin (section 9). The port budgets count from the mean
arrival, which is 453.8 ps at SS, 332.4 ps at TT and 262.6 ps at FF for
``core_clk`` at the top's registers (top sign-off), and 102.2, 75.2 and
60.4 ps for ``rx_clk`` at a partition's registers (partition sign-off). The
largest slew at a clock pin is 26.0 ps in the top and 32.5 ps in a
partition (the same runs).

5. Resets
=========

Both resets are active low, assert asynchronously and are synchronized
inside the block. Their minimum lengths are listed below (specification,
section 14.4).

==============  ======================  =================  =============================================================
Reset           Minimum assertion       While              After the release
==============  ======================  =================  =============================================================
``core_rst_n``  16 ``core_clk`` cycles  all rx clocks run  out of reset 5 or 6 ``core_clk`` edges after the rise
``rx_rst_n_K``  16 ``rx_clk_K`` cycles  ``core_clk`` runs  lane up once it has locked and ended the reset-busy handshake
==============  ======================  =================  =============================================================

The resets may assert and release at any time and in either order, and
when both assert each is held for its own minimum. An rx clock that stops
during a core reset leaves its lane down until the clock runs again. After
``core_rst_n`` falls, ``chain_shift`` can stay at 1 for up to four more
``core_clk`` edges, so the array can take up to four more shifts (SRE
Interface, section 6). The link is ready when the status port reports
ALIGNED, one to two marker periods after all lanes are up (specification,
section 7.5).

In the functional mode each reset port is bounded to one period (941 ps)
from the pin to the top's synchronizer or the partition pin, with no hold
check. In shift mode ``test_mode`` bypasses the synchronizers, and the
tester drives the resets in step with the clocks, bounded to one period of
10 ns.

6. Port budgets
===============

A budget is the part of the cycle spent outside the block, counted from
the mean clock arrival at the registers (section 4). Minimum delays are 0
in every mode. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every
output loaded with 4 fF, so the chip drives no weaker and loads no more.
The budgets of the two modes are listed below.

=================================================  ============  =======  ===============  ==============
Ports                                              Clock         Dir      func (0.941 ns)  shift (10 ns)
=================================================  ============  =======  ===============  ==============
``rx_data_K``                                      ``rx_clk_K``  in       380 ps           380 ps
``chain_in``                                       ``core_clk``  in       470 ps           470 ps
``chain_out``, ``chain_shift``                     ``core_clk``  out      470 ps           470 ps
``status_ready``                                   ``core_clk``  in       420 ps           420 ps
``status_data``, ``status_valid``                  ``core_clk``  out      420 ps           420 ps
``scan_in``, ``scan_out`` bits 4K, 4K+1, 32 to 35  ``core_clk``  in, out  10%, 94.1 ps     40%, 4,000 ps
``scan_in``, ``scan_out`` bits 4K+2, 4K+3          ``rx_clk_K``  in, out  10%, 94.1 ps     40%, 4,000 ps
``core_rst_n``, ``rx_rst_n_K``                     none          in       bound of 941 ps  bound of 10 ns
``scan_en``, ``test_mode``                         none          in       held at 0        held at 1
=================================================  ============  =======  ===============  ==============

The partition's budgets apply inside ``sre_top`` only. They are given in
the specification, section 20.2, and its SDC views carry them.

7. Scan
=======

The block has 36 scan chains, listed below with the lengths of run 7 (SRE
Interface, section 3.8). No chain mixes clock domains, so none has a lockup
latch.

=========================  ============================  ============  ==========
``scan_in``, ``scan_out``  Chain                         Clock         Flops
=========================  ============================  ============  ==========
bit 4K                     partition K, chain 0          ``core_clk``  1,321
bit 4K+1                   partition K, chain 1          ``core_clk``  1,320
bits 4K+2 and 4K+3         partition K, chains 2 and 3   ``rx_clk_K``  807 each
bits 32 to 35              top chains 0 to 3             ``core_clk``  1,620 each
=========================  ============================  ============  ==========

``scan_en`` and ``test_mode`` are 0 in the functional mode and 1 in shift
mode, and the chip holds both at 0 in operation. Each is a constant of its
mode in the constraints, so neither carries a timed transition. The scan
flops have an inverting output, so data inverts at every flop of a chain.
A full load takes 1,620 shifts, 16.2 us at 10 ns. ``make scan-shift-top``
shifted all 36 chains of run 7 with no wrong bit.

8. Views
========

``make handoff`` builds the views of each level into
``build/handoff/<level>/`` from the layouts of the sign-off runs, and fails
unless both sign-off runs say PASS. A ``MANIFEST`` in ``build/handoff/``
lists every file with its size, checksum, the commit and the run it came
from. The text views (LEF, Liberty and SDC) are also committed under
``views/<level>/``, each with a first line that names its make target, and
sign-off checks that they match the built ones. The views are listed below.

=======  ======================================================================================  ================================
View     Contents                                                                                Corners
=======  ======================================================================================  ================================
GDS      layout merged with the kit's cells, the partition's inside the top's, SRAM cells empty
LEF      abstract with pins, power pins and obstructions over the L only, the notch free     
Liberty  timing model of the routed and extracted block                                          top SS, FF, partition SS, FF, TT
netlist  final Verilog, with and without power pins
SPEF     parasitics as sign-off extracted them                                                   SS, FF, TT
SDC      one file for each mode (func, shift), values resolved, read alone                       none, one per mode
=======  ======================================================================================  ================================

The kit's SRAMs are abstracts without a layout, so their cells in the GDS
are empty, and the chip's GDS merge must supply their layouts. The kit has
one set of wire parasitics, so the three SPEF files carry the same wire
capacitance (234.96 pF at the top, top sign-off).

The corners and the worst functional slack of each level are listed below.

======  ======  ===========  =============================  ===================  ===================
Corner  Supply  Temperature  Use                            Top setup / hold     Partition
======  ======  ===========  =============================  ===================  ===================
SS      0.63 V  100 C        setup                          +15.6 / +35.6 ps     +109.3 / +31.6 ps
TT      0.70 V  25 C         power, IR drop, SRAM views     +176.3 / +20.6 ps    +195.8 / +17.4 ps
FF      0.77 V  0 C          hold                           +244.4 / +4.4 ps     +241.0 / +7.4 ps
======  ======  ===========  =============================  ===================  ===================

The slack of the top comes from the top sign-off and that of the partition
from the partition sign-off. The top's shift mode meets setup by +5,297.4
ps at SS and hold as in the functional mode. Timed flat across both levels,
run 7 meets setup by +13.1 ps at SS in the functional mode and hold by
+10.4 ps at FF in both modes (``make top-flat``).

9. Gray-bus and clock-tree figures
==================================

The figures below are the worst lines of the Gray-bus report (``make
gray-report``) and the clock-tree report (``make clock-tree-report``) of
the ``make signoff`` run at commit 21c9af3 (run record ``make signoff``
from a clean checkout), timed flat on both routed netlists with each
copy's parasitics, one corner a session. Both reports are written to
``build/handoff/reports/`` with every line. All eight partitions give the
same Gray figures, because they are copies of one layout.

The Gray pointer buses and the other bounded crossings of each lane give
the figures below, with limits in parentheses. A bit's delay runs from the
launching register's clock pin to the first synchronizer flop.

================================  ================  =======  =======
Crossing                          Figure            SS (ps)  FF (ps)
================================  ================  =======  =======
write pointer, rx to core         worst bit (470)   153.8    71.4
write pointer, rx to core         skew (100)        12.9     6.4
read pointer, core to rx          worst bit (470)   136.8    63.4
read pointer, core to rx          skew (100)        6.5      3.9
FIFO words                        worst path (470)  340.5    158.7
block lock, toggles               worst path (470)  184.9    85.9
reset-busy handshake              worst path (470)  157.0    72.2
lane reset from ``rx_rst_n_K``    worst path (470)  173.2    83.8
core reset from ``core_rst_n``    worst path (941)  654.4    344.6
================================  ================  =======  =======

The clock trees give the figures below. Both modes give the same tree
figures, and each ``rx_clk_K`` is measured from its partition pin.

=========================  ======================  ==============  ==============
Clock                      Figure                  SS (ps)         FF (ps)
=========================  ======================  ==============  ==============
``core_clk``, flat         insertion (595)         441.6 to 508.5  258.9 to 288.6
``core_clk``, flat         skew (100)              67.0            29.7
``core_clk``, flat         clock pin slew (60)     46.3            26.9
``core_clk``, flat         tree pin slew (320)     116.0           89.3
``rx_clk_K``               insertion (350)         113.6 to 119.0  64.4 to 70.3
``rx_clk_K``               skew (80)               5.3             5.8
``rx_clk_K``               clock pin slew (60)     45.3            28.1
=========================  ======================  ==============  ==============

The ``core_clk`` tree has 6 to 10 levels and 1,072 buffers and inverters
for 27,627 sinks, and each ``rx_clk_K`` tree 3 levels and 35 buffers for
1,616 sinks. The SRAM clock pins hang on an early branch of ``core_clk``,
at 231.4 to 254.7 ps at FF against 258.9 to 288.6 ps at their launching
registers. The least hold slack into an SRAM is +14.3 ps at FF (lane 5's
dictionary), and the least setup slack +13.1 ps at SS (the map SRAM, whose
clock arrives at 384.6 ps against 460.0 to 493.8 ps at its registers).

10. Estimates
=============

The kit's SRAM views are typical only (0.70 V, 25 C), so every figure that
rests on an SRAM path is an estimate. The constraints derate the SRAMs by
10% early and late at every corner. The flat worst setup path ends at the
map SRAM's address pin (+13.1 ps, ``make top-flat``), and the SRAMs' hold
of 50 ps, which the early SRAM clock branch covers, comes from the same
views (specification, section 18).

SRAM power is counted in three ways, as listed below. The first row is the
specification's section 19, which sign-off's limits of the top give as
macro power. The other two were read from the top sign-off's power report
per instance and from the instance powers of its IR-drop analysis.

===============================================  ===================================================================  =======
Source                                           Per SRAM                                                             All 17
===============================================  ===================================================================  =======
specification, section 19                        1.6 mW dictionary and force, 0.8 mW map                              26.4 mW
kit's Liberty, workload run at TT                2.99 to 3.05 mW (internal 2.86, leakage 0.13, switching below 0.06)  51.1 mW
sign-off's total power and IR drop, both summed  4.60 to 4.65 mW dictionary and force, 3.79 mW map                    77.5 mW
===============================================  ===================================================================  =======

The top's 174.7 mW is therefore 77.0 mW of its own cells and SRAMs from
Liberty, 26.4 mW of the specification's SRAM figures and 71.3 mW of the
eight partitions. Each SRAM is counted twice in effect, so the SRAM share
and the IR drop at the SRAMs are on the safe side.

11. Open and weak points
========================

The points below are known to be open or weak, each with the run or test
that shows it.

* Scan chains are balanced within a domain only, 807 flops in a
  partition's rx chains against 1,620 in the top's, so the longest chain
  sets the shift time (SRE Interface, section 3.8).
* Only the functional and shift modes are constrained. A capture cycle
  with ``scan_en`` at 0 and ``test_mode`` at 1 is not timed.
* The flat timing does not time the top's bound on each partition's
  ``rx_rst_n`` pin, because that pin is no endpoint in a flat netlist. The
  top sign-off times it against the partition's Liberty view, and the
  Gray-bus report times the partition's own 470 ps bound from the top's
  ``rx_rst_n_K`` pin instead, which is stricter (173.2 ps at SS, section 9).
* SRAM timing and power are estimates from typical-only views, and the
  top's power counts each SRAM twice in effect (section 10).
* The alignment model's realign runs leave out rate slips. With them the
  model's 10-entry elastic buffer overflows, and the design's 16-entry
  buffer is argued to absorb the two extra cycles but is not checked at
  that size (Model Checking of Lane Alignment and Order, section 4.9).
* The testbench's reset_phase run finds a dropped first marker only by the
  order of the ALIGNED marker numbers over its sweep, when a lead aligns
  two markers on after a smaller lead aligned one on. It does not see the
  drop itself.
* The plan's 70% rule for the top's routing tracks is not met everywhere.
  91 tracks lie over it at the placed top's global route (SRE Design
  Review, finding I4) and 43 in run 7, while the router reports no
  violation.
* The block's layout database obstructs every routing layer over the
  notch (section 1), and the abstract writer would carry that into the LEF
  view. The view's obstructions are therefore fitted to the L by the make
  target that writes it, and the notch holds no obstruction of the block.
  Nothing checks the chip's own use of the notch against the block's GDS.
