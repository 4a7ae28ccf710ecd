.. ============================================================================
.. lane_first_synthesis.rst   Deskew depth from the first synthesis
.. ============================================================================

========================================
Lane partition: first synthesis
========================================

Run
===

``make lane-synth`` at commit 8ad8624 (RTL as committed there), synthesis
at the SS corner with LVT and RVT cells, registers kept, flops without a
scan twin excluded. Counts are from ``build/sre_lane/synth_counts.txt``.

Finding
=======

The plan estimated 21,000 cells for a partition, with the deskew depth as
the parameter that moves size most. At the planned depth of 24 entries the
partition synthesized to 13,629 cells. Each deskew entry costs about 235
cells (66 flops, their share of the read multiplexer and the write
enables), so no depth within the allowed 16 to 28 reaches 21,000. The
depth was set to 28, the value nearest the estimate.

The table below gives the counts at both depths.

==================  ============  ============
Figure              Depth 24      Depth 28
==================  ============  ============
Cells               13,629        14,564
Flops               3,982         4,246
Inverters           3,975         4,186
Cell area           2,052.7 um2   2,193.5 um2
Scan flop growth    290.3 um2     309.5 um2
SLVT cells          0             0
==================  ============  ============

About 29% of the cells are inverters. The kit's scan flops have only an
inverted output, and synthesis keeps every register at the RTL's
polarity, so most flops drive one inverter.

Consequence
===========

The skew that the deskew buffer tolerates rises from 20 to 24 blocks. The
outline was recomputed at 58% utilization from the depth-28 area, giving
34.992 x 130.14 um. The top's cell count at the first synthesis was
19,289 including 25 macros (17 SRAMs and eight partitions).
