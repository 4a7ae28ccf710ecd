.. ============================================================================
.. specification.rst   Specification of the SRE restore engine
.. ============================================================================

=============================================
SRE Host-Link Restore Engine Specification
=============================================

1. Design
=========

The SRE restores saved design state into the emulation array and forces
chosen signals. It receives eight 64b/66b host-link lanes from the SerDes
PHYs and turns their blocks into 1,024-bit chain columns, at up to one shift
of all 1,024 chains per core cycle at 1.0625 GHz. It is built in ASAP7 as two
levels. The lane partition ``sre_lane`` is hardened once and placed eight
times (``u_lane0`` to ``u_lane7``). The top ``sre_top`` holds the partitions,
the column pipeline, the configuration decoder and all 17 SRAMs.

Each lane arrives as 66-bit words on its recovered clock ``rx_clk_K``. The
partition finds the block boundaries, descrambles the payload and moves the
blocks through an elastic buffer into ``core_clk``, where idle blocks are
deleted or inserted to absorb the clock offset. All blocks except idles then
enter the partition's deskew buffer. The top aligns the eight deskew buffers
on lane markers and pops one slot, the eight head blocks, per cycle. A slot
either carries configuration words into registers and memories or forms a
column from literal halves or dictionary entries. The top merges the force
mask and value of the current shift position into the column and returns 128
bits to each partition, which drives its 128 chains. For readback the
partitions recirculate their chains and each computes a signature.

A dictionary column takes one slot and a literal column two, so the engine
shifts once per cycle with dictionary blocks and once per two cycles with
literal blocks, less the slots that the host spends on markers and idles
(section 15). A column reaches the chain outputs 6 cycles after the deskew
output register. The array shifts on ``chain_shift`` without a handshake, so
the column pipeline never stalls once a slot is popped.

The partition contains the units below, in data-flow order. The cell counts
of the units are the plan's first estimates. The totals measured at the first
synthesis replace them and are given after the tables.

=============================  ========  ================================================  =====
Unit                           Domain    Function                                          Cells
=============================  ========  ================================================  =====
``lane_rx_align``              rx        132-bit window, 66-way select, header lock        1,500
``lane_descramble``            rx        self-synchronizing descrambler, 64 bits a cycle   500
``lane_elastic``               rx, core  16-entry asynchronous FIFO, idle delete and       5,000
                                         insert, reset-busy handshake
``lane_deskew``                core      28-entry buffer, pair classification, releasable  6,000
                                         count, marker hunt, pop register
``lane_chain``                 core      column and chain output registers, readback loop  2,500
                                         and chain input capture
``lane_signature``             core      64-bit MISR and compare                           1,000
``lane_regs``                  core      lane status, idle counters, expected signature    1,000
repair, tree and hold buffers                                                              3,500
=============================  ========  ================================================  =====

The top contains the units below.

=================================  ============================================================  =====
Unit                               Function                                                      Cells
=================================  ============================================================  =====
``top_align``                      marker alignment, pop and realign control                     500
``top_decode``                     one decoder per lane for block kind, index and configuration  2,500
``top_config``                     staging and commit of configuration words                     2,000
``top_force``                      shift position, map read, force row select                    800
``top_merge``                      literal assembly and select, mask and value merge             4,000
``top_sequencer``                  restore and readback schedule, stop state                     500
``top_status``                     event queue and status port                                   1,200
transport repeaters and registers                                                                3,500
port, hold and tree buffers                                                                      3,500
=================================  ============================================================  =====

The plan estimated about 21,000 cells for the partition and 18,500 for the
top, about 183,000 in all. The table below sets the built sizes beside the
estimate. They are the cell counts of the sign-off runs' size check, buffers
and ties aside, at the partition's deskew depth of 28, the top of its range
(section 7.3), in release 1.0 (``runs/sre_lane_signoff.rst`` and
``runs/sre_top_signoff.rst``) and in release 1.1, whose clock gates
replaced the enable multiplexers (``runs/power_recovery.rst``). Nothing was
added to reach the estimate.

=========  ==============  ===========  ===========  ==========================================
Level      Estimate        Release 1.0  Release 1.1  Run
=========  ==============  ===========  ===========  ==========================================
partition  about 21,000    14,503       8,418        partition sign-off, size
top        about 18,500    20,440       18,283       top sign-off, size
block      about 183,000   136,464      85,627       top sign-off, eight partitions and the top
=========  ==============  ===========  ===========  ==========================================

2. Parameters
=============

The design is built with the values below. Those marked as parameters are
module parameters of the partition and its units with these defaults, and no
instance overrides them. The others are fixed in the RTL.

===================  =====  =========  =============================================
Name                 Value  Kind       Meaning
===================  =====  =========  =============================================
``LANES``            8      fixed      lanes and partitions
``CHAIN_BITS``       128    fixed      chains per partition
``CHAIN_LENGTH``     1024   parameter  shift positions (flops per chain)
``DESKEW_DEPTH``     28     parameter  deskew entries, 16 to 28 allowed
``ELASTIC_DEPTH``    16     fixed      elastic buffer entries
``SET_POINT``        6      parameter  elastic buffer set point in entries
``DICT_ENTRIES``     256    fixed      dictionary entries per lane
``FORCE_ROWS``       64     fixed      force rows per lane
``LOOP_REGISTERS``   2      parameter  chain input capture and chain output register
``READBACK_SHIFTS``  1026   derived    ``CHAIN_LENGTH`` plus ``LOOP_REGISTERS``
===================  =====  =========  =============================================

3. Clocks and modes
===================

The clocks are listed below. Clock names in the constraints equal the port
names.

=====================  ==============  ===========================  ========  =============================
Clock                  Level           Period in func               In shift  Source
=====================  ==============  ===========================  ========  =============================
``core_clk``           top, partition  0.941 ns (1.0625 GHz)        10 ns     chip PLL, enters at the notch
``rx_clk_0`` .. ``7``  top             0.941 ns, up to 100 ppm off  10 ns     CDR of PHY K
``rx_clk``             partition       0.941 ns                     10 ns     the lane's ``rx_clk_K``
=====================  ==============  ===========================  ========  =============================

The nominal core period is 0.941176 ns. The constraints use 0.941 ns, which
is 187 ppm fast, while the testbench runs the nominal period and offsets the
rx clocks from it by +100 and -100 ppm at femtosecond resolution. The rx
clocks are asynchronous to ``core_clk`` and to each other. Timing
uses an uncertainty of 28 ps for setup and 8 ps for hold, 5% OCV early and
late, and the slow corner SS at 0.63 V and 100 C.

Each elastic buffer passes two Gray pointer buses between its clocks, one in
each direction. Each bit of such a bus must reach its first synchronizer
stage within 470 ps, and the bits of one bus must arrive within 100 ps of
each other.

The block has the two modes below.

=====  ===========  =============  ==================================  ====================
Mode   ``scan_en``  ``test_mode``  Clocks                              Use
=====  ===========  =============  ==================================  ====================
func   0            0              as above                            operation
shift  1            1              10 ns (100 MHz) on every clock pin  scan load and unload
=====  ===========  =============  ==================================  ====================

Scan chains never mix clock domains, so no lockup latch is needed. With
``test_mode`` at 1 the reset synchronizers pass their reset inputs straight
through, so the scan controls all resets.

3.1 Clock gates
---------------

Registers that load rarely are clocked through a clock gate, so that they
take an edge only in the cycles in which they load. A gate is one
``clock_gate`` instance, a wrapper around the kit's integrated clock gate
(ICGx1). The gate's latch is open while its clock is low and passes the next
rising edge when ``enable`` or ``test_enable`` was 1 before that edge. One
gate serves one register group, and a gated register has no enable
multiplexer, because it loads at every edge that its gate passes. The gates
are planned as below, with the load rates of the workload run.

===============================  ==========  =====  ============  =================================================
Group                            Clock       Gates  Flops a gate  Enable
===============================  ==========  =====  ============  =================================================
Deskew entry K                   core_clk    28     66            the entry is written (write, write pointer = K)
Elastic entry K                  ``rx_clk``  16     66            the entry is written (write, write pointer = K)
Lane signature                   core_clk    1      64            readback start or capture valid (no reset)
Lane expected signature words    core_clk    2      32            its write enable or the core reset
Top staging word (lane L, W)     core_clk    56     32            staging write of lane L with word index W
Top signature and status groups  core_clk    few    8 or more     their load condition or the core reset
===============================  ==========  =====  ============  =================================================

The final list, with each group's flops and measured rate, is given in the
integration notes. The rules below apply to every gate.

Enable timing
  The gate's clock pin sees the edge earlier than its flops, by the gate's
  delay and the tree below it (60 to 120 ps at SS). An enable therefore
  comes from registers through a decode of a few levels at most, and the
  latch's setup is timed as clock-gating setup at SS and FF in both modes.
  No gate is placed on a register that ends the column return path or the
  decode-to-map and decode-to-alignment paths (+15.6 ps in release 1.0),
  unless its enable is registered a cycle early.

Test enable
  ``test_enable`` is ``scan_en`` or ``test_mode``, formed once at each level.
  Every gate is open in the shift mode and whenever ``test_mode`` is 1, so
  every gated flop shifts and captures like an ungated one. A gated flop
  belongs to its gate's root clock, so the 36 chains still never mix clock
  domains.

Resets
  The gate itself has no reset. A group with a synchronous reset has the
  reset condition in its gate's enable, so the reset edge reaches every flop
  of the group. The deskew and elastic entries have no reset. The lane
  signature has none either, as in release 1.0: it is cleared by the start
  of each readback and compared only at the end of one (section 12), so its
  value across a core reset is never seen. The write
  pointers are reset to 0, so in the first cycle after a reset only entry 0
  can be written, and no entry is read before it has been written.

Crossings
  The elastic entries are written on gated ``rx_clk`` edges and read on
  ``core_clk`` only after the write pointer has passed its synchronizer, as
  in section 6. The gates change when an entry takes its edge, not which
  entry is read, and the Gray pointer registers stay ungated.

Ungated registers
  Pointers, Gray pointer buses, synchronizers, the reset path, the lock and
  descrambler registers, the chain shift registers and every output
  register that loads in almost every workload cycle stay on the ungated
  clock.

4. Line code and block lock
===========================

4.1 Words and blocks
--------------------

The PHY delivers ``rx_data[65:0]`` once per ``rx_clk`` cycle, bit 0 first on
the line. The word is not aligned to block boundaries. After alignment a
block ``blk[65:0]`` carries its sync header in ``blk[1:0]``, the first two
bits on the line, and payload bit *i* in ``blk[i+2]``. The payload is called
``p[63:0]`` below.

The header values are listed below.

==========  ==========  =========  ==========
``blk[0]``  ``blk[1]``  Header     Block
==========  ==========  =========  ==========
1           0           ``2'b01``  data
0           1           ``2'b10``  control
0           0           ``2'b00``  bad header
1           1           ``2'b11``  bad header
==========  ==========  =========  ==========

4.2 Scrambler
-------------

The payload is scrambled with the self-synchronizing polynomial
x\ :sup:`58` + x\ :sup:`39` + 1, as in 10GBASE-R. The scrambler runs over the
serial payload bit stream with payload bit 0 first, and the headers are not
scrambled. With *d* the plain and *s* the scrambled stream, the two ends
compute the following.

.. code-block:: text

   transmit   s[n] = d[n] ^ s[n-39] ^ s[n-58]
   receive    d[n] = s[n] ^ s[n-39] ^ s[n-58]

The descrambler also runs while the lane hunts for lock, so its 58 bits of
history are valid by the time lock is declared.

4.3 Block lock
--------------

``lane_rx_align`` holds a 132-bit window of the current and the previous word
and selects one block at one of 66 bit offsets. Its two states are described
below.

=======  =========================================================================
State    Rule
=======  =========================================================================
hunting  A bad header slips the offset by one bit position. 64 consecutive good
         headers give lock. No block is written into the elastic buffer.
locked   Headers are counted in consecutive windows of 64. A window with 16 bad
         headers loses lock and the aligner returns to hunting. A block with a bad
         header is dropped and is not written into the elastic buffer.
=======  =========================================================================

A lane that loses lock is down (section 13), and a dropped block is found at
the next marker slot at the latest.

5. Block formats
================

The block kinds are listed below. The type byte is ``p[7:0]`` after
descrambling. Bits that a block does not use are sent as 0 and ignored on
receive.

=======  ==========  =============  ============================================
Header   Type (hex)  Block          Fields
=======  ==========  =============  ============================================
data     any         literal half   ``p[63:0]`` holds 64 column bits of the lane
control  1E          idle           none
control  4B          lane marker    ``p[15:8]`` marker sequence number
control  55          dictionary     ``p[15:8]`` dictionary index
control  66          configuration  see the table below
control  33          no-op          none
=======  ==========  =============  ============================================

A control block with any other type byte is a protocol error.

The configuration block carries one 32-bit chunk of a register or memory word
in the fields below.

============  =============
Bits          Field
============  =============
``p[7:0]``    type ``0x66``
``p[11:8]``   space
``p[15:12]``  chunk index
``p[27:16]``  address
``p[31:28]``  reserved, 0
``p[63:32]``  data
============  =============

Literal halves come in pairs on each lane. The first half carries column bits
63:0 of the lane and the second half bits 127:64. The partition classifies
each data block as it is written. A data block is a second half when the
previous non-idle block of its lane was a first half, and a first half
otherwise. A first half followed by a non-data block is a lone half, which is
a protocol error reported when the top pops it.

6. Elastic buffer
=================

``lane_elastic`` is a 16-entry asynchronous FIFO of 66-bit blocks, written in
``rx_clk`` and read in ``core_clk``. It follows the asynchronous FIFO of the
FIFO Generator usage guide (section 2.1). The pointers are 5-bit Gray codes,
and each crosses into the other clock through a two-stage ``sync_bit``
synchronizer. Each side registers its own view of the level, its own pointer
less the synchronized pointer of the other side, and acts only on that view,
as the guide recommends for the two data counts of an asynchronous FIFO
(sections 5.5.2 and 10.1).

The synchronizer, the Gray decode and the level register delay each view.
With both pointers moving every cycle, the write view reads about 2 entries
above the true level and the read view about 3 entries below it. Each side's
thresholds are offset by its own lag, so both sides regulate around the same
true level, ``SET_POINT``, and never act at the same level. The thresholds
are listed below.

=====  ==============  ============  ===========  ===============================================
Side   Starts at view  Ends at view  True level   Action
=====  ==============  ============  ===========  ===============================================
write  9 or more       8 or less     7 down to 6  an arriving idle block is deleted (not written),
                                                   and any block that the deskew buffer will drop
read   2 or less       3 or more     5 up to 6    an idle is inserted, that is, nothing is read
=====  ==============  ============  ===========  ===============================================

The two thresholds play the part of the assert values of a programmable full
and empty flag, and the dead band between them is the hysteresis band of the
guide's dual thresholds (FIFO Generator usage guide, sections 5.3.3 and
5.4). Each side takes one step at a time. After a deletion or an insertion it
waits 4 cycles of its own clock before the next, so that its view shows the
step first.

After the reset-busy handshake, and after each new block lock, the read side
reads nothing until its view first reaches 3, which fills the buffer to about
its set point. These cycles are not counted as inserted idles. While block
lock is lost the read side reads what is stored without regulating, so the
buffer drains.

Between the thresholds the true level stays within one entry of the set
point, 5 to 7 entries, which is the band of two entries that the plan
assumed. The level leaves that band at start-up without host idles and while
the nearly-full stop below holds the read side, and the next flush brings it
back. The alignment model, which
regulates the same way around a true level of 4 in a 10-entry buffer, found
the true level swinging from 3 to 7 entries, one below and three above its
set point, once these cases are counted (Model Checking of Lane Alignment and
Order, section 3.1). Carried over to the set point of 6 this is a swing of 5
to 9 entries, an estimate from the model that leaves at least 7 of the 16
entries free.

While the deskew buffer keeps the blocks that it reads, the write side
deletes only idle blocks, so a lane that is faster than ``core_clk`` needs
idles from the host (section 15). The read side discards the idles that it
reads. Idles do not enter the deskew buffer, so an inserted idle is a bubble
in that lane and a deleted idle costs nothing. The partition counts deleted
and inserted idles for the REPORT command, and no other kind of deleted
block.

The deskew buffer drops every block that it reads while it is flushed or
hunting before its marker, and only a marker that it reads ends that state.
The write side also deletes such blocks, at the same thresholds and with the
same wait of 4 cycles, so that a level that a held read side raised returns
to the band before the next hunt measures the skew. It deletes any block
except a marker while two conditions hold:

* the deskew buffer's dropping state, a register that is 1 from the cycle
  after a flush or reset begins until the hunt stores its marker, reads 1
  through a two-stage ``sync_bit`` synchronizer into ``rx_clk``, and
* every marker written into the elastic buffer has been read, as its view of
  the read pointer shows.

That view is the synchronized read pointer delayed by one more register and
used through a registered flag, so it is three ``rx_clk`` cycles older than
the dropping state's view. This is more than one ``core_clk`` cycle plus
both crossing bounds of 470 ps, so the view never shows a marker read before
the dropping state can show the hunt that took it. A block deleted under
these conditions comes after every marker still in either buffer, so the
deskew buffer reads no marker ahead of it, is still dropping when it reads
it, and drops it. This holds for any timing of ``dsk_align`` and of the
markers. A marker written while the state is 1 stops the deletions until it
has been read.

A deskew buffer that has one free entry or none stops its elastic read side,
so the early lane's blocks can wait in the elastic buffer instead of
overflowing the deskew buffer. The stop is registered, so one block can still
arrive after it, and the threshold of one free entry covers that block
(FIFO Generator usage guide, sections 4.3.2, 11.2.2 and 11.5).

A write into a full elastic buffer is dropped and sets the sticky flag
``elastic_overflow``, which a toggle synchronizer brings into ``core_clk``.
``dsk_align`` clears it. Resets and the reset-busy handshake are described
in section 14.

7. Deskew buffer and alignment
==============================

7.1 Entries and the releasable count
------------------------------------

Each lane's deskew buffer holds ``DESKEW_DEPTH`` entries of a 2-bit kind
(LIT_FIRST, LIT_SECOND, CONTROL or MARKER) and the 64-bit payload. The
partition reports ``dsk_count``, the number of releasable entries. All
entries count, except that a LIT_FIRST counts only once the next entry of its
lane is stored. That entry is normally its LIT_SECOND, so the two halves of a
pair become releasable together, and an idle inserted between them by the
elastic buffer delays the pair but does not split it. When the next entry is
not a second half, the lone first half becomes releasable with it and the top
reports the lone half.

A write into a full deskew buffer is dropped and sets the sticky flag
``deskew_overflow``. With the stop of section 6 this happens only when the
stop fails, so the flag is a safeguard.

7.2 Pop loop
------------

The top registers the ``dsk_count`` of each lane once (``count_q``) and
drives one ``dsk_pop`` to all lanes from ``count_q`` and its pop of the
previous cycle. It pops when ``count_q - last_pop`` is at least 1 on all
lanes. The loop takes the edges below, counted from edge E at which the
latest lane stores the block of a slot.

=========  =========================================================================
Edge       Event
=========  =========================================================================
E          latest lane stores the block, ``dsk_count`` includes it
E+1        top captures ``count_q`` and decides ``dsk_pop`` in the cycle after
E+2 (P)    partition pop register captures ``dsk_pop``, ``dsk_count`` drops by one
E+3 (P+1)  head entry in ``dsk_data`` with ``dsk_valid`` at 1, read pointer advanced
=========  =========================================================================

The loop has two registers, ``count_q`` at the top and the pop register in
the partition, so it is a two-cycle loop. The block of a slot stays stored
from E to E+3. In aligned traffic the latest lane holds up to 3 entries, two
for the loop and one more because a first half counts only once its second
half is stored (Model Checking of Lane Alignment and Order, section 3.2).

7.3 Depth
---------

``DESKEW_DEPTH`` is 28. The plan chose 24 entries for a partition of about
21,000 cells. At that depth the first synthesis gave 13,629 cells, and an
entry costs about 235 cells, so no depth from 16 to 28 reaches the estimate.
The depth was set to 28, the allowed value nearest it, which gives 14,564
cells (lane-synth run).

The lane skew S is the number of block times by which the earliest lane's
copy of a block reaches its deskew buffer before the latest lane's copy. The
earliest lane holds S entries more than the latest lane, so in aligned
traffic it holds up to S + 3 (section 7.2). At S = ``DESKEW_DEPTH`` - 4 this
is ``DESKEW_DEPTH`` - 1, the level at which the stop of section 6 engages.
While regulated, the elastic levels of two lanes lie within the band of 5 to
7 entries, so the blocks of one lane leave its elastic buffer up to two
block times earlier or later than those of another. When the earliest lane's
blocks leave early, the stop holds up to two of them in its elastic buffer,
whose level rises above its band. The alignment model found this at a skew
of depth minus 4 (Model Checking of Lane Alignment and Order, section 3.2).
The early lane reached depth minus 1, the stop engaged, and the excess
waited in its elastic buffer, whose level rose to three entries above the
set point. The elastic buffer keeps at least 7 entries free at that level
(section 6), so its free entries count toward the deskew margin. The deskew
buffer is divided as below.

============  ====================  ==========================================================
Share         Entries               Reason
============  ====================  ==========================================================
lane skew     ``DESKEW_DEPTH`` - 4  24 at the built depth
pop loop      3                     entries that the latest lane holds (section 7.2)
stop          1                     the free entry for the block that follows the registered
                                    stop
total         ``DESKEW_DEPTH``      28 at the built depth
============  ====================  ==========================================================

The elastic band adds up to 2 blocks, which wait in the earliest lane's
elastic buffer and not in its deskew buffer. The design therefore tolerates
``DESKEW_DEPTH`` - 4 blocks of skew in aligned traffic, 24 blocks at the
built depth, in every phase of the elastic buffers, and the margin is 4
entries.

7.4 Skew beyond the tolerance
-----------------------------

A skew beyond 24 blocks breaks the host rules (section 15), and the design
gives the outcomes below for it. The deskew buffers see the link's skew S
shifted by the elastic band, that is S + b with -2 <= b <= 2, where b depends
on the phase of the lanes' elastic levels. No check on the measured skew can
tell 25 blocks from 24 in every phase. A threshold T that never rejects 24
blocks needs T >= 24 + 2 = 26, and 25 blocks in a favourable phase measure
25 - 2 = 23 <= T, so they are accepted. The design has no such check. The
extra blocks wait in the earliest lane's elastic buffer, and a block is lost
only when a buffer overflows, which raises LANE_ERROR and stops the restore
(section 13).

At a skew of depth minus 3 (25 blocks) the outcome is therefore either a
bit-exact restore, with the excess held in the elastic buffer, or a reported
stop, after which the host restores again. It is never a corrupted restore
without a report. A skew that the deskew and elastic buffers together cannot
hold always overflows the earliest lane's elastic buffer, which is reported
and stops the restore. The testbench's errors run checks both outcomes at 25
blocks, and the report and the stopped restore in the errors run's overflow
case.

The errors run uses 33 blocks for the overflow case. In exploratory runs of
the testbench at both orders of the lanes' clock offsets, skews of 28 and 30
blocks were always absorbed, 32 blocks were absorbed in 6 of 24 trials, and
33, 34 and 36 blocks were reported in all 48 trials, each as LANE_ERROR
before any wrong column reached the chains.

7.5 Alignment and markers
-------------------------

A ``dsk_align`` pulse empties the deskew buffer, clears the sticky overflow
flags, and makes the partition hunt. While hunting it writes nothing until a
MARKER block arrives. That marker is written, and ``dsk_marker`` is 1 while
it is the head. The top pops the first marker slot when all eight lanes show
``dsk_marker``, and that pop ends the hunt. The first marker's sequence
number sets the sequence, and the top raises an ALIGNED event.

After a stop, and while any lane is down, the top holds ``dsk_align`` at 1.
A partition keeps its deskew buffer empty while ``dsk_align`` is 1 and drops
the blocks that its elastic read side delivers, and while the level stands
above the band its elastic write side deletes the blocks that the deskew
buffer will drop (section 6). Every lane therefore keeps its elastic level in the band however
long the top waits, and a level that a held read side raised returns to it. While flushed, the partition shows on ``dsk_marker`` whether a marker
has arrived since the lane came up, and on ``dsk_data`` bits 15:8 the number
of the last one.

A flush that ends between the earliest lane's copy of a marker and the
latest lane's copy would leave the latest lane hunting a copy that the other
lanes have already passed (SRE Design Review, finding I2). The top therefore
ends the flush only just after the last lane has passed the marker that the
others passed: once all lanes are up and at least 6 cycles after the flush
began, it releases ``dsk_align`` when every lane shows a passed marker, all
numbers are equal, and the last change of any lane's number or flag was at
most 4 cycles earlier. Numbers that have been equal for longer are not
taken, because the next marker may then already be reaching the earliest
lane. The lanes then hunt the next marker, which is the same one on every
lane, since marker slots are at least 128 slots apart and the skew is at most
24 blocks. The same rule ends the flush after a core reset. A release that
does not wait for a passed marker can drop the early lane's first marker
when it arrives within about two cycles of the release (SRE Design Review,
finding I5). An alignment therefore takes one to two marker periods after
all lanes are up. The top waits 5 cycles after
the release before it acts on ``count_q`` and ``dsk_marker`` again.

A lane that holds a marker for 36 cycles while another lane has none has
lost or gained a block, since a lane waits legitimately for at most the
skew, the elastic band and the pop loop (29 cycles). The top then starts the
realignment again without an event. The restart takes precedence over the
pop, so when the last lane's flag rises in the cycle in which the timer
reaches 36, the top makes no pop. The early lanes' elastic levels, which
the deskew stop raised while the hunt waited, are back in their band before
the next hunt measures the skew (section 6). Overflow flags raised before the first
marker slot is popped are not reported as they rise, because the flush that
follows clears them. Flags still set when the first marker slot is popped
are reported then.

From then on each marker slot must carry markers with one sequence number on
all eight lanes, equal to the previous number plus 1 modulo 256. A slot that
holds any marker and fails this check is an alignment error, which stops the
engine (section 13). A lost or extra block on one lane is therefore found at
the next marker slot.

7.6 Lane skew figure
--------------------

From release 1.2 the ALIGNED event reports in its info bits 13:8 the lane
skew that the deskew buffers absorbed at that alignment, in blocks, so that
the host can see how much of the tolerated 24 blocks a link uses without a
probe. Releases 1.0 and 1.1 set these bits to 0.

The figure is D, the number of core cycles between the edges at which the
earliest and the latest lane store their copy of the aligning marker. The
top measures it with the hunt timer ``timer_q``, which counts the cycles in
which any lane's registered marker flag (``marker_q``) is 1 and no pop is
made, from 0 at the start of the hunt. Each flag rises one edge after its
lane stores the marker, and the pop follows one cycle after the last flag
rises, so the timer holds D in the cycle in which the top pops the aligning
marker slot. At edge P, which takes that pop into the partitions, the
6-bit register ``aligned_skew_q`` loads the timer. It holds that value
until the next alignment. It uses the ungated ``core_clk`` with a load
enable, so that it needs no branch of its own in the clock tree, and it is
a scan flop in a top chain of ``core_clk``. The aligning slot's event enters
the sequencer's event register at P+3. The figure joins the ALIGNED word
behind that register, so it adds no logic to the slot evaluation ahead of
it, and the event is stored at P+4 or lost (SRE Interface, section 5.3).

D does not depend on what the host sends after the marker, because the
timer counts cycles and not entries. The deskew buffers see the link's skew
S as D = S + b with -2 <= b <= 2 (section 7.4), so the field reads as
below.

============  ============  ==========================================
Link skew S   Figure        Note
============  ============  ==========================================
0             0 to 2        b cannot make D negative
24            22 to 26      the tolerated skew
25            23 to 27      beyond the tolerance (section 7.4)
26 or more    0 to 35       the host rules are broken, not defined
============  ============  ==========================================

A skew of more than 25 blocks breaks the host rules. The earliest lane's
excess then waits in its elastic buffer or overflows it (section 7.4), so
its marker reaches the deskew buffer later than the link's skew says, and
the figure is bounded only by its range. The testbench's errors run read
26 and 27 after its overflow case at 33 blocks.

A hunt in which a lane holds a marker for 36 cycles while another lane has
none starts again without a pop (section 7.5), also when the last lane's
flag rises in that cycle, so an aligning pop finds the timer at 35 or less,
and the figure fits in 6 bits. A flag register that is 1 while the timer
stands at 36 keeps the compare out of the ``dsk_pop`` path. Bits 15:14 are 0. A
realignment after a stop, a lane reset or a restarted hunt measures the
skew again at its own aligning pop, with every elastic level back in its
band. An aligning slot that fails its marker
check, or that a stop in the same cycle discards, raises no ALIGNED, and the
value it loaded is replaced at the next alignment before any ALIGNED reads
it.

8. Slots
========

A slot is the eight head entries popped together. The legal slots are listed
below.

=================  ===============================================  ==============================
Slot               Heads                                            Effect
=================  ===============================================  ==============================
dictionary column  8 dictionary blocks                              one column shifted
literal column     8 LIT_FIRST, then in the next slot 8 LIT_SECOND  one column shifted
marker             8 markers with the expected sequence number      alignment check only
control            configuration or no-op on each lane              configuration writes, commands
=================  ===============================================  ==============================

The releasable count guarantees that the LIT_SECOND slot follows its
LIT_FIRST slot in the next cycle. Any other mix of kinds is a protocol error
(mixed slot), except that a slot holding a marker is judged as a marker slot.
A legal slot is either a control slot or a column slot, so configuration
writes and column reads cannot share a slot.

9. Configuration
================

The host loads registers and memories with configuration blocks in control
slots. The address spaces, register addresses and word layouts form the
register map, which is given in SRE Interface, section 4.

A word is longer than one chunk except in the global registers. Each lane has
a 224-bit staging register, and a chunk with index *c* is stored at bits
``32c+31:32c`` of it. Chunks of one word can come in any order and in any
slots. The chunk with the last index of the space commits the word. The
commit writes the staged chunks together with the committing chunk to the
register or memory. Neither a commit, a stop nor a reset clears the staging
register, so the host sends all chunks of every word it loads.

A lane writes only its dictionary, its force memory and its lane registers.
The map and the global registers are written only from lane 0, the map as
whole 64-bit words, so no memory sees two writes in one cycle and no write needs a
read first. A write to space 0 or 1 from another lane, an unknown space, an
address out of range or a chunk index beyond the last one of the space is a
protocol error. It stops the engine, and no write of that slot takes effect.

Commits reach the memories in the pipeline stage where columns read them
(section 10). The map is written in stage 2 and the dictionaries and force
memories in stage 3, while one slot enters per cycle. A column in any later
slot therefore sees the write, and no SRAM is accessed twice in a cycle.
Register writes and commands take effect from the next slot on.

10. Column pipeline
===================

The column pipeline is shown below in core cycles. P is the edge at which the
partitions' pop registers capture ``dsk_pop``, and each row gives the
register that captures at that edge.

====  =====  =========  ================================================================
Edge  Stage  Level      Register and the work of the cycle before it
====  =====  =========  ================================================================
P+1   0      partition  deskew output register ``dsk_data``, where the count starts
P+2   1      top        lane decode register, after transport from the partition
P+3   2      top        decode, shift position, map address into the map SRAM
P+4   3      top        map entry select, force row into the force SRAMs, dictionary
                        index into the dictionary SRAMs
P+5   4      top        dictionary and force read data, literal select, mask and value
                        merge into the merged register
P+6   5      partition  column register (``col_data``), after transport back
P+7   6      partition  chain output register, driving ``chain_out`` and ``chain_shift``
====  =====  =========  ================================================================

A column takes 6 cycles from the deskew output register to the chain
outputs, against a limit of 7, for both kinds of column. A literal column is
counted from its first half. Its second half is popped one cycle later and
needs no SRAM, so it skips stage 3 and meets the first half at the merge. At
edge P+4 the first half sits in the stage 3 register and the second half in
the stage 2 register, and both enter the merged register at P+5. The first
half's slot carries the shift position and the map read.

The merge gives each bit *i* of a lane's column as below, where the force
row comes from the map entry of the current shift position.

.. code-block:: text

   out[i] = (entry.valid && mask[i]) ? value[i] : column[i]

Stage 4 ends an SRAM read in the merged register. Its timing rests on the
macros' typical-only views, so it stays an estimate until sign-off, which
derates them by 10%.

11. Sequencer
=============

The sequencer has the states IDLE, RESTORE and READBACK. A separate stopped
state (section 13) can be set in any of them. Commands arrive as writes to
the COMMAND register (SRE Interface, section 4) and take effect from the
next slot on. The transitions are listed below.

================================  ========  ================================================
Condition                         State     Result
================================  ========  ================================================
RESTORE command                   IDLE      RESTORE, shift position 0
column slot                       RESTORE   one column shifted, position plus 1. After 1,024
                                            columns RESTORE_DONE and IDLE
READBACK command                  IDLE      READBACK, ``col_readback`` pulsed to all lanes
all lanes report done             READBACK  READBACK_DONE and IDLE
REPORT command                    any       eight COUNTERS events, lanes 0 to 7, counters
                                            cleared
RESUME command                    any       section 13
RESTORE or READBACK command       RESTORE   protocol error, stop
column slot                       IDLE      protocol error, stop
column slot, RESTORE or READBACK  READBACK  protocol error, stop, readback continues
any stop                          RESTORE   restore abandoned, IDLE
any stop                          READBACK  readback continues to its end
================================  ========  ================================================

A REPORT that arrives while lanes of an earlier REPORT are still to be
reported waits, and its eight events follow those of the earlier one. Up to
255 REPORTs wait behind the one being answered, and a REPORT that finds 255
waiting raises no event.

Configuration and marker slots may come in any state. The shift position
*n* is the index of the column within the restore. Its map entry is byte
*n* mod 8 of map word *n* / 8. After a full restore the column shifted first
sits in cell 1023 of each chain.

12. Readback and signatures
===========================

A READBACK command makes each partition recirculate its chains for 1,026
shifts, one per cycle, and compute a signature of what it reads. The array
shifts at each edge that ends a cycle in which ``chain_shift`` is 1. Then
cell 0 takes ``chain_out``, cell *i* takes cell *i-1*, and ``chain_in``
shows cell 1023. During readback the partition's capture register C takes
``chain_in`` and its chain output register O takes C, both only at shift
edges, so the loop holds the 1,024 cells and the two registers. The number
of shifts follows from that loop.

========================  =====
Loop position             Count
========================  =====
chain cells               1,024
capture register C        1
chain output register O   1
shifts for one full turn  1,026
========================  =====

After 1,026 shifts each cell holds what it held before the readback. A
readback of 1,024 shifts would leave the array rotated by two positions.

The first 1,024 captures are cells 1023 down to 0 as they were before the
readback, and only they enter the signature. The last two captures are the
earlier contents of C and O. Each lane's 64-bit MISR is cleared at the start
of the readback and steps once per counted capture, in Galois form with the
polynomial x\ :sup:`64` + x\ :sup:`4` + x\ :sup:`3` + x + 1. The lane's 128
chain inputs are folded to 64 bits first.

.. code-block:: text

   fold      = in[63:0] ^ in[127:64]        in[j] = chain_in[128K + j]
   step(s)   = {s[62:0], 1'b0} ^ (s[63] ? 64'h000000000000001B : 64'h0)
   s'        = step(s) ^ fold

At the end of the readback each partition compares its signature with the
expected value in its lane register and reports the result. The top then
raises READBACK_DONE with the mask of lanes whose signature did not match.

13. Stop, flush, realign and resume
===================================

The engine stops on any of the causes below. Each raises one event, whose
number is the stop number.

======================================  ===========
Cause                                   Event
======================================  ===========
lane down (lane reset, lost lock)       LANE_DOWN
elastic or deskew overflow              LANE_ERROR
partial or out-of-sequence marker slot  ALIGN_ERROR
dropped slot, a lane without an entry   ALIGN_ERROR
protocol error in a slot or command     PROTOCOL
======================================  ===========

A stop abandons a restore, ends a configuration load and sets the stopped
state. It does not disturb a readback, which uses no lane data and runs to
its end. The slot that raises a stop and all later slots are discarded. For a
lane event the first slot discarded is the first one that reaches stage 2
after the event is raised. Slots decoded before that complete, so the array
and the memories can hold some writes and shifts from around the stop, and
the host reloads what it was loading.

After a stop all lanes are flushed and realigned as section 7.5 describes.
The top raises ALIGNED when it pops the first marker slot, and from release
1.2 that event carries the lane skew measured at this alignment (section
7.6). In the stopped state all configuration and column slots are
discarded, with no write, no shift and no command, until a RESUME command
quotes the number of the latest stop event. Such a RESUME is accepted in
the stopped state unless the event of an earlier stop still waits to be
stored. It clears the stopped state and raises RESUMED. A RESUME that
quotes any other number, or that comes while the engine is not stopped, is
ignored and reported as a stale RESUME, which does not stop the engine. The
other lanes' blocks in the slot of a RESUME, accepted or stale, are
discarded.
The checks made while stopped are listed in SRE Interface, section 5.2.

A lane stop raised in the cycle in which the sequencer judges a RESUME does
not make the RESUME stale. The RESUME is accepted and raises RESUMED, the
lane stop keeps the engine stopped, and the lane's stop event is stored
after RESUMED and becomes the latest stop. The cycle of a lane stop is not
seen at the ports, so the host reads this as a RESUME accepted just before
a lane stop (SRE Interface, section 7).

The host resumes as follows:

1. It waits for the stop event, or for a LOST event that gives the latest
   stop number.
2. It waits for the ALIGNED event that follows the stop, because blocks
   that arrive before the lanes are realigned are flushed.
3. It sends RESUME with the stop number and waits for RESUMED.
4. It reloads the configuration and restarts the restore.

14. Resets
==========

14.1 Core reset
---------------

``core_rst_n`` asserts asynchronously and is active low. The top
synchronizes it once with a two-stage ``sync_reset`` near the clock entry. A
pipeline of three flops carries it to the top logic, and a pipeline of two
flops to each partition, which registers it once more on entry, so every
register of the top and the partitions leaves reset at the same edge. A core
reset alone clears everything in ``core_clk``, including the elastic read
sides and deskew buffers, the chain output and capture registers, the
sequencer and the event queue. It also clears the
elastic write sides through the reset-busy handshake, but leaves the rx
side's block lock alone. The memories keep their contents, which are
undefined after power-up, so the host loads all 128 map words before the
first restore.

14.2 Lane reset
---------------

``rx_rst_n_K`` asserts asynchronously, is active low and comes from the PHY.
The partition synchronizes it in ``rx_clk``. A lane reset alone clears the
lane's rx side, including block lock, its elastic buffer through the
handshake, and its deskew buffer. The top sees the lane go down and stops a
restore or configuration load (section 13). A readback continues, because
the chain and signature logic run in ``core_clk``.

14.3 Reset-busy handshake
-------------------------

Either reset clears both pointers of the elastic buffer. Each side has a busy
flag, and neither side writes or reads while its flag is set (FIFO Generator
usage guide, sections 9.1 and 9.2). The read side runs every clear as a
four-phase handshake with one acknowledge, the write side's, and each signal
crosses through a two-stage synchronizer. The steps are listed below.

====  ======================================================================================
Step  Action
====  ======================================================================================
1     The read side raises its request after either reset: after its own, and after a
      lane reset on the write side's request, which the write side holds from its reset
      until it sees the read side's request.
2     The write side, once out of reset and seeing the request, sets its busy flag, clears
      its pointer and raises its acknowledge ``CLEAR_LEAD`` (2) cycles later.
3     The read side clears its pointer once it has held its request for
      ``REQUEST_DWELL`` (6) cycles out of reset and sees the acknowledge. It drops the
      request ``CLEAR_LEAD`` cycles after its clear.
4     The write side drops its acknowledge and its busy flag when it sees the request
      fall. The read side drops its busy flag once the acknowledge has fallen.
====  ======================================================================================

The deskew buffer is held empty while the read side is busy. Neither side
acknowledges while it is in reset, and the read side counts its dwell only
once it is out of reset, so the handshake ends after the reset, whatever the
reset's length. ``lane_status.up`` stays 0 until the handshake is done.

14.4 Minimum lengths
--------------------

A reset must be held until every pipeline that it clears has taken it. The
handshake sets no minimum, because it ends after the reset. A core reset
must be held for at least 16 ``core_clk`` cycles, and a lane reset for at
least 16 ``rx_clk`` cycles of its lane, each with its own clock running.
Both resets together must each be held for their minimum, and since the
clocks are within 200 ppm of each other that is 16 cycles of either. They
can end in either order.

The core reset needs the cycles below, counted from the fall of
``core_rst_n``.

===================================================================  ======
Step                                                                 Cycles
===================================================================  ======
synchronizer output falls at once, three flops to every register     3 core
every ``core_clk`` register clears                                   1 core
total                                                                4
===================================================================  ======

The lane reset needs the cycle below, counted from the fall of
``rx_rst_n_K``.

===================================================================  ======
Step                                                                 Cycles
===================================================================  ======
synchronizer output falls at once, every ``rx_clk`` register clears  1 rx
total                                                                1
===================================================================  ======

The minimum of 16 cycles leaves 12 cycles of margin for the core reset and
15 for the lane reset. An rx clock that is stopped during a core reset
leaves its lane busy and down until the clock runs and the handshake ends.

After ``core_rst_n`` rises, the top and the partitions leave reset five or
six edges later (two synchronizer stages, one more edge if the first stage
goes metastable, and three pipeline stages). The port behaviour during
reset and the first accepted cycle are given in SRE Interface, section 6.

The lane is up again at the ``core_clk`` edges below after a core reset,
counted from the first edge after ``core_rst_n`` rises, with block lock
held. A synchronizer stage that goes metastable adds one edge, so with the
three crossings the lane is up at edge 21 to 24.

=======================================================================  ====
Step                                                                     Edge
=======================================================================  ====
reset synchronizer and three pipeline flops, registers out of reset      5
``REQUEST_DWELL`` cycles of request, read side clears its pointer        12
``CLEAR_LEAD`` cycles later, read side drops its request                 15
request into ``rx_clk``, write side drops its acknowledge and busy flag  17
acknowledge into ``core_clk``, read side drops its busy flag             20
``lane_status.up`` rises                                                 21
=======================================================================  ====

After a lane reset the handshake ends at the ``core_clk`` edges below,
counted from the first edge after ``rx_rst_n_K`` rises. The read side has
taken the request and held it for its dwell during the reset. With the
same three crossings the handshake ends by edge 16 to 20. The lane is up
once the handshake is done and block lock is held again (section 4.3), which
takes at least 64 blocks.

=======================================================================  ====
Step                                                                     Edge
=======================================================================  ====
reset synchronizer, request into the write side, ``CLEAR_LEAD``,         5
write side raises its acknowledge
acknowledge into ``core_clk``, read side clears its pointer              8
``CLEAR_LEAD`` cycles later, read side drops its request                 11
request into ``rx_clk``, write side drops its acknowledge and busy flag  13
acknowledge into ``core_clk``, read side drops its busy flag             16
``lane_status.up`` can rise                                              17
=======================================================================  ====

15. Host link rules and throughput
==================================

15.1 Host rules
---------------

The host must keep the rules below. The design detects and reports the
breaches that it can see, and its throughput and skew tolerance hold only
while the host keeps them.

==============  ===========================================================================
Rule            Host obligation
==============  ===========================================================================
markers         A marker slot at least once in 500 slots, sequence numbers rising
                by one modulo 256.
spacing         Marker slots at least 128 slots apart, so that a realignment settles on
                one marker (section 7.5).
idles           At least one idle block in 500 blocks on each lane, sent in the
                same slot position on all lanes.
padding         Extra idles on faster lanes, so that corresponding non-idle blocks of all
                lanes stay within ``DESKEW_DEPTH`` - 4 block times at all times, the
                skew of the link included.
literal pairs   Literal halves in pairs, with no marker or control slot between them.
slots           No slot that mixes kinds (section 8).
configuration   All chunks of each word are sent. Map and global registers are written from
                lane 0 only.
resume          The sequence of section 13 after a stop.
==============  ===========================================================================

The marker rate bounds the time to find a lost block and to realign after a
stop at 500 slots. The idle rate gives a lane at +100 ppm enough idles to
delete, since it needs to delete one per 10,000 blocks.

15.2 Throughput
---------------

With the host at its minimum marker and idle rates and the slowest lane at
-100 ppm, 1,000 core cycles lose the slots below.

===============================================================  =====
Loss in 1,000 cycles                                             Slots
===============================================================  =====
marker slots, one per 500                                        2
idle block times, one per 500 in the same position on all lanes  2
idle inserted for a lane at -100 ppm, one per 10,000 cycles      1
total                                                            5
===============================================================  =====

The inserted idle is counted whole, because a window of 1,000 cycles holds
at most one. With dictionary blocks the engine therefore makes at least
1,000 - 5 = 995 shifts per 1,000 cycles. With literal blocks the 995 slots
carry 995 / 2 = 497.5 pairs, because markers and idles fall only between
pairs, so at least 497 shifts per 1,000 cycles. Padding idles on faster
lanes cost nothing, because the slowest lane sets the pop rate.

The testbench runs its host at these minimum rates, one marker slot in 500
slots and one idle in 500 blocks. Its workload run measured 995.9 shifts per
1,000 cycles with dictionary blocks, and its literal run 497.9 shifts per
1,000 cycles with literal blocks.

15.3 Drift between lanes
------------------------

Minimum idle rates keep each elastic buffer in its band but do not keep the
lanes together. Lanes at +100 ppm and -100 ppm differ by 200 ppm, so the
faster lane gains one block every 1 / (200 x 10\ :sup:`-6`) = 5,000 blocks.
Its elastic buffer deletes idles only to follow ``core_clk``, so its non-idle
blocks reach the deskew buffer ever earlier. Two lanes that start aligned
pass the 24-block limit after 120,000 blocks (about 113 us), and after
200,000 blocks they are 40 blocks apart. The host must therefore send the
faster lane one extra idle for each block that it gains, one per 5,000
blocks at 200 ppm. The extra idles are deleted by the faster lane's elastic
buffer or become bubbles in that lane, and in both cases its non-idle blocks
keep pace with the slowest lane.

16. Memories
============

All 17 memories are single-port ASAP7 fakeram macros behind the wrappers
``sram_dict``, ``sram_force`` and ``sram_map``. They are listed below.

==========  ===================  =====  ============  =============================================
Memory      Macro                Count  Size (um)     Use
==========  ===================  =====  ============  =============================================
dictionary  ``fakeram_256x128``  8      16.72 x 84.0  one per lane, 256 columns of 128 bits
force       ``fakeram7_64x256``  8      33.25 x 46.8  one per lane, 64 rows of mask and value
map         ``fakeram7_128x64``  1      16.72 x 21.6  1,024 entries of 8 bits, 128 words of 64 bits
==========  ===================  =====  ============  =============================================

Reads are synchronous, and a macro gives its old data during a write. The
design does not read and write one macro in one cycle. The kit ships no
simulation model for two of the macros, so the project writes models for
all three. The macro views are typical-only, so each timing figure that
rests on them is an estimate, and sign-off derates them by 10%. The pins lie
on one vertical M4 edge, so the macros are placed R0 or MY only.

17. Floorplan
=============

17.1 Outline
------------

The outline is an L whose bounding box is W x H with W = 3H. The SerDes PLL
and reference-clock block sits in a notch that takes the south-east quadrant,
W/2 x H/2, and ``core_clk`` enters on the notch's north edge near the bend.
Lanes enter on the south edge in PHY order with lane 0 at the west, chain
ports leave on the north edge toward the array tiles, and status and test
ports sit on the west edge. The outline is sized so that its core is used
to 52%, as derived below, with W = 3H. The lane row and
lane 0's SRAM column must fit in the west half, and the memory field in the
north-east quadrant, and the outline grows where either needs more. Lane
0's SRAM column also sets the partition's least height, because it stands
beside the lane row and may not rise into the strip.

The plan's first estimates are replaced by the figures of the built layout
of release 1.1, as listed below. They come from the routed layouts of the
``make signoff`` run (``runs/power_recovery.rst``) and from ``make
top-targets`` on them.

===================  =============================================  ==================================================
Item                 First estimate (replaced)                      As built
===================  =============================================  ==================================================
partition            about 5,100 um\ :sup:`2`, eight in all about   32.832 x 123.66 um, 4,060 um\ :sup:`2` at 58%
                     40,800 um\ :sup:`2`                            utilization, eight in all 32,480 um\ :sup:`2`
top cells            18,500 cells                                   18,283 cells at synthesis, buffers and ties
                                                                    aside
SRAMs                24,046 um\ :sup:`2`                            24,046 um\ :sup:`2`
outline              about 94,000 um\ :sup:`2`, W about 615 um,     122,444 um\ :sup:`2`, W 699.84 um, H 233.28 um,
                     H about 205 um                                 bounding box 163,259 um\ :sup:`2`
notch                about 307 um x 102 um                          349.92 um x 116.64 um
column strip height  about 37 um                                    100.98 um above the lane row, north rows included
===================  =============================================  ==================================================

Utilization is the area of every placed instance over the core. The
instances are standard cells, taps and macros (at the top the 17 SRAMs and
the eight partitions), and fill does not count. The core is the row area of
the outline, which at the top is the L and not its bounding box. This is
the customary placement figure. Sign-off's ``utilisation_pct`` and the
place-and-route tool's design-area report divide by the bounding box
instead, so they read lower at the top. The figures of both levels are
derived below from the routed layout of the sign-off runs.

=========  ==============================================  ===================  ===========  ======  ===========
Level      Instances                                       Instance area        Core         Value   Target
=========  ==============================================  ===================  ===========  ======  ===========
partition  cells and taps                                  2,242 um\ :sup:`2`   3,919 um\    57.2%   58 +- 3%
                                                                                :sup:`2`
top        cells, taps, 17 SRAMs, eight partitions         62,384 um\ :sup:`2`  120,433 um\  51.8%   52 +- 4%
                                                                                :sup:`2`
=========  ==============================================  ===================  ===========  ======  ===========

The top's floorplan sizes its core for 52% before placement. It counts the
partitions and SRAMs at their outlines and its own scan netlist at 1.63
times its area, the growth to the routed layout, taps included, that
release 1.0 showed. The top's white space shows in two further figures,
which are information and have no target. Its own cells, taps and SRAMs
fill 34.0% of the core less the partitions (87,953 um\ :sup:`2`), and its
cells and taps fill 9.1% of the core less SRAMs and partitions (63,907
um\ :sup:`2`). Most of that
free area lies in the column strip and the SRAM channels, which the
crossing and the memory field need (sections 17.2 and 17.3).

17.2 Regions
------------

The regions follow the data flow from the south edge to the north edge, as
described below.

============  ====================================  ===============================================
Region        Place                                 Contents
============  ====================================  ===============================================
south rows    south edge of the west half           top port buffers for the lanes
lane row      west half, above the south rows       eight partitions in lane order, all R0, gaps
                                                    of 1.728 um
west column   west half, next to the notch          lane 0's dictionary on the floor and its force
                                                    SRAM above it, facing lane 0's channel
column strip  west half, above the lane row         transport to and from the bend, decode
                                                    registers, chain wires to the north edge,
                                                    status and test logic at the west end
north rows    north edge of the west half           top port buffers for the chain ports
memory field  north-east quadrant                   the map under lane 1's force SRAM at the bend,
                                                    then the dictionaries and force SRAMs of lanes
                                                    1 to 7 in columns
============  ====================================  ===============================================

Each lane's force SRAM faces its dictionary across a channel of 12 um that
holds the lane's staging, merge and column registers, so no read or write
word crosses another SRAM. Lane 0's channel lies between the lane row and
the west column. In the field, lanes 2 to 7 come in pairs around two force
SRAMs that stand back to back in one column. Every field column hangs from
the top edge, so a corridor free of SRAMs runs the length of the field along
the notch at the height of the partitions' pins. Lane 0's partition is the
farthest from the bend, so its SRAMs stand nearest the bend. The partitions
route signals on M2 to M6 and the top on M2 to M7, so the top crosses a
partition only on M7, which runs vertically. M8 and M9 carry power.

17.3 Column strip and its crossing
----------------------------------

The strip carries about 1,600 wires at its east end, about 70 per lane
toward the bend and 128 per lane back. The plan set its height from the
horizontal tracks of M2, M4 and M6 at no more than 70% use, as below. The
built strip is higher, because the outline's height follows from W = 3H.

============================  =================
Quantity                      Value
============================  =================
M2, 7 tracks per 0.27 um row  25.9 per um
M4, 48 nm pitch               20.8 per um
M6, 64 nm pitch               15.6 per um
all three at 70% use          43.7 wires per um
strip height for 1,600 wires  about 37 um
============================  =================

The same wires must cross into the memory field, where an SRAM blocks M1 to
M4 and only M6 runs east and west over it. This crossing is part of the 70%
check, which the top's global route makes with the router's tracks derated
to 70%, so that use over 100% marks a breach. The plan's field failed this
check (SRE Design Review, finding I4) and was replaced by the field of
section 17.2. With it the crossing at the bend carries 1,501 wires on 27% of
its tracks, and the busiest field column uses 48% of its tracks. Over the
whole top, 91 tracks remain over the 70% line, on 88 gcell edges.

17.4 Spare cells
----------------

From release 1.3 both levels carry spare cells, so that a fault found after
the base layers are made can be fixed in the metal layers alone. The spares
stand in groups. Every group holds the same mix, which is derived from the
cells that ECO 1 of release 1.2 needed (6 flops, AND-OR and OR-AND gates,
NAND3, NOR3, inverters and 10 buffers for slew and timing) and from the
fixes a metal-only change usually needs: an inverted or extra term, a gated
enable, a hold delay, a buffer on a long net, and one or two flops. ECO 1's
load-enable cones take AND-type cells, so a group holds two AO22 and two
AND2, which lets ECO 1 be made again from the groups within 25 um of its
place (SRE Design Review, finding S2). All are
plain RVT cells of types that the design already uses, at drive strengths
that can drive a short net. The mix of one group is listed below.

=====  ===========  ======  ==================  ===========================================
Kind   Cell         Number  Area                Serves
=====  ===========  ======  ==================  ===========================================
flop   ``SDFHx1``   2       0.729 um\ :sup:`2`  a new register, clocked and in a scan chain
ao21   ``AO21x1``   1       0.088 um\ :sup:`2`  AND-OR term, a load enable
ao22   ``AO22x1``   2       0.262 um\ :sup:`2`  two-way select, AND-OR, a load-enable cone
oa21   ``OA21x2``   2       0.204 um\ :sup:`2`  OR-AND term, the kind ECO 1 used most
nand2  ``NAND2x1``  1       0.088 um\ :sup:`2`  extra term, gated enable
nor2   ``NOR2x1``   1       0.088 um\ :sup:`2`  extra term, gated enable
nand3  ``NAND3x1``  1       0.160 um\ :sup:`2`  three-input decode
nor3   ``NOR3x1``   1       0.160 um\ :sup:`2`  three-input decode
and2   ``AND2x2``   2       0.175 um\ :sup:`2`  gated enable, a shared term
or2    ``OR2x2``    1       0.088 um\ :sup:`2`  extra term
xor2   ``XOR2x2``   1       0.160 um\ :sup:`2`  inverted bit, compare, parity
inv    ``INVx2``    2       0.117 um\ :sup:`2`  inverted term, inverter pair
buf    ``BUFx2``    2       0.146 um\ :sup:`2`  slew or timing on a short net
bufx4  ``BUFx4``    1       0.102 um\ :sup:`2`  a long net
hold   ``HB2xp67``  2       0.146 um\ :sup:`2`  hold delay at FF
tie    ``TIELOx1``  1       0.044 um\ :sup:`2`  ties every spare input of the group
group               23      2.756 um\ :sup:`2`
=====  ===========  ======  ==================  ===========================================

Cells are named ``spare_gNN_KIND_K``, the tie cell ``spare_gNN_tie`` and its
net ``spare_gNN_tie_lo``, with groups numbered from west to east. The net
takes a name of its own, because a Verilog netlist cannot hold a net and an
instance of one name. Every input of a spare gate is tied low through its
group's one tie cell, and every output is left open. The gates, the tie
cell and the tie net are dont_touch, so no repair resizes, moves into logic
or removes them.

The spare flops are treated differently, because the tree builder stops on
a dont_touch flop, a flop with a tied clock breaks a scan chain that it sits
in, and a flop that a change takes into use must join a chain. Each spare
flop is therefore an ordinary scan flop that is not dont_touch. Its clock
pin is on the ungated root of a clock, so the tree builder balances it like
any other register, and it is stitched into the chains by location like the
design's own flops. It joins the chain of its clock where it lengthens the
chain least, between two of the design's flops that both lie within 10 um,
never between two stages of a synchronizer, and after an ungated flop where
one serves as well, so that its hops are short and share that flop's branch
of the tree. Each spare flop lengthens its chain by one. Its D input is tied
low, its scan enable is ``scan_en``, and its QN output drives only the next
flop's scan input. A change that
takes a spare flop wires the new logic to D and takes the new value from QN,
which inverts as at every scan flop of the design, and the flop keeps its
clock and its chain. A group's first spare flop takes the clock of most
flops within the cover radius, and its second flop the other clock where
that has 8 flops or more within half the radius, else the same one. In the
partition, groups near the lock, the descrambler and the elastic buffer's
write side thus hold ``rx_clk`` flops, and groups near the deskew buffer
and the chain logic ``core_clk`` flops. Every flop of the top is on
``core_clk``.
Spare flops have no reset. A change that needs a reset value gates D with a
reset term from a spare gate.

Groups are placed before the scan chains, the clock tree, the later repair
and routing, so that all of these see them. In the partition they follow
global placement directly. At the top they follow the placement's first
repair, because most of its buffers go along the long nets of the column
strip and the corridor, where placement leaves few cells, and groups placed
before it left 474 such buffers out of reach. The places
follow the placed logic rather than a fixed grid. The candidate places lie
in the rows midway between two M5 strap pairs, at every strap column, at
least 2 um from any macro, so no group stands over an SRAM or a partition. A
greedy cover then takes the candidate that reaches the most cell area not
yet within a radius of a group, until every cell and every signal pin is
reached. The pins count because the port buffers are placed next to them
later. A group's share of the cell area is the
area nearer to it than to any other group, and a share above a set figure
gets a second group at its centre, so dense logic has more spares than
sparse logic. Each group is set down in three rows of at most 70 sites
(3.78 um) on the site grid, which fit between two strap pairs and keep the
spares' pins away from the straps' via stacks, stepping over any tap. The
groups are fixed there, so legalization and every later stage move the
design's cells around them. At the top, repair after the groups stand
still adds buffers along long nets, and a few land beyond the reach. Each
repair stage therefore moves any cell that lies beyond the reach toward the
nearest group, to 1.5 um inside it, before legalization. The settings of
both levels are given below.

=========  ======  ============  ==============  ========================  ====================================
Level      Reach   Cover radius  Candidates      Second group              Clocks of the spare flops
=========  ======  ============  ==============  ========================  ====================================
partition  15 um   12 um         4.32 x 2.16 um  share > 140 um\ :sup:`2`  ``core_clk`` or ``rx_clk``, by the
                                                                           flops nearby
top        25 um   23 um         4.32 x 4.32 um  share > 180 um\ :sup:`2`  ``core_clk``
=========  ======  ============  ==============  ========================  ====================================

The cover radius is 3 um (partition) and 2 um (top) short of the reach,
which leaves room for the cells that legalization moves. At the top a radius
of 21 um took 95 groups, 4.2% of the cell area, where 23 um takes 81. Two figures are measured on the
final layout of each level by the project's own check
(``scripts/spare_check.py``). Reach holds when every standard cell has its
centre within 15 um (partition) or 25 um (top) of the centre of a group that
holds every kind of the mix. Area holds when the spares, tie cells
included, take 1.5 to 4% of the level's standard-cell area, fill and taps
aside. The check also fails a group that lacks a kind, a spare input that is
not tied, a spare output that is connected, a spare pin under an M5 strap,
and a run of spare flops that lengthens its chain by more than the reach
beyond twice the distance to the design's nearest scan flop, which no chain
order avoids. Utilization, counting the
spares as placed cells, must stay within the targets of section 17.1 at the
release 1.2 outlines.

Release 1.3 keeps release 1.2's outlines, pins and macro placement, so that
the top's floorplan and the chip's stand. The partition's pin placement
gives release 1.2's pins from its own constraints. The top places every
signal pin with the layer and shape that release 1.2's abstract gives it,
because the netlist of release 1.2's RTL moved 32 pins on the west edge by
up to 4.4 um under the constrained placement. An own check compares each
level's LEF abstract, its outline and every pin's layer and shape, with
release 1.2's (``scripts/lef_compare.py``, ``make abstract-check``).

18. Clock tree
==============

``core_clk`` enters on the notch's north edge near the bend. A top trunk on
M5 to M7 runs west along the column strip and drops to each partition's
``core_clk`` pin on its north edge. The far west partitions set the
insertion, and the near registers and SRAMs are balanced to them. The trunk
to lane 0 is about 370 um, a first estimate of 270 ps at SS, which leaves
about 325 ps for the tree inside a partition. The SRAM clock pins hang on a separate branch
taken early off the macro tree. The early SRAM clock gives the stage 4 read
path its advance and covers the macros' 50 ps hold without buffer chains.
That hold figure comes from the typical-only views and is an estimate. Each
``rx_clk`` runs from its south edge port through one buffer to its
partition's pin, and the partition builds the rest of its tree.

The clock tree targets are listed below.

============  ======  =========  =============
Clock         Skew    Insertion  Measured from
============  ======  =========  =============
``core_clk``  100 ps  595 ps     top block pin
``rx_clk``    80 ps   350 ps     partition pin
============  ======  =========  =============

The clock gates are part of the trees. Each gate is placed near its flops
and drives one or two leaf buffers, because the kit's ICGx1 cannot drive 66
clock pins within its capacitance and slew limits. The tree builder balances
the branches below the gates against the ungated branches, so a gated flop
meets the same skew and insertion targets as any other. A gate with a leaf
buffer below it adds 40 to 50 ps at SS, and the ungated branches are
balanced to that. The partition's ``core_clk`` insertion therefore grows by
about 50 ps, which the far partitions' 508.5 ps of release 1.0 leaves room
for under 595 ps. The top's own registers are balanced to the partitions'
later registers, and the SRAM branch is taken at a fixed advance on the
registers' mean arrival after the tree is built, so it moves with them and
every register-to-SRAM path keeps its advance. The Gray pointer registers
stay ungated, so each pointer bus keeps its 100 ps skew and 470 ps bound
with the same margins.

19. Power grid and IR drop
==========================

The partition grid has M1 and M2 rails and M5 and M6 straps, with its power
pins on M6. The top adds M8 and M9 straps, joins M6 to M9 through M7 with
the cut pitches that the kit needs, and is fed at its M9 pins. Cells use LVT
and RVT, and SLVT only on paths that need it, at most 35% of all cells.

Static IR drop is limited to 3% per rail, and because the drops of the two
levels add, the limit is split between them as below.

=========  =====  =========
Level      Share  At 0.63 V
=========  =====  =========
top        1.5%   9.45 mV
partition  1.5%   9.45 mV
total      3%     18.9 mV
=========  =====  =========

The analysis counts 1.6 mW for each dictionary and force SRAM and 0.8 mW for
the map, 26.4 mW for all 17. These figures are estimates, because the macro
views are typical-only.

19.1 Power
----------

Power is measured on the workload run (section 15.2) with the routed
netlist and its parasitics. The targets are at most 6.0 mW for a partition
and at most 150 mW for the whole block. Release 1.0 had no clock gate and
measured 8.91 mW and 174.7 mW, divided as below.

=========================================  ========  ========
Part                                       sre_lane  sre_top
=========================================  ========  ========
Deskew entries                             2.30      .
Elastic entries                            1.32      .
Other flops                                2.48      .
Clock tree                                 2.00      4.4
Other logic                                0.82      12.7
Eight partitions                           .         71.3
SRAMs, Liberty views and the 26.4 mW       .         about 77
Configuration staging register             .         2.25
Merge registers                            .         3.0
Other flops of the top                     .         3.6
=========================================  ========  ========

A deskew entry loads once in 28 blocks and an elastic entry once in 16
cycles, yet both took an edge in every cycle, and the clock tree drove every
one of those flops. The clock gates of section 3.1 remove most of that
power and the enable multiplexers with it. The partition is expected to fall
below 5 mW, which brings the eight partitions under 40 mW. The top's own
gates on the staging register and on the signature and status groups take
off about 2 mW more. The SRAMs, the merge registers and the column
pipeline load in almost every workload cycle and stay as they are. The SRAM
row holds the typical-only Liberty views' own figure, about 51 mW, and the
26.4 mW that the analysis adds for them (section 19). Both are counted
against the 150 mW target.

The enable multiplexers make up about a tenth of the partition's cell area,
so the partition's outline is sized again for 58% utilization (section
17.1), and the top's lane row and outline follow it.

20. Port budgets
================

20.1 Top
--------

The top's port budgets are listed below. Budgets count from the mean clock
arrival at the registers. Each port is driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 4 fF.

=========  =====================================================  ============  =================
Interface  Ports                                                  Clock         Budget (func)
=========  =====================================================  ============  =================
lane K     ``rx_data_K``                                          ``rx_clk_K``  input 380 ps
chains     ``chain_out``, ``chain_shift``                         ``core_clk``  output 470 ps
chains     ``chain_in``                                           ``core_clk``  input 470 ps
status     ``status_data``, ``status_valid``, ``status_ready``    ``core_clk``  420 ps in and out
test       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  all           shift mode only
=========  =====================================================  ============  =================

``core_rst_n`` and ``rx_rst_n_K`` are asynchronous and enter reset
synchronizers, so they carry no budget.

20.2 Partition
--------------

A partition budget is the part of the cycle spent outside the partition. For
a port that meets a top port, it is the top's budget plus the transport
between the two. For a port that meets a top register, it is that
register's share plus the transport. The top's registers for these ports sit
at the bend next to the memory field, and lane 0, the farthest partition,
is about 370 um of wire from them. The transport figures are estimates from
the floorplan at SS, which the first top timing replaces.

The partition budgets are listed below.

======  ===  ==========  ===========================================  =========  =============================================
Budget  Dir  Clock       Top share                                    Transport  Ports
======  ===  ==========  ===========================================  =========  =============================================
400 ps  in   ``rx_clk``  380 ps, top input budget                     20 ps      ``rx_data``
520 ps  in   core        120 ps, ``count_q`` launch and pop decision  400 ps     ``dsk_pop``, ``dsk_align``
480 ps  in   core        80 ps, register launch                       400 ps     ``col_data``, ``col_valid``, ``col_readback``
480 ps  in   core        80 ps, register launch                       400 ps     ``lane_sig_data``, ``lane_sig_we``,
                                                                                 ``lane_count_clear``
480 ps  in   core        80 ps, last reset pipeline flop              400 ps     ``core_rst_n``
540 ps  in   core        470 ps, top input budget                     70 ps      ``chain_in``
540 ps  out  core        470 ps, top output budget                    70 ps      ``chain_out``, ``chain_shift``
520 ps  out  core        120 ps, capture register input and setup     400 ps     other registered outputs
======  ===  ==========  ===========================================  =========  =============================================

The 20 ps for ``rx_data`` covers the port buffer in the south rows and the
short wire up to the partition's south edge. The 70 ps for the chain ports
covers the port buffer in the north rows and the run across the strip. The
other registered outputs are ``dsk_data``, ``dsk_valid``, ``dsk_count``,
``dsk_marker``, ``lane_sig_done``, ``lane_sig_match``, ``lane_status``,
``lane_idle_del`` and ``lane_idle_ins``. The test ports are timed in shift
mode only.

21. RTL freeze
==============

The RTL of release 1.0 was frozen at commit 49e36f0. The freeze was lifted
for the clock gates of release 1.1 alone, and the RTL is frozen again at
commit 9922f75, the last change of that work. After it, an RTL change
needs a reason from a report, a review or a failing test, and its commit
names that reason.

The RTL of release 1.2 adds the lane skew figure of section 7.6 to the top,
and the partition does not change. Release 1.3 keeps the RTL of release
1.2.
