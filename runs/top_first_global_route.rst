.. ============================================================================
.. top_first_global_route.rst   Strip crossing into the memory field
.. ============================================================================

========================================
Top level: first global route
========================================

Run
===

``make top-groute`` at commit 31b272f, on the top placed with the
partition's views from ``make lane-views``. The router's tracks were
derated to 70% so that use over 100% marks the 70% rule. The crossing
table is ``build/sre_top/3_groute_crossing.txt`` and the congestion map
``build/sre_top/3_groute_congestion.png``.

Finding
=======

The design review asked for overflow and the congestion where the column
strip crosses into the memory field to be recorded at this stage. With the
plan's memory field (two force SRAMs in every column around a 16 um band)
the crossing ran at 119% of the derated tracks, 174% on M4, and the router
reported 366,030 tracks of overflow. About 2,500 wires cross into the field,
where the plan counted 1,600. The excess is configuration staging data,
literal payloads and decode fields, which the placer had left in the strip.

The floorplan was changed as follows. The force SRAMs of lanes 0 and 1
stand alone in the first two memory columns, which opens a band of 65 um on
every layer in line with the strip. The dictionaries of lanes 0 and 1 and
the map move into the west-half column next to the notch, which the plan
allows. The force channels widen from 10.8 to 12 um.

The table below compares the two fields.

================================  ==============  ==============
Figure                            Plan's field    Revised field
================================  ==============  ==============
Overflow (tracks)                 366,030         66,842
Die over 100%                     15.9%           4.7%
Worst gcell                       781%            252%
Use at the bend line              50%             42%
Use over the first force column   119%            48%
Use over the first stacked one    (none)          74% (M4 90%)
================================  ==============  ==============

Still open
==========

Overflow remains, and the first stacked force column is at 74% against the
70% rule. The revised field is an architecture change and is entered in the
design review table. Placement timing on the revised field, with ideal
clocks: setup +90.8 ps, hold -9.7 ps before repair.
