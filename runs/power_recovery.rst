.. ============================================================================
.. power_recovery.rst   Clock gating of release 1.1 and its effect
.. ============================================================================

=================================
Power recovery by clock gating
=================================

1. Change
=========

Release 1.0 clocked every register in every cycle, and storage that loads
rarely recirculated through an enable multiplexer. Release 1.1 clocks each
rarely loaded register group through a ``clock_gate`` (the kit's ICGx1,
specification section 3.1) and removes the multiplexers. Every gate is open
while ``scan_en`` or ``test_mode`` is 1, and a group with a synchronous
reset keeps it through the gate's enable. The gates of the partition are
listed below, with the load rates that the workload run of the testbench
gave for lane 0.

=====================  ============  =====  ===========================================  ================
Group                  Clock         Gates  Enable                                       Load rate a gate
=====================  ============  =====  ===========================================  ================
deskew entry           ``core_clk``  28     write and write pointer = K                  1.93%
elastic entry          ``rx_clk``    16     write and write pointer = K                  6.16%
signature              ``core_clk``  1      readback start or capture valid              28.0%
expected word          ``core_clk``  2      ``lane_sig_we`` bit or core reset            0.18%
capture register       ``core_clk``  1      shift edge or core reset                     28.2%
=====================  ============  =====  ===========================================  ================

The gates of the top are listed below in the same way.

=================================  =====  ===========  =================================================  =========
Group                              Gates  Flops each   Enable                                             Load rate
=================================  =====  ===========  =================================================  =========
staging word (lane, word)          56     32           staging write of the lane with the word's index    1.61%
signature word                     8      32           stage 1 valid and a configuration block            14.3%
signature low word                 8      32           low-word write, registered                         3.09%
signature data                     8      32           core reset, commit, or a lane-space commit         0.06%
literal register                   8      128          ``lit_pending``, registered a cycle early          0%
column register                    8      128          ``column3_q``, registered a cycle early            37.3%
stage 2 payload                    8      64           stage 1 valid, registered                          54.1%
status entry                       8      32           core reset, a pop, or an event for the entry       0.08%
held status counters               1      19           core reset or sample                               0%
alignment numbers                  1      136          alignment state DRAIN                              1.91%
=================================  =====  ===========  =================================================  =========

The descrambler's idle decode is registered, so that the elastic entry
enables start at flops (one flop a lane). The stage 1 decode registers stay
ungated, because they launch the decode-to-map and decode-to-alignment
paths.

2. Runs
=======

The figures after the change come from the ``make signoff`` run of
release 1.1, and those before from the ``make signoff`` run of release
1.0 at commit 21c9af3 (record ``make_signoff.rst``). The power tables are
the output of ``scripts/power_groups.py`` on the two runs'
``power/instances.tsv``, and the path lists that of
``scripts/worst_paths.py`` on their timing reports.

``make signoff`` ran in a fresh clone of commit 014ec37, with ``build/`` a
link to an empty folder under ``/var/cache``, from 10:17 to 12:00 UTC on
2026-12-26 (1 h 43 min). Both layouts it built are byte for byte those of
the development runs that the earlier sections describe (partition
``final.def`` sha256 19d690df, top bcbb7d77). Sign-off said SIGNOFF PASS
for the partition (27 checks, 26 min) and for the top (29 checks, 73 min),
both with ``--record``, and the own scripts passed: clocks 8 and 50
lines, flat timing 4 x 32, targets 6 of 6, scan shift of all 36 chains
and of the partition alone, four-state reset on the RTL and on both
netlists, Gray report 228 lines and clock-tree report 2,308 lines. The run
ended with exit status 2 in its last step,
``make handoff``, whose SDC view check failed two of its eight items, as
below.

::

    FAIL  sre_lane func  setup SS  view     130.3 ps  sign-off     132.7 ps  gap  -2.4 ps  (within 2)
    FAIL  sre_lane shift setup SS  view     256.7 ps  sign-off     145.2 ps  gap +111.4 ps  (within 2)

The shift item is a timer's limit. OpenROAD's timer passes no clock edge
through a clock gate whose test enable is held at 1, so in the shift mode
it left the partition's gated flops untimed, and with them the elastic
entries' bounded paths that set sign-off's +145.2 ps. The router's timer
passes the edge and reads +145.2 ps on the same view, so the partition's
view is now checked there (commit e717c56, ``tools/README.rst``). The
functional item is the view's own: it counts each clock's port budgets
from the one register nearest the mean arrival over all three corners,
where sign-off takes the register nearest the mean at each corner, and
with the gated trees the two choices stand 2.4 ps apart at SS
(``u_deskew.memory[495]`` against ``u_deskew.wr_pointer_q[3]``). The view
is the more pessimistic by that much. ``make handoff`` was run again at
commit e717c56 on a copy of the run's build folder, where the shift item
passed (+145.2 ps) and the functional item failed again (+130.1 ps against
+132.7 ps). It stays a failure of the check: the views would have to count
their budgets for each corner, and the committed views are those that
both sign-off runs judged, so they were not changed for the release.

``make release``'s two runs then judged both levels at the release bars on
the same layouts, in a clone inside the project folder, so that the lock
check applied, against the recorded figures. The partition's run at commit
e44449b (its record) said SIGNOFF PASS in 29 checks from 10:46 to 11:14
UTC, and the top's at commit 1923481 (both records) SIGNOFF PASS in 31
checks from 12:01 to 13:24 UTC, each with the lock and record checks and
nothing open. Their last lines are below.

::

    SIGNOFF PASS sre_lane: 29 passed; not applicable: frozen, macros, antenna, levels, faults
    SIGNOFF PASS sre_top: 31 passed; not applicable: frozen, antenna, faults

3. Power
========

The partition's workload power fell from 8.91 to 4.09 mW, divided as
below. The deskew and elastic entries now take an edge only when they load,
and the clock tree drives 48 gate pins in place of their 2,904 flops.

===============  ===========  ===========
Group            Release 1.0  Release 1.1
===============  ===========  ===========
other flops          2.47 mW      2.24 mW
deskew entries       2.30 mW      0.12 mW
clock tree           2.00 mW      0.89 mW
elastic entries      1.32 mW      0.13 mW
other logic          0.82 mW      0.69 mW
clock gates          0.00 mW      0.02 mW
total                8.91 mW      4.09 mW
===============  ===========  ===========

The top counts each partition at its own run's figure, so the eight
partitions fell from 71.3 to 32.7 mW, and the whole block from 174.7 to
128.7 mW against the goal of at most 150 mW. The SRAMs, with the 26.4 mW
that the analysis adds for them (specification, section 19), are
unchanged, and the top's own logic fell from 26.0 to 18.5 mW.

==============================  ===========  ===========
Group                           Release 1.0  Release 1.1
==============================  ===========  ===========
eight partitions                   71.28 mW     32.70 mW
SRAMs, Liberty                     51.07 mW     51.07 mW
SRAMs, counted estimates           26.40 mW     26.40 mW
other logic                        12.44 mW     12.90 mW
clock tree                          4.71 mW      2.60 mW
other flops                         3.54 mW      1.81 mW
merge registers                     3.02 mW      1.02 mW
configuration staging register      2.25 mW      0.12 mW
clock gates                         0.00 mW      0.07 mW
total                             174.70 mW    128.69 mW
==============================  ===========  ===========

The staging register, the merge registers (the literal and column
registers) and the status and signature registers lost most of their
power, and the clock tree almost half. The other logic rose by 0.5 mW.

4. Clocks
=========

The clock figures below are those of ``make lane-clocks`` and ``make
top-clocks`` and of the tree builder's log in each run. Levels count the
buffers and gates from the clock pin to the deepest register.

=====================================  ===========  ===========
Figure                                 Release 1.0  Release 1.1
=====================================  ===========  ===========
partition ``core_clk`` insertion       142.0 ps     188.9 ps
partition ``core_clk`` skew            7.7 ps       12.4 ps
partition ``core_clk`` levels          3            5
partition ``rx_clk`` insertion         115.5 ps     168.4 ps
partition ``rx_clk`` skew              5.3 ps       9.9 ps
partition ``rx_clk`` levels            3            4
partition clock buffers                112          309
partition clock gates                  0            48
top ``core_clk`` insertion, flat       508.5 ps     477.8 ps
top ``core_clk`` skew, flat            67.0 ps      44.6 ps
top ``core_clk`` levels, top tree      8            13
top clock buffers                      431          608
top clock gates (all levels)           0            498
Gray pointer skew, worst bus           12.9 ps      20.6 ps
Gray pointer worst bit                 153.8 ps     146.1 ps
=====================================  ===========  ===========

The gates add 40 to 50 ps below them, and the tree builder padded the
ungated branches to match, so the partition's insertion grew by 47 ps in
``core_clk`` and 53 ps in ``rx_clk``. The top's tree was built again
against the later partitions and came out shorter, most likely because
the shorter lane row brings the far partitions nearer the clock entry,
which was not analysed further.

5. Paths
========

The five worst setup and the five worst hold paths of each level, over
both modes and all corners of sign-off's timing reports, are listed below.
The partition's worst setup moved from the elastic entries' bounded paths
to the ``dsk_pop`` input, with 23 ps more slack, and its worst hold, still
an input or chain path, lost 0.9 ps. The top's worst setup moved from the
decode-to-alignment path (+15.6 ps) to the status input, with 33 ps more,
and no decode path is among the five worst any longer. The
top's worst hold is now from the gated staging register into a force SRAM,
which the early SRAM branch clocks, at +10.0 ps against +4.4 ps on an
``rx_data`` input before.

Partition, release 1.0:

=========  =====  ======  ===========================  ============================
Slack      Mode   Corner  Start                        End
=========  =====  ======  ===========================  ============================
+109.3 ps  func   SS      ``dsk_pop``                  ``u_deskew.count_q[4]``
+109.3 ps  func   SS      ``dsk_pop``                  ``u_deskew.dsk_count[4]``
+113.0 ps  func   SS      ``u_elastic.memory[3][37]``  ``u_elastic.rd_payload[35]``
+113.0 ps  shift  SS      ``u_elastic.memory[3][37]``  ``u_elastic.rd_payload[35]``
+114.8 ps  func   SS      ``u_elastic.memory[3][64]``  ``u_elastic.rd_payload[62]``
=========  =====  ======  ===========================  ============================

=========  =====  ======  ====================  =========================
Slack      Mode   Corner  Start                 End
=========  =====  ======  ====================  =========================
+7.4 ps    func   FF      ``rx_data[10]``       ``u_rx_align.word_q[10]``
+7.4 ps    func   FF      ``rx_data[6]``        ``u_rx_align.word_q[6]``
+7.4 ps    shift  FF      ``rx_data[10]``       ``u_rx_align.word_q[10]``
+7.4 ps    shift  FF      ``rx_data[6]``        ``u_rx_align.word_q[6]``
+7.6 ps    func   FF      ``lane_count_clear``  ``u_regs.clear_q``
=========  =====  ======  ====================  =========================

Partition, release 1.1:

=========  =====  ======  ============  =========================
Slack      Mode   Corner  Start         End
=========  =====  ======  ============  =========================
+132.7 ps  func   SS      ``dsk_pop``   ``u_deskew.count_q[1]``
+132.7 ps  func   SS      ``dsk_pop``   ``u_deskew.dsk_count[1]``
+138.5 ps  func   SS      ``dsk_pop``   ``u_deskew.dsk_count[0]``
+139.6 ps  func   SS      ``dsk_pop``   ``u_deskew.count_q[0]``
+143.0 ps  func   SS      ``dsk_pop``   ``u_deskew.dsk_marker``
=========  =====  ======  ============  =========================

=========  =====  ======  =========================  =========================
Slack      Mode   Corner  Start                      End
=========  =====  ======  =========================  =========================
+6.5 ps    func   FF      ``u_chain.chain_out[95]``  ``u_chain.column_q[97]``
+6.5 ps    shift  FF      ``u_chain.chain_out[95]``  ``u_chain.column_q[97]``
+6.9 ps    func   FF      ``col_data[58]``           ``u_chain.column_q[58]``
+6.9 ps    shift  FF      ``col_data[58]``           ``u_chain.column_q[58]``
+7.6 ps    func   FF      ``u_chain.chain_out[13]``  ``u_chain.chain_out[92]``
=========  =====  ======  =========================  =========================

Top, release 1.0:

=========  =====  ======  ==============================  ======================
Slack      Mode   Corner  Start                           End
=========  =====  ======  ==============================  ======================
+15.6 ps   func   SS      ``u_decode.s1_payload_q[467]``  ``u_align.timer_q[2]``
+17.8 ps   func   SS      ``u_decode.s1_payload_q[467]``  ``u_align.timer_q[4]``
+18.1 ps   func   SS      ``u_decode.s1_payload_q[467]``  ``u_align.timer_q[1]``
+18.7 ps   func   SS      ``u_decode.s1_payload_q[467]``  ``u_align.timer_q[3]``
+18.8 ps   func   SS      ``u_decode.s1_payload_q[467]``  ``u_align.timer_q[5]``
=========  =====  ======  ==============================  ======================

=========  =====  ======  =================  ===========
Slack      Mode   Corner  Start              End
=========  =====  ======  =================  ===========
+4.4 ps    func   FF      ``rx_data_5[51]``  ``u_lane5``
+4.4 ps    shift  FF      ``rx_data_5[51]``  ``u_lane5``
+4.5 ps    func   FF      ``rx_data_0[51]``  ``u_lane0``
+4.5 ps    func   FF      ``rx_data_4[51]``  ``u_lane4``
+4.5 ps    func   FF      ``rx_data_7[51]``  ``u_lane7``
=========  =====  ======  =================  ===========

Top, release 1.1:

=========  =====  ======  ================  =========================
Slack      Mode   Corner  Start             End
=========  =====  ======  ================  =========================
+48.5 ps   func   SS      ``status_ready``  ``u_status.entry_q[210]``
+50.3 ps   func   SS      ``status_ready``  ``u_status.entry_q[234]``
+51.0 ps   func   SS      ``status_ready``  ``u_status.entry_q[233]``
+51.5 ps   func   SS      ``status_ready``  ``u_status.number_q[1]``
+52.1 ps   func   SS      ``status_ready``  ``u_status.number_q[4]``
=========  =====  ======  ================  =========================

=========  =====  ======  =============================  ===============================
Slack      Mode   Corner  Start                          End
=========  =====  ======  =============================  ===============================
+10.0 ps   func   FF      ``u_config.staging_q[1161]``   ``g_memory[5].u_force.u_macro``
+10.0 ps   shift  FF      ``u_config.staging_q[1161]``   ``g_memory[5].u_force.u_macro``
+10.9 ps   func   FF      ``u_config.staging_q[1180]``   ``g_memory[5].u_force.u_macro``
+10.9 ps   shift  FF      ``u_config.staging_q[1180]``   ``g_memory[5].u_force.u_macro``
+11.1 ps   func   FF      ``u_align.status_prev_q[31]``  ``u_status.down_info_q[19]``
=========  =====  ======  =============================  ===============================

6. Area and outline
===================

The enable multiplexers took most of the partition's logic. Its synthesis
fell from 14,509 cells and 2,190 um2 to 8,424 cells and 1,720 um2, and the
routed cells and taps from 2,697 to 2,242 um2. The outline follows 58%
utilization at 32.832 x 123.66 um (4,060 um2, release 1.0: 36.288 x 132.3
um and 4,800.9 um2). The height is held at 123.66 um by lane 0's SRAM
column of the top, which stands beside the lane row. The top's synthesis
fell from 20,471 to 18,314 cells. Its floorplan now sizes the L's core for
52% and gives W 699.84 x H 233.28 um (bounding box 163,259 um2, release
1.0: 169,361 um2), where the top reads 51.8% (``make top-targets``).

7. What failed and what followed
================================

The first bench runs with the gates in the RTL passed, but the sign-off
register check could not read the deskew and elastic entries, which were
still unpacked arrays written from one block per gated clock, and the
mutant prover could not model them either. Declared as packed arrays they
became plain registers, the register check passed, and the top's mutant
score rose from 86.7% to 100% of all mutants.

The first routed partition failed sign-off's slew limit on four gates' test
enable pins (320.3 ps against 320). Repair had skipped the net because both
test controls stand under case analysis in each mode. The flow now repairs
that net once more with both controls free. The scan chains first followed
location alone and hopped between gates' branches, which took 299 hold
buffers. Stitching each gate's flops in a run of their own took 218.

The first top with the gates built its tree on the named ``core_clk`` net,
which leaves the nets behind the gates as they are, and its scan chains
hopped between branches: 1,791 hold buffers at the tree and 5,653 at the
first global route, which overflowed by 9,670 tracks. With the tree built
from the clock sources and the chains stitched by branch, the overflow fell
to 1,569 tracks, but setup missed by 198 ps. The floorplan then sized the
L only by the memory field, because the partitions had shrunk, so its core
was 111,600 um2 and about 56% used, and the strip's logic crowded into 28
um above the lane row, 1,800 cells in some 40 x 20 um bins. The clock nets
through that area took detours, and a stage 1 register's clock arrived 130
ps later on global routes than the placement estimate. Sizing the core for
52% (120,433 um2) took the overflow to 260 tracks, and a placement density
of 0.5 in place of 0.6 spread the strip's logic and took it to 46 tracks,
with setup +30.0 ps and hold +12.6 ps after the first repair round.

The gated design simulates about 2.5 times slower in Verilator, because
every gate makes a clock of its own: the bench runs took 46 s in all
against 12 s. CI therefore runs the function checks of both levels side by
side.

8. Not checked and weak points
==============================

The following were seen and are left as they are.

* The hand-off SDC view check fails for the partition's functional setup
  at SS, 130.1 ps against sign-off's 132.7 ps, over its 2 ps (section 2).
  The view is 2.6 ps pessimistic, so it is safe for the chip, but the
  check is not met.
* Top mutant 110 survives because no run of the bench sends a lane-space
  signature commit that is not accepted before a readback
  (``mutant_survivors.rst``). The bench was locked for this release.
* The gated design simulates about 2.5 times slower in Verilator. A CI
  trial of commit e44449b in a fresh clone with an empty HOME, CI=true and
  JOBS=4 passed all 8 steps in 1,100 s (18 min 20 s), with both function
  checks side by side in 953 s, on a machine shared with the top's
  sign-off run.
* Every gate is open while ``test_mode`` is 1, so a scan capture cannot
  observe a gate's enable logic.
* The partition's hold margin at FF is +6.5 ps (release 1.0: +7.4 ps), on
  chain and column input paths, and flat hold across both levels +6.8 ps
  (``make top-flat``).
* The top's IR drop rose from 0.98% to 1.10%, against its share of 1.5%.
  Its cause was not analysed.
* The tree builder now puts one buffer on each ``rx_clk_K`` net between
  the port and the partition pin (35.1 ps at SS), which the rx clock
  figures include.
* The top's outline is sized with the growth of the own cells that
  release 1.0 showed (1.63 times the scan netlist); the routed top came out
  at 51.8%.
* The partition's height is held at the height of the top's west SRAM
  column, so a change of those SRAMs moves the partition's outline.
* The SRAM figures still rest on typical-only views, and the top's power
  counts both the SRAMs' Liberty power and the locked 26.4 mW.
