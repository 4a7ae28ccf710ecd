.. ============================================================================
.. top_memory_field.rst   Memory field rebuilt around each lane
.. ============================================================================

====================================
Top level: memory field per lane
====================================

Runs
====

``make top-place top-groute`` repeated on the revised floorplans, at
commit 1d150b8 for the last one. The crossing figure is the worst use of the
derated tracks over any field column, measured by
``flow/sre_top/crossing.tcl`` for every run.

Diagnosis
=========

On the field of the first global route, the force SRAMs stood nearest the
bend and the dictionaries east of them, and the channels paired force with
force and dictionary with dictionary. Each lane's 128-bit dictionary read
word and its 128-bit write word therefore crossed other lanes' force
columns. Nothing guided the placer: the merge and column registers of lanes
4 and 5 sat west of their own SRAMs, half of the staging registers of lanes
2 and 3 sat in the band, and the merges of lanes 0 and 1 sat next to the
west-column dictionaries, so 512 force read wires crossed the bend. The
plan's count of 1,600 wires also left out the expected signature words
(34 wires a lane). The real minimum is about 236 wires for each lane that
crosses.

Changes and what each gained
============================

The table below lists each change in order with the overflow (tracks over
70% of capacity), the worst crossing and the placement slack.

=========================================================  ========  ========  ===============
Change                                                     Overflow  Crossing  WNS / hold ps
=========================================================  ========  ========  ===============
first global route field                                   66,842    73.6%     +90.8 / -9.7
lane regions (registers and each lane's own gates)         80,708    60.5%     +67.6 / -8.6
lane pairs: force SRAM faces its own dictionary            4,805     52.0%     -313 / -9.1
every other cell held west of the bend                     2,703     51.4%     +67.9 / -8.6
lanes 0 and 1 in channels of their own                     625       45.6%     +40.2 / -9.3
stacked force SRAMs abut                                   293       45.9%     +52.9 / -9.5
back-to-back SRAMs abut                                    88        46.6%     +58.8 / -9.5
partition views of the depth-28 outline                    2,264     47.7%     +40.6 / -9.2
lane 0's SRAMs in the west column, 12 um channels          13,148    46.1%     +72.7 / -9.8
field columns hang from the top edge                       144       48.6%     +77.0 / -9.4
map under lane 1's force SRAM                              91        48.1%     +76.0 / -9.5
=========================================================  ========  ========  ===============

The last three rows were also run with two other placement seeds, which
gave 95 and 77, and 67 and 74 tracks of overflow. The remaining 91 tracks,
one to five a gcell, lie in the corridor by the notch where lanes 3 to 7
pass the first stacked force column. No gcell is short of real tracks.

Still open
==========

With global-route parasitics the same placement misses setup by 474 ps
(TNS -191 ns over 2,303 endpoints). The failing groups are the enables of
the 1,792 configuration staging registers (1,120 endpoints), the column
data into the partitions (534), and the expected signature words (404).
The first two are RTL paths, changed next; the clock tree and routing of
the top are not signed off.
