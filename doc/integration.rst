.. ============================================================================
.. integration.rst   Notes for integrating the SRE into the chip
.. ============================================================================

=====================
SRE Integration Notes
=====================

The SRE is delivered as a hardened top ``sre_top`` that contains eight
placements of the hardened lane partition ``sre_lane`` and 17 SRAM macros.
Its outline is an L around the SerDes PLL and reference-clock block, which
the chip places in the south-east notch, with the dimensions given in the
specification, section 17.1. Ports, registers and events are given in SRE
Interface, and the design in the SRE Host-Link Restore Engine Specification.

1. Hand-off views
=================

The repository's Makefile builds the views below for both levels from a
clean checkout.

=======  ===============================================================
View     Contents
=======  ===============================================================
GDS      layout of the top with the partitions and macros merged, and of
         the partition alone
LEF      abstract of the top for the chip, abstract of the partition as
         the top uses it
Liberty  timing models of the top and the partition, slow and fast
         corners, func and shift modes
netlist  Verilog netlists of both levels, scan chains stitched
SPEF     extracted parasitics of both levels, per corner
SDC      constraints of both levels, one file per mode
reports  Gray pointer bus report and clock tree report
=======  ===============================================================

The SRAM views of the kit are typical-only, so every figure in these views
that rests on an SRAM path is an estimate.

2. Clocks
=========

``core_clk`` enters on the north edge of the notch near the bend and runs at
1.0625 GHz (0.941 ns in the constraints). Its insertion inside the block is
up to 595 ps from the block pin with 100 ps of skew. The chain port budgets
count from the mean arrival at the block's registers, so the chip aligns the
clock of the array tiles to that arrival.

Each ``rx_clk_K`` comes from the CDR of PHY K at 1.0625 GHz within 100 ppm
and is asynchronous to ``core_clk`` and to the other lanes. In shift mode
every clock pin runs at 100 MHz.

3. Resets
=========

``core_rst_n`` and ``rx_rst_n_K`` are active low and may assert and release
at any time, because the block synchronizes both. The chip must hold
``core_rst_n`` low for at least 16 ``core_clk`` cycles with all rx clocks
running, and each PHY must hold ``rx_rst_n_K`` low for at least 16 cycles of
``rx_clk_K`` with ``core_clk`` running. After reset the host link is ready
when the status port reports ALIGNED. In shift mode ``test_mode`` bypasses
the reset synchronizers.

4. Scan
=======

The top has 36 scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]`` on
the west edge. Bits 4K to 4K+3 belong to partition K, the first two in
``core_clk`` and the other two in ``rx_clk_K``, and bits 32 to 35 are the
top's chains in ``core_clk``. No chain mixes clock domains, so no lockup
latch is needed. ``scan_en`` and ``test_mode`` must be 0 in func mode and 1
in shift mode. The chain lengths are listed in SRE Interface,
section 3.8.

5. Power
========

The top is fed at its M9 power pins, ``VDD`` and ``VSS``. The block routes
signals on M2 to M7 and uses M8 and M9 for its grid, so the chip keeps its
own wiring off M8 and M9 over the block except where it connects to these
pins. The static IR-drop budget of 3% per rail is taken inside the block,
1.5% in the top and 1.5% in a partition, measured from the block's pins. Any
drop in the chip grid up to those pins comes on top of it.

6. What the chip provides
=========================

The chip must provide the items below.

===================  ======================================================================
Item                 Requirement
===================  ======================================================================
clock source         PLL and reference-clock block in the notch, ``core_clk`` at its pin
lanes                eight PHYs on the south edge in lane order, lane 0 at the west,
                     ``rx_data_K`` valid 380 ps after ``rx_clk_K``
array tiles          on the north edge, shifting as SRE Interface, section 3.2 states,
                     with ``chain_in`` and the chain outputs within 470 ps budgets
status receiver      on the west edge, valid/ready handshake, 420 ps budgets
port drive and load  drivers no weaker than ``BUFx4_ASAP7_75t_R`` and loads of at most 4 fF
resets               the minimum lengths of section 3
host link            the host rules of the specification, section 15, including the
                     skew limit of 24 blocks and the padding of faster lanes
power                supply at the M9 pins within the chip's own share of IR drop
test                 ``scan_en`` and ``test_mode`` at 0 in func mode
===================  ======================================================================
