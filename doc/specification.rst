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

The partition contains the units below, in data-flow order. All cell counts
in this section are first estimates, which the first synthesis replaces.

=============================  ========  ================================================  =====
Unit                           Domain    Function                                          Cells
=============================  ========  ================================================  =====
``lane_rx_align``              rx        132-bit window, 66-way select, header lock        1,500
``lane_descramble``            rx        self-synchronizing descrambler, 64 bits a cycle   500
``lane_elastic``               rx, core  16-entry asynchronous FIFO, idle delete and       5,000
                                         insert, reset-busy handshake
``lane_deskew``                core      24-entry buffer, pair classification, releasable  6,000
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

The partition comes to about 21,000 cells and the top to about 18,500.

2. Parameters
=============

The parameters below are module parameters with these defaults. The top
instantiates the partition without overriding any of them.

===================  =======  =============================================
Parameter            Default  Meaning
===================  =======  =============================================
``LANES``            8        lanes and partitions
``CHAIN_BITS``       128      chains per partition
``CHAIN_LENGTH``     1024     shift positions (flops per chain)
``DESKEW_DEPTH``     24       deskew entries, 16 to 28 accepted
``ELASTIC_DEPTH``    16       elastic buffer entries
``DICT_ENTRIES``     256      dictionary entries per lane
``FORCE_ROWS``       64       force rows per lane
``LOOP_REGISTERS``   2        chain input capture and chain output register
``READBACK_SHIFTS``  1026     ``CHAIN_LENGTH`` plus ``LOOP_REGISTERS``
===================  =======  =============================================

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
synchronizer. Each side computes its level from its pointer and the
synchronized pointer of the other side, and acts only on that level, as the
guide recommends for the two data counts of an asynchronous FIFO (sections
5.5.2 and 10.1).

The buffer is held around a set point of 8 entries with a hysteresis of one
entry. The two sides act as below.

=====  ===================  ===========  ===============================================
Side   Acts while level is  Until level  Action
=====  ===================  ===========  ===============================================
write  9 or more            8 or less    an arriving idle block is deleted (not written)
read   7 or less            8 or more    an idle is inserted, that is, nothing is read
=====  ===================  ===========  ===============================================

At level 8 neither side acts, so the level stays between 7 and 9, a band of
two entries. The two thresholds play the part of the assert values of a
programmable full and empty flag, and the dead band between them is the
hysteresis band of the guide's dual thresholds (FIFO Generator usage guide,
sections 5.3.3 and 5.4). After reset the read side starts at level 0 and
inserts until the level first reaches 8, which fills the buffer to its set
point.

The write side deletes only idle blocks, so a lane that is faster than
``core_clk`` needs idles from the host (section 15). The read side discards
the idles that it reads. Idles do not enter the deskew buffer, so an inserted
idle is a bubble in that lane and a deleted idle costs nothing. The partition
counts deleted and inserted idles for the REPORT command.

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
from E to E+3.

7.3 Depth
---------

The lane skew S is the number of block times by which the earliest lane's
copy of a block reaches its deskew buffer before the latest lane's copy. The
earliest lane holds the S blocks of skew when the latest lane stores the
slot's block at E. It stores two more blocks at E+1 and E+2, during the pop
loop. The elastic band of section 6 lets blocks leave one lane's elastic
buffer up to two cycles earlier than another's, which adds two more. The
depth is therefore divided as below.

============  ====================  ============================
Share         Entries               Reason
============  ====================  ============================
lane skew     ``DESKEW_DEPTH`` - 4  20 at the default depth
pop loop      2                     blocks stored at E+1 and E+2
elastic band  2                     levels 7 to 9 across lanes
total         ``DESKEW_DEPTH``      24 at the default depth
============  ====================  ============================

The earliest lane also still holds its copy of the slot's block until
E+3, so at the limit its buffer would need one entry more than its depth at
edge E+2. The stop of section 6 keeps that block in the lane's elastic
buffer, whose level rises by one above its band, and no block is lost. The
design therefore tolerates ``DESKEW_DEPTH`` - 4 blocks of skew, 12 to 24
over the accepted depths of 16 to 28.

A skew beyond the limit is outside this specification. Its extra blocks wait
in the early lane's elastic buffer, and a block is lost, and reported as an
elastic overflow, only when that buffer fills.

7.4 Alignment and markers
-------------------------

A ``dsk_align`` pulse empties the deskew buffer, clears the sticky overflow
flags, and makes the partition hunt. While hunting it writes nothing until a
MARKER block arrives. That marker is written, and ``dsk_marker`` is 1 while
it is the head. The top pops the first marker slot when all eight lanes show
``dsk_marker``, and that pop ends the hunt. The first marker's sequence
number sets the sequence, and the top raises an ALIGNED event.

From then on each marker slot must carry markers with one sequence number on
all eight lanes, equal to the previous number plus 1 modulo 256. A slot that
holds any marker and fails this check is an alignment error, which stops the
engine (section 13). A lost or extra block on one lane is therefore found at
the next marker slot.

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
A slot is always either a control slot or a column slot, so configuration
writes and column reads cannot share a slot.

9. Configuration
================

The host loads registers and memories with configuration blocks in control
slots. The address spaces, register addresses and word layouts form the
register map, which is given in SRE Interface, section 4.

A word is longer than one chunk except in the global registers. Each lane has
a 256-bit staging register, and a chunk with index *c* is stored at bits
``32c+31:32c`` of it. Chunks of one word can come in any order and in any
slots. The chunk with the last index of the space commits the word. The
commit writes the staged chunks together with the committing chunk to the
register or memory. A commit does not clear the staging register, so the
host sends all chunks of a word. A stop and either reset clear it.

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
REPORT command                    any       one COUNTERS event per lane, counters cleared
RESUME command                    any       section 13
RESTORE or READBACK command       RESTORE   protocol error, stop
column slot                       IDLE      protocol error, stop
column slot, RESTORE or READBACK  READBACK  protocol error, stop, readback continues
any stop                          RESTORE   restore abandoned, IDLE
any stop                          READBACK  readback continues to its end
================================  ========  ================================================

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

After a stop all staging registers are cleared, and once all lanes are up the
top pulses ``dsk_align`` to all lanes. The lanes hunt for the next markers
and the top raises ALIGNED when it pops the first marker slot. In the
stopped state all configuration and column slots are discarded, with no
write, no shift and no command, until a RESUME command quotes the number of
the latest stop event. Such a RESUME is accepted in the stopped state when
no other stop is raised or waiting, clears the stopped state, and raises
RESUMED. A RESUME that quotes any other number, or that comes while the
engine is not stopped, is ignored and reported as a stale RESUME, which does
not stop the engine. The other lanes' blocks in the slot of an accepted
RESUME are discarded too. The checks made while stopped are listed in SRE
Interface, section 5.2.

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

``core_rst_n`` asserts asynchronously and is active low. The top synchronizes
it once with a two-stage ``sync_reset`` near the clock entry, then a pipeline
of three flops carries it to the ``core_rst_n`` of each partition and to the
top logic, so all of them leave reset at one edge. A core reset alone
clears everything in ``core_clk``, including the elastic read sides and
deskew buffers, the sequencer, the staging registers and the event queue. It
also clears the elastic write sides through the reset-busy handshake, but
leaves the rx side's block lock alone. The memories keep their contents,
which are undefined after power-up, so the host loads all 128 map words
before the first restore.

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
usage guide, sections 9.1 and 9.2). A reset in one domain is passed to the
other through a two-stage synchronizer as a request. The other side then
clears its pointer and answers with an acknowledge through a second
synchronizer.
Both busy flags fall only after both sides are out of reset and have seen
each other's acknowledge, which is the sequence of section 9.3 of the guide
done by the hardware. ``lane_status.up`` stays 0 until the handshake is
done.

14.4 Minimum lengths
--------------------

Each reset must be held long enough for its request to reach the other
domain and for the acknowledge to come back, while each pipeline it clears
takes its reset. A core reset must be held for at least 16 ``core_clk``
cycles with all rx clocks running. A lane reset must be held for at least 16
``rx_clk`` cycles of its lane with ``core_clk`` running. Both resets together
must each be held for their minimum, and since the clocks are within
200 ppm of each other that is 16 cycles of either. They can end in either
order.

The core reset needs the cycles below, counted from the fall of
``core_rst_n``.

========================================================================  ======
Step                                                                      Cycles
========================================================================  ======
synchronizer output falls at once, pipeline of three flops to partitions  3 core
core flops clear, elastic read side raises its request                    1 core
request into ``rx_clk``, two stages and up to one cycle of phase          3 rx
write side clears its pointer and raises its acknowledge                  1 rx
acknowledge into ``core_clk``, two stages and up to one cycle of phase    3 core
total                                                                     11
========================================================================  ======

The lane reset needs the cycles below, counted from the fall of
``rx_rst_n_K``.

======================================================================  ======
Step                                                                    Cycles
======================================================================  ======
synchronizer output falls at once, rx flops clear, request raised       1 rx
request into ``core_clk``, two stages and up to one cycle of phase      3 core
read side clears its pointer and the deskew buffer, raises acknowledge  1 core
acknowledge into ``rx_clk``, two stages and up to one cycle of phase    3 rx
total                                                                   8
======================================================================  ======

The minimum of 16 cycles leaves 5 cycles of margin for the core reset and 8
for the lane reset. An rx clock that is stopped during a core reset leaves
its lane busy and down until the clock runs and the handshake ends.

After ``core_rst_n`` rises, the top and the partitions leave reset five or
six edges later (two synchronizer stages, one more edge if the first stage
goes metastable, and three pipeline stages). A lane whose block lock is held
is up again within 16 ``core_clk`` cycles after that. After a lane reset the
lane is up once it has locked and finished the handshake. The port behaviour
during reset and the first accepted cycle are given in SRE Interface,
section 6.

15. Host link rules and throughput
==================================

15.1 Host rules
---------------

The host must keep the rules below. The design detects and reports the
breaches that it can see, and its throughput and skew tolerance hold only
while the host keeps them.

=============  ===========================================================================
Rule           Host obligation
=============  ===========================================================================
markers        A marker slot at least once in 500 slots, sequence numbers rising
               by one modulo 256.
idles          At least one idle block in 500 blocks on each lane, sent in the
               same slot position on all lanes.
padding        Extra idles on faster lanes, so that corresponding non-idle blocks of all
               lanes stay within ``DESKEW_DEPTH`` - 4 block times at all times, the
               skew of the link included.
literal pairs  Literal halves in pairs, with no marker or control slot between them.
slots          No slot that mixes kinds (section 8).
configuration  All chunks of each word are sent. Map and global registers are written from
               lane 0 only.
resume         The sequence of section 13 after a stop.
=============  ===========================================================================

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

15.3 Drift between lanes
------------------------

Minimum idle rates keep each elastic buffer in its band but do not keep the
lanes together. Lanes at +100 ppm and -100 ppm differ by 200 ppm, so the
faster lane gains one block every 1 / (200 x 10\ :sup:`-6`) = 5,000 blocks.
Its elastic buffer deletes idles only to follow ``core_clk``, so its non-idle
blocks reach the deskew buffer ever earlier. Two lanes that start aligned
pass the 20-block limit after 100,000 blocks (about 94 us), and after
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
ports sit on the west edge. All figures in this section are first estimates,
which the first synthesis replaces.

===================  =======================================================================
Item                 First estimate
===================  =======================================================================
partition            about 5,100 um\ :sup:`2` (21,000 cells, about 2,950 um\ :sup:`2` of
                     cells at 58% utilization), eight in all about 40,800 um\ :sup:`2`
top cells            18,500 cells, about 2,600 um\ :sup:`2` of cells at 52% utilization
SRAMs                24,046 um\ :sup:`2`
outline              about 94,000 um\ :sup:`2` with channels, W about 615 um, H about 205 um
notch                about 307 um x 102 um
column strip height  about 37 um
===================  =======================================================================

17.2 Regions
------------

The regions follow the data flow from the south edge to the north edge, as
described below.

============  ==================================  ==============================================
Region        Place                               Contents
============  ==================================  ==============================================
south rows    south edge of the west half         top port buffers for the lanes
lane row      west half, above the south rows     eight partitions in lane order, all R0, gaps
                                                  of 2 um or less
column strip  west half, above the lane row       transport to and from the bend, decode
                                                  registers, chain wires to the north edge,
                                                  status and test logic at the west end
north rows    north edge of the west half         top port buffers for the chain ports
memory field  north-east quadrant, and if needed  force SRAMs nearest the bend, dictionaries
              a column of the west half next to   beyond them, the map by the sequencer, the
              the notch                           merge in the channels between facing pin edges
============  ==================================  ==============================================

Channels between macros and partitions are at most 12 um. Lane 0's
partition is the farthest from the bend, so lane 0's dictionary and force
memories sit nearest it. The partitions route on M1 to M6 and the top on M1
to M7, so the top crosses a partition only on M7, which runs vertically. M8
and M9 carry power.

17.3 Column strip and its crossing
----------------------------------

The strip carries about 1,600 wires at its east end, about 70 per lane
toward the bend and 128 per lane back. Its height is set from the horizontal
tracks of M2, M4 and M6 at no more than 70% use, and the partitions take the
rest of the height. The arithmetic is given below.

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
M4 and only M6 runs east and west over it. The first memory column next to
the strip therefore keeps an SRAM-free band of at least 16 um in line with
the strip. At 70% use the band carries about 700 wires, and the other 900
run on M6 over the SRAMs of that column, which takes about 82 um of the
column's height at 10.9 wires per um. This crossing is part of the 70%
check, which the first global route of the top confirms before any other
floorplan work.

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
``rx_clk`` runs from its south edge port straight to its partition's pin, and
the partition builds the rest of its tree.

The clock tree targets are listed below.

============  ======  =========  =============
Clock         Skew    Insertion  Measured from
============  ======  =========  =============
``core_clk``  100 ps  595 ps     top block pin
``rx_clk``    80 ps   350 ps     partition pin
============  ======  =========  =============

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
the map, 26.4 mW for all 17.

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
