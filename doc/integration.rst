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

These notes describe release 1.5, which mends one fault of release 1.4's
partition RTL (``runs/short_align.rst``) and lays out both levels again
with release 1.4's flow, outlines, pins, macro placement and spare cells
(section 13). Release 1.1 clocks the rarely loaded registers of both levels
through clock gates (specification, section 3.1), release 1.2 adds the
lane skew to the ALIGNED event (section 12), release 1.3 adds the spare
cells, and release 1.4 mends four faults at the ports. Every figure names
the run that gave it. Sections 7 and 13 give release 1.5's figures, and
section 5 those of release 1.4's RTL, whose reset paths release 1.5 did not
change. The sign-off figures are in the README and in
``runs/short_align.rst``. Sections 1 to 4, 6 and 9 to 11 give the figures of
the ``make signoff`` run of release 1.1 at commit 014ec37, which were not
measured again for later releases unless a section says so. The top sign-off
and the partition sign-off are the sign-off runs of the two levels in a
run, and the make targets named beside a figure were run on its routed
layouts. Coordinates are in um from the south-west corner of the die, with
the block in R0.

1. Outline
==========

The outline is an L of W x H = 699.84 x 233.28 um with W = 3H, whose
notch takes the south-east quadrant (specification, section 17.1). The
boxes are listed below, from the routed DEF and the floorplan log of the
``make signoff`` run of release 1.1.

============  =================================================================================  ====================
Item          Corners                                                                            Area
============  =================================================================================  ====================
die           (0, 0) (349.92, 0) (349.92, 116.64) (699.84, 116.64) (699.84, 233.28) (0, 233.28)  122,444 um\ :sup:`2`
bounding box  (0, 0) to (699.84, 233.28), the LEF size                                           163,259 um\ :sup:`2`
core          the die less 1.08 um on every edge                                                 120,433 um\ :sup:`2`
notch         (349.92, 0) to (699.84, 116.64)                                                    40,815 um\ :sup:`2`
pin window    (389.252, 116.34) to (392.252, 116.64), on M5 and above                            0.9 um\ :sup:`2`
============  =================================================================================  ====================

The block has no cell, wire, via or power shape in the notch. Its layout
database obstructs every routing layer over the notch (M1 to Pad), so that
its own router stayed out, and a placement blockage covers it. On M5 and
above the obstruction leaves the pin window open under ``core_clk`` and
``core_rst_n``. On M1 to M4 the notch stays closed, and a strip of 0.192 um
above the notch edge at the window keeps wires on those layers off the two
pins, so the chip reaches them on M5.

The partition is 32.832 x 123.660 um, with its core 0.432 um in from the
sides and 0.540 um in from the north and south edges. Its eight copies
stand R0 in one row in lane order from the west, ``u_laneK`` with its
south-west corner at (1.728 + 34.560K, 8.640), so the gaps are 1.728 um and
the row ends at x 276.480. The 17 SRAMs are internal and show no pin or
supply at the boundary. Lane 0's two stand in a column between the lane row
and the notch at x 288.48 to 321.73, and the other 15 fill the north-east
quadrant from x 351.00 to 684.96 and y 138.38 to 232.18. The partitions
route on M2 to M6 and the top on M2 to M7, and M8 and M9 carry power only.

2. Pins
=======

The PHYs attach on the south edge with lane 0 at the west, the array tiles
on the north edge, and the status receiver and the tester on the west edge.
Signal pins are grouped by interface as below, from the routed DEF of the
``make signoff`` run of release 1.1. Lane K and its chains sit over
partition K, whose span is x = 1.728 + 34.560K to 34.560(K + 1).

================  ========================================================================  ==========  ============  =====  =========================================
Group             Ports                                                                     Pins        Edge          Layer  Place
================  ========================================================================  ==========  ============  =====  =========================================
lane K            ``rx_clk_K``, ``rx_rst_n_K``, ``rx_data_K[65:0]``                         68 a lane   south         M5     span of partition K
chains of lane K  ``chain_out`` and ``chain_in`` bits 128K+127 to 128K, ``chain_shift[K]``  257 a lane  north         M5     span of partition K
status            ``status_data[31:0]``, ``status_valid``, ``status_ready``                 34          west          M4     y 178.48 to 181.64
test              ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``         74          west          M4     y 132.40 to 172.62
core              ``core_clk``, ``core_rst_n``                                              2           notch, north  M5     x 390.252 and 391.260, y 116.640 to 116.724
================  ========================================================================  ==========  ============  =====  =========================================

The block has 2,710 signal pins, 544 on the south edge, 2,056 on the north
edge, 108 on the west edge and two at the notch.

The partition's pins meet only the top. They are listed below by edge and
layer, from the partition's LEF of the same run. Its north edge faces the
column strip and its south edge the top's port buffers for the lane.

=====  ==========  ====  ========================================================================================
Edge   Layer       Pins  Ports
=====  ==========  ====  ========================================================================================
south  M5          68    ``rx_clk``, ``rx_rst_n``, ``rx_data[65:0]``
north  M3 and M5   531   ``core_clk``, ``core_rst_n``, chain, column, deskew, signature, lane status and test ports
=====  ==========  ====  ========================================================================================

Of the 531 north pins, 265 are on M3 and 266 on M5. The partition's supply
pins are its M6 straps (section 3).

3. Power
========

The supply nets are ``VDD`` and ``VSS``. The block is fed at its M9
straps, which are its power pins. The straps of its top grid are listed
below, from the routed DEF of the ``make signoff`` run of release 1.1.

=====  ==========  ======  =======  ===========================================  ===================================================================
Layer  Direction   Width   Pitch    Centres                                      Role
=====  ==========  ======  =======  ===========================================  ===================================================================
M9     vertical    1.6 um  21.6 um  VSS x = 5.08 + 21.6n, n from 0 to 32,        pins, y 1.07 to 232.21 west of the notch, 117.64 to 232.21 above it
                                    VDD x = 8.28 + 21.6n, n from 0 to 31
M8     horizontal  1.6 um  21.6 um  VSS y = 5.08 + 21.6n, VDD y = 8.28 + 21.6n,  internal, joined to M9 at every crossing (cut pitch 0.114 um)
                                    n from 0 to 10
=====  ==========  ======  =======  ===========================================  ===================================================================

Below them, M7 straps (0.544 um at a pitch of 10.8 um) join the
partitions' supply pins, which are their M6 straps (0.288 um at 5.76 um,
21 for ``VDD`` and 22 for ``VSS``). The chip joins the block at the M9
straps only. Its horizontal straps on the layer above M9 (Pad in the kit)
meet them through V9 cuts, or its own M9 straps continue onto them at the
same x positions. The M8 straps are not pins, so the chip's M8 ends at the
outline, and no other chip wire on M8 or M9 crosses the block. The grid's
design is that of release 1.0, and only the number of straps follows the
smaller outline.

The static IR-drop limit of 3% per rail is split into 1.5% for the top and
1.5% for a partition, measured from the M9 pins (specification, section
19). Any drop in the chip grid up to those pins comes on top of it. On the
workload run at TT (0.70 V) the top sign-off measured 1.10% (7.69 mV) for
the whole block, and the partition sign-off 0.30% (2.08 mV) for one
partition. The power of both levels on that run is listed below.

=====================================  =========  ==========
Part                                   Partition  Block
=====================================  =========  ==========
flops                                  2.48 mW    .
clock tree and gates                   0.91 mW    2.67 mW
other logic                            0.69 mW    12.90 mW
eight partitions, at 4.09 mW each      .          32.70 mW
SRAMs, typical views and 26.4 mW       .          77.47 mW
top's own flops                        .          2.95 mW
total                                  4.09 mW    128.69 mW
=====================================  =========  ==========

Release 1.0 took 8.91 mW in a partition and 174.7 mW in the block on the
same run. The block's figure counts each partition at its own run's power,
and each SRAM at its typical Liberty view plus the estimate of section 10,
so it is an estimate.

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

Timed flat at SS, ``core_clk`` reaches the block's registers at most 477.8
ps after its pin with a skew of 44.6 ps, and each ``rx_clk_K`` its
partition's registers at most 154.0 ps after the partition pin with a skew
of 9.9 ps (``make top-clocks``). Section 9 gives the same trees at FF. The
port budgets count from the mean arrival, which is 422.7 ps at SS, 304.5
ps at TT and 237.4 ps at FF for ``core_clk`` at the top's registers (top
sign-off), and 145.6, 104.3 and 81.7 ps for ``rx_clk`` at a partition's
registers (partition sign-off). The largest slew at a clock pin is 29.6 ps
in the top and 32.6 ps in a partition (the same runs).

Registers that load rarely are clocked through clock gates, 48 in each
partition and 114 in the top's own logic. Each gate is a ``clock_gate``
instance, a wrapper around the kit's ``ICGx1_ASAP7_75t_R``, and drives one
or two buffers, below which a branch of its own reaches its flops. The
gates of each tree are listed below from the clock-tree report (section 9).
The level is the number of buffers and inverters between the gate and the
clock's origin, which is the block pin for ``core_clk`` and the partition
pin for ``rx_clk_K``. The enable slack is the least clock-gating setup
slack at SS and the least hold slack at FF over the gates of a row, and a
partition's rows count the gates of one partition. Both modes give the same
hold slack, and in shift mode every setup slack is over 9 ns.

============  =========  =============================  =====  =======  ============  ===================
Clock         In         Group                          Gates  Level    Flops a gate  Enable setup / hold
============  =========  =============================  =====  =======  ============  ===================
``core_clk``  partition  deskew entries                 28     8, 9     66            +238.4 / +138.8 ps
``core_clk``  partition  lane signature                 1      8, 9     64            +522.8 / +111.4 ps
``core_clk``  partition  expected signature words       2      9, 10    32            +315.4 / +102.0 ps
``core_clk``  partition  capture register               1      8, 9     128           +464.0 / +168.1 ps
``rx_clk_K``  partition  elastic entries                16     1        66            +271.7 / +132.1 ps
``core_clk``  top        staging words, 7 a lane        56     7 to 9   32            +154.2 / +119.5 ps
``core_clk``  top        signature registers, 3 a lane  24     7 to 10  32            +143.8 / +120.7 ps
``core_clk``  top        status entries                 8      8, 9     32            +80.7 / +105.1 ps
``core_clk``  top        counter sample register        1      10       19            +503.6 / +125.1 ps
``core_clk``  top        literal registers              8      7, 8     128           +240.9 / +194.9 ps
``core_clk``  top        column registers               8      7, 8     128           +179.9 / +149.3 ps
``core_clk``  top        stage 2 registers              8      7, 8     64            +202.6 / +194.8 ps
``core_clk``  top        alignment numbers              1      7        136           +405.8 / +120.5 ps
============  =========  =============================  =====  =======  ============  ===================

The flat ``core_clk`` tree holds 370 gates, 32 in each partition and the
top's 114, and each ``rx_clk_K`` tree the 16 gates of its partition. The
skew and insertion figures above cover the gated flops with the others. The
Gray pointer registers and the first synchronizer flops stay on the ungated
clock (section 9).

A gate's test enable is ``scan_en`` or ``test_mode``, formed once at each
level. Every gate is therefore open in the shift mode and whenever
``test_mode`` is 1, and its flops shift and capture like ungated ones. In
the functional mode both are 0 and each gate passes only the edges in which
its registers load.

5. Resets
=========

Both resets are active low, assert asynchronously and are synchronized
inside the block. Their minimum lengths are listed below (specification,
section 14.4).

==============  ======================  ==================  ======================================================================
Reset           Minimum assertion       While               After the release
==============  ======================  ==================  ======================================================================
``core_rst_n``  16 ``core_clk`` cycles  ``core_clk`` runs   out of reset 5 or 6 ``core_clk`` edges after the rise, lanes up at
                                                            edge 21 to 24
``rx_rst_n_K``  16 ``rx_clk_K`` cycles  ``rx_clk_K`` runs   handshake done by ``core_clk`` edge 16 to 20, lane up once locked
==============  ======================  ==================  ======================================================================

The resets may assert and release at any time and in either order, and
when both assert each is held for its own minimum. The reset-busy handshake
ends after the reset, whatever its length. An rx clock that stops during a
core reset leaves its lane down until the clock runs again. For up to four
``core_clk`` edges after ``core_rst_n`` falls the core outputs can keep
their values, so ``chain_shift`` can give up to four more shifts and a
status word can still move (SRE Interface, section 6). The link is ready when the status port reports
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

The block has 36 scan chains, listed below with the lengths of the built
layouts of release 1.5 (SRE Interface, section 3.8). Each chain holds the
spare flops of its clock that stand near it (section 13), 56 in a partition
and 166 at the top. No chain mixes clock domains, so none has a lockup
latch.

=========================  ============================  ============  ==========
``scan_in``, ``scan_out``  Chain                         Clock         Flops
=========================  ============================  ============  ==========
bit 4K                     partition K, chain 0          ``core_clk``  1,340
bit 4K+1                   partition K, chain 1          ``core_clk``  1,335
bit 4K+2                   partition K, chain 2          ``rx_clk_K``  824
bit 4K+3                   partition K, chain 3          ``rx_clk_K``  821
bit 32                     top chain 0                   ``core_clk``  1,683
bit 33                     top chain 1                   ``core_clk``  1,680
bit 34                     top chain 2                   ``core_clk``  1,646
bit 35                     top chain 3                   ``core_clk``  1,648
=========================  ============================  ============  ==========

The gated flops are in the chains, each in a chain of its gate's root
clock. Both levels stitch the flops of one gate in a run of their own, so
that a shift from one flop to the next within the run stays on the branch
below that gate. Every gate is open while the chains shift (section 4).

``scan_en`` and ``test_mode`` are 0 in the functional mode and 1 in shift
mode, and the chip holds both at 0 in operation. Each is a constant of its
mode in the constraints, so neither carries a timed transition. The scan
flops have an inverting output, so data inverts at every flop of a chain.
A full load takes 1,683 shifts, 16.83 us at 10 ns. ``make scan-shift-top``
shifted all 36 chains of the release 1.5 layouts with no wrong bit, in the
clean ``make signoff`` run at commit 04bcb39.

8. Views
========

``make handoff`` builds the views of each level into
``build/handoff/<level>/`` from the layouts of the sign-off runs, and fails
unless both sign-off runs say PASS. A ``MANIFEST`` in ``build/handoff/``
lists every file with its size, checksum, the commit and the run it came
from. The text views (LEF, Liberty and SDC) are also committed, each with a
first line that names its make target, and sign-off checks that they match
the built ones. The views of release 1.5 are committed under
``views/sre_lane/`` and ``views/sre_top/``, and release 1.2's LEF views
under ``views/release_1.2/``. The views are listed below.

=======  ======================================================================================  ================================
View     Contents                                                                                Corners
=======  ======================================================================================  ================================
GDS      layout merged with the kit's cells, the partition's inside the top's, SRAM cells empty
LEF      abstract with pins, power pins and obstructions over the L only, the notch free
Liberty  timing model of the routed and extracted block                                          top SS, FF, partition SS, FF, TT
netlist  final Verilog, with and without power pins
SPEF     parasitics as sign-off extracted them                                                   SS, FF, TT
SDC      one file for each mode (func, shift) and corner, values resolved, read alone            top SS, FF, partition SS, FF, TT
=======  ======================================================================================  ================================

Each SDC view holds the port budgets of one mode at one corner, counted from
the register nearest the mean clock arrival at that corner, which is the
register that sign-off takes there. A view is therefore read only at its
own corner (``<level>_<mode>_<corner>.sdc``). One file cannot serve every
corner, because OpenROAD's timer keeps one reference pin for each port and
clock edge, the last one read, for its minimum and maximum delays alike.
The views are written in OpenROAD from the routed DEF, on the extraction
that sign-off makes, and ``make handoff`` times each mode from its views
alone at SS for setup and at FF for hold, and requires sign-off's figures
within 2 ps. In the shift mode, OpenROAD's timer passes no clock edge
through a clock gate whose scan enable is held at 1, so a session that
reads the kit's sequential Liberty as shipped times no register behind a
gate there (the top's worst shift hold path at FF starts at such a
register). The view writer and the hand-off's timing check read those
files from copies without the gate arc's condition, as sign-off does, and
an integrator timing the shift mode needs the same. Release 1.1's single SDC file a mode took one reference
register for all corners and read the partition's setup at SS 2.6 ps below
sign-off.

The kit's SRAMs are abstracts without a layout, so their cells in the GDS
are empty, and the chip's GDS merge must supply their layouts. The kit has
one set of wire parasitics, so the three SPEF files carry the same wire
capacitance (221.57 pF at the top, top sign-off).

The corners and the worst functional slack of each level are listed below.

======  ======  ===========  =============================  ===================  ===================
Corner  Supply  Temperature  Use                            Top setup / hold     Partition
======  ======  ===========  =============================  ===================  ===================
SS      0.63 V  100 C        setup                          +47.2 / +35.9 ps     +132.7 / +24.8 ps
TT      0.70 V  25 C         power, IR drop, SRAM views     +184.0 / +20.9 ps    +216.0 / +14.9 ps
FF      0.77 V  0 C          hold                           +256.3 / +10.0 ps    +259.2 / +6.5 ps
======  ======  ===========  =============================  ===================  ===================

The slack of the top comes from the ECO top's sign-off and that of the
partition from the partition sign-off, both in the ``make signoff`` run of
release 1.2. The top's shift mode meets setup by +5,315.8 ps at SS and hold
as in the functional mode. Timed flat across both levels, the release 1.2
layouts meet setup by +39.5 ps at SS in the functional mode and hold by
+6.8 ps at FF in both modes (``make eco1-flat``). Release 1.1's top read
+48.5 ps at SS, on the same path, whose budget counts from a reference
register that moved (``runs/eco1.rst``, section 5).

9. Gray-bus and clock-tree figures
==================================

The figures below are the worst lines of the Gray-bus report (``make
gray-report``) and the clock-tree report (``make clock-tree-report``) on
the routed layouts of the ``make signoff`` run of release 1.1, timed flat
on both routed netlists with each copy's parasitics, one corner a session.
Both reports are written to ``build/handoff/reports/`` with every line.

The Gray pointer buses and the other bounded crossings of each lane give
the figures below, with limits in parentheses. A bit's delay runs from the
launching register's clock pin to the first synchronizer flop. All eight
partitions give the same figures, because they are copies of one layout,
except the lane reset, which is timed from the top's pin and spreads by 0.4
ps over the lanes. Its row gives the worst lane.

================================  ================  =======  =======
Crossing                          Figure            SS (ps)  FF (ps)
================================  ================  =======  =======
write pointer, rx to core         worst bit (470)   146.1    66.7
write pointer, rx to core         skew (100)        20.6     6.4
read pointer, core to rx          worst bit (470)   138.4    64.4
read pointer, core to rx          skew (100)        6.7      3.3
FIFO words                        worst path (470)  300.6    151.1
block lock, toggles               worst path (470)  171.6    80.1
reset-busy handshake              worst path (470)  136.8    63.2
lane reset from ``rx_rst_n_K``    worst path (470)  202.2    97.6
core reset from ``core_rst_n``    worst path (941)  620.8    306.4
================================  ================  =======  =======

The report also checks that the ten pointer and first synchronizer
registers of each bus are on the ungated clock, and finds no gated one in
any lane.

The clock trees give the figures below, with limits in parentheses. Both
modes give the same figures, except that every gate's enable setup slack is
over 9 ns in shift mode. Each ``rx_clk_K`` is measured from its partition
pin.

==================  =====================  ==============  ==============
Clock               Figure                 SS (ps)         FF (ps)
==================  =====================  ==============  ==============
``core_clk``, flat  insertion (595)        433.2 to 477.8  235.6 to 274.1
``core_clk``, flat  skew (100)             44.6            38.5
``core_clk``, flat  clock pin slew (60)    46.5            28.2
``core_clk``, flat  tree pin slew (320)    75.1            60.2
``core_clk``, flat  gate enable setup (0)  +80.7           +270.7
``core_clk``, flat  gate enable hold (0)   +196.7          +102.0
``rx_clk_K``        insertion (350)        143.9 to 154.0  82.4 to 88.4
``rx_clk_K``        skew (80)              9.9             5.9
``rx_clk_K``        clock pin slew (60)    47.9            27.3
``rx_clk_K``        tree pin slew (320)    55.4            35.2
``rx_clk_K``        gate enable setup (0)  +271.7          +602.0
``rx_clk_K``        gate enable hold (0)   +263.5          +132.1
==================  =====================  ==============  ==============

The ``core_clk`` tree has 8 to 12 levels, 2,257 buffers and inverters and
370 clock gates for 27,627 sinks, and each ``rx_clk_K`` tree 3 or 4 levels,
105 buffers and inverters and 16 clock gates for 1,617 sinks. The SRAM
clock pins hang on an early branch of ``core_clk``, at 203.6 to 238.5 ps at
FF against 235.6 to 272.1 ps at the registers that launch into them or
capture from them. The least hold slack into an SRAM is +11.8 ps at FF
(lane 5's force SRAM), and the least setup slack +87.4 ps at SS (the map
SRAM, whose clock arrives at 383.2 ps against 434.4 to 472.7 ps at its
launching registers).

10. Estimates
=============

The kit's SRAM views are typical only (0.70 V, 25 C), so every figure that
rests on an SRAM path is an estimate. The constraints derate the SRAMs by
10% early and late at every corner. The least setup slack into an SRAM is
+87.4 ps at SS and the least hold slack +11.8 ps at FF (section 9). The
SRAMs' hold of 50 ps, which the early SRAM clock branch covers, comes from
the same views (specification, section 18).

SRAM power is counted in three ways, as listed below. The first row is the
specification's section 19, which sign-off's limits of the top give as
macro power. The other two were read from the top sign-off of release 1.0
(commit 21c9af3), from its power report per instance and from the instance
powers of its IR-drop analysis. Release 1.1 gates no SRAM clock and leaves
the SRAM views as they were.

===============================================  ===================================================================  =======
Source                                           Per SRAM                                                             All 17
===============================================  ===================================================================  =======
specification, section 19                        1.6 mW dictionary and force, 0.8 mW map                              26.4 mW
kit's Liberty, workload run at TT                2.99 to 3.05 mW (internal 2.86, leakage 0.13, switching below 0.06)  51.1 mW
sign-off's total power and IR drop, both summed  4.60 to 4.65 mW dictionary and force, 3.79 mW map                    77.5 mW
===============================================  ===================================================================  =======

The top's power in section 3 holds both the SRAMs' Liberty figures and the
specification's 26.4 mW. Each SRAM is therefore counted twice in effect, so
the SRAM share and the IR drop at the SRAMs are on the safe side.

11. Open and weak points
========================

The points below are known to be open or weak, each with the run or test
that shows it.

* Scan chains are balanced within a domain only, 820 flops in a
  partition's rx chains against 1,685 in the top's longest, so the longest
  chain sets the shift time (SRE Interface, section 3.8).
* Only the functional and shift modes are constrained. A capture cycle
  with ``scan_en`` at 0 and ``test_mode`` at 1 is not timed.
* The enable logic of the clock gates cannot be observed in a scan
  capture, because every gate is open while ``test_mode`` is 1 (section
  4).
* The flat timing does not time the top's bound on each partition's
  ``rx_rst_n`` pin, because that pin is no endpoint in a flat netlist. The
  top sign-off times it against the partition's Liberty view, and the
  Gray-bus report times the partition's own 470 ps bound from the top's
  ``rx_rst_n_K`` pin instead, which is stricter (202.2 ps at SS, section 9).
* SRAM timing and power are estimates from typical-only views, and the
  top's power counts each SRAM twice in effect (section 10).
* The alignment model's realign runs leave out rate slips. With them the
  model's 10-entry elastic buffer overflows, and the design's 16-entry
  buffer is argued to absorb the two extra cycles but is not checked at
  that size (Model Checking of Lane Alignment and Order, section 4.9).
* The alignment model does not model the write side's deletion of the
  blocks that the deskew buffer drops (releases 1.4 and 1.5). Its overflow
  results stay an upper bound, since those deletions only lower the levels,
  but its runs were not repeated, because the model checker is not
  installed on the build machine.
* A REPORT that arrives while 255 REPORTs wait raises no event
  (SRE Interface, section 4.2). No test reaches that count.
* The testbench's twelve runs take about 90 s together, over the 40 s that
  sign-off's guidance gives, so gate-level and mutant runs are slow.
* The testbench's reset_phase run finds a dropped first marker only by the
  order of the ALIGNED marker numbers over its sweep, when a lead aligns
  two markers on after a smaller lead aligned one on. It does not see the
  drop itself.
* The groups of spare cells are placed before any global route, so some
  stand in congested routing. The design review found three of the top's
  groups among the gcells that overflowed in the routing stage's global
  route (SRE Design Review, finding S6, open). A change that uses them must
  route through those gcells.
* A spare flop whose group stands far from the design's flops lengthens its
  scan chain by up to twice that distance (section 7), and the spare groups
  in the top's south rows and corridor stand where the design has no flop.
* The plan's 70% rule for the top's routing tracks is not met everywhere.
  91 tracks lay over it when the memory field was rebuilt (SRE Design
  Review, finding I4), and 21 tracks on 21 gcell edges lie over it at the
  global route of release 1.1, while the router reports no violation.
* The block's layout database obstructs every routing layer over the
  notch (section 1), and the abstract writer would carry that into the LEF
  view. The view's obstructions are therefore fitted to the L by the make
  target that writes it, and the notch holds no obstruction of the block.
  Nothing checks the chip's own use of the notch against the block's GDS.

12. Release 1.2
===============

Release 1.2 is release 1.1 with ECO 1 on the routed top, and changes one
event word. The ALIGNED event carries in its info bits 13:8 the lane skew
that the deskew buffers absorbed at that alignment, the number of core
cycles between the earliest and the latest lane's copy of the aligning
marker (specification, section 7.6, and SRE Interface, section 5.2). A
host reads from it how much of the tolerated 24 blocks a link uses. For a
link skewed by S blocks, up to 25, it reads S - 2 to S + 2 and not less
than 0. In releases 1.0 and 1.1 these bits are 0, so a host that ignores
them sees no other change.

The partition, the top's outline, pins, power grid, clock sources and every
cell of the release 1.1 top are unchanged, except for the cells and wires
that ECO 1 adds. It adds the six flops of the figure, which are scan flops
in top chain 0 (section 7), and the gates that join the figure to the
ALIGNED word behind the sequencer's event register, with the buffers that
their nets need. The record of the ECO is ``runs/eco1.rst``.

The event words of every release were compared with SRE Interface, section
5, in all twelve runs of the testbench, every word of every run. The RTL of
release 1.1 agreed with the document in every word. The comparison found
one case that the document had wrong, the realignment after a stop raised
by a marker slot whose lanes already carry the next marker's number, which
ends one marker later than section 5.4 used to say. The document now gives
the design's behaviour, which is that of every release. It also states the
order of the slot checks, which it left open before.

13. Spare cells
===============

From release 1.3 both levels hold spare-cell groups (specification,
section 17.4), laid out again for release 1.5 by the same plan: 25 groups
in the partition and 81 at the top. The outlines, every pin's
layer and shape and the macro placement are release 1.2's, so the chip's
floorplan and its connections to the block stand as they were. ``make
abstract-check`` compares both levels' LEF abstracts with release 1.2's
(``views/release_1.2``) on every ``make signoff`` run.

The spares of each level are listed in a generated inventory, committed
with its generator (``scripts/spare_inventory.py``, ``make
spare-inventory-update``): ``doc/spares/sre_lane_spares.csv`` and
``doc/spares/sre_top_spares.csv``. Each row gives a spare's instance, cell,
kind, group, place in um from the level's south-west corner, orientation,
and the centre of its group. A group holds two spare flops, two AO22, two
OA21, two AND2, two inverters, two BUFx2, two HB2xp67 hold cells, and one
each of AO21, NAND2, NOR2, NAND3, NOR3, OR2, XOR2 and BUFx4, with the tie
cell ``spare_gNN_tie`` on the net ``spare_gNN_tie_lo``. The partition's
spares are in every placement of it, under the placement's instance name.

A metal-only change on release 1.5 takes its cells from the groups within
15 um (partition) or 25 um (top) of the logic that it changes:

* It cuts each spare input that it uses off the tie net and wires it to the
  change's net, and wires the spare's output, which is open, to the load.
  The other inputs of a used gate stay tied low.
* A spare flop is already clocked on the ungated root of its clock and sits
  in a scan chain, so the change wires D and takes the new value from QN,
  which inverts. A flop that needs a reset value gets it through a spare
  gate on D.
* The spare gates, the tie cells and the tie nets are dont_touch, and the
  change clears that on the cells and nets that it edits.
* No cell moves, so the base layers stay as they are. The trial in
  ``runs/spares.rst``, section 5, made such a change with
  ``flow/sre_top/metal_eco.tcl`` and an edit file. It used M1 to M3 alone,
  and sign-off's frozen check with ``keep = ["base_layers"]`` found the
  base layers and M4 to M9 unchanged.
