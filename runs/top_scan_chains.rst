.. ============================================================================
.. top_scan_chains.rst   Top rebuilt with stitched scan chains
.. ============================================================================

=====================================
Top level: stitched scan chains
=====================================

Change
======

The top's first sign-off run failed its structure check on 36 constant
``scan_out`` ports and four unread ``scan_in`` ports. Commit 101032f wires
each partition's four chains to ``scan_in[4K+3:4K]`` and
``scan_out[4K+3:4K]`` in the RTL, and commit 0cbdd1e makes the top's own
6,480 flops scan flops before its constraints are read and stitches them
after global placement into chains 32 to 35 (1,620 flops each, cut by x
into four parts, each run in columns of about 12 um). A chain ends only on a
flop whose data comes from the top's own flops.

Runs
====

Each run below is ``make top-final`` on the partition of commit 37ddbc1,
rerun from the first stage whose inputs the named change touched.

===  ==========================================  ===============================  ==============================
Run  Change                                      Repair stage, new global route   Result
===  ==========================================  ===============================  ==============================
1    chains stitched                             -88.2 ps, 198 tracks over 70%    stopped before detailed routing
2    scan ports timed in shift mode only         +6.3 ps, 69 tracks               stopped, -114.1 ps on a new route
3    same, routing stage's reach -160 ps         +6.3 ps, 69 tracks               stopped, -78.3 ps after its repair
4    detailed routing from -100 ps (f47a09d)     +6.3 ps, 69 tracks               routed, 0 violations
===  ==========================================  ===============================  ==============================

Run 1 timed the partitions' ``scan_out`` ports in functional mode against
40% of the period. The last flop of lane 7's chain lies about 300 um from
the west edge, and repair spent its rounds on those paths (down to -76 ps)
while the column data paths from the memory field fell to -99 ps. Nothing
reads the chains in functional operation, and the specification's port
budgets give the test ports in shift mode only, so functional mode now
times them against the whole period.

Runs 2 and 3 met setup on the repair's last route, then read -114 ps on the
routing stage's own new route. The worst paths run from ``u_merge``'s
column registers in the field to a partition's ``col_data`` pins, about
370 um west along the strip. On the global route lane 6's ``col_data[39]``
carried 140 fF through nine buffers (750 ps of wire and buffers), while in
the previous routed layout a neighbour of the same length extracted at
about 80 fF through five buffers (425 ps). Detailed routing now starts from
-100 ps, and the extracted layout decides.

Run 4 was routed with no violation after the two floorplan fixes of commit
917c9cb (stacked SRAMs 0.192 um apart, the notch pins on M5 tracks), which
removed all seven router markers of the first routed top. Extracted, it met
setup by +22.4 ps at SS and hold by +7.7 ps at FF in both modes.

Run 5 rebuilt the top from synthesis on the alignment fix of commit 49e36f0
(20,511 cells). It routed clean but missed setup by 1.6 ps at SS on two
configuration paths once extracted, so the ECO stage of commit c249800 was
added, which resized two cells and routed four nets again. The top's whole
sign-off run on run 5 failed four checks: the static drop at the map SRAM
(2.37% on VDD, 2.77% on VSS, against 1.5%), one pin 38 ps over the slew
limit, M4 wires of core_clk and core_rst_n along the notch edge, and the
functional mode's zero budgets on the scan ports (sdc).

Run 6 took the map SRAM's own grid (commit 3f9167a), the ECO's slew repair
(ee332d3) and 10% of the period for the scan ports in functional mode
(24a16cf). Run 7 added the strip that keeps M1 to M4 wires off the notch
edge at the two pins (48559d0). Run 7 is the layout of the sign-off runs in
sre_top_signoff.rst.

Results of run 7
================

The figures below come from the flow's extracted reports of run 7 and the
project's own scripts on the same layout.

==========================================  ==================  ===================================
Figure                                      Value               Source
==========================================  ==================  ===================================
setup, SS func                              +13.1 ps            ``reports/final_func.slack.txt``
hold, FF func and shift                     +10.4 ps            ``reports/final_*.slack.txt``
flat setup, SS func                         +13.1 ps            ``make top-flat``
flat hold, FF func and shift                +10.4 ps            ``make top-flat``
core_clk skew and insertion, flat           67.0 ps, 508.5 ps   ``make top-clocks``
rx_clk_K skew and insertion, flat           5.3 ps, 119.0 ps    ``make top-clocks``
Gray pointer skew, write and read           12.9 ps, 6.5 ps     ``make top-clocks``
top utilization of its own area             34.4%               ``make top-targets``
scan shift, 36 chains                       no wrong bit        ``make scan-shift-top``
router violations                           0                   ``route.log``, ``eco.log``
==========================================  ==================  ===================================

The ECO of run 7 found setup met by 2.4 ps before its 10 ps margin and
routed five nets again. The flat worst setup path runs from
``u_decode.s1_payload_q[456]`` to the map SRAM's address. The worst hold
paths end on scan inputs of the top's configuration registers. The flat run
applies the partition's crossing bounds inside every copy, and the top's
bound on each partition's ``rx_rst_n`` pin is not timed there, since that
pin is no endpoint in a flat netlist.
