.. ============================================================================
.. interface.rst   Ports, registers and events of the SRE
.. ============================================================================

=============
SRE Interface
=============

The SRE is seen through the ports of its top ``sre_top``, the ports of its
lane partition ``sre_lane``, the configuration registers and memories that
the host writes through the lanes, and the events on its status port. The
design itself, the block formats on the lanes and the timing derivations are
given in the SRE Host-Link Restore Engine Specification, cited below as the
specification.

1. Top ports
============

The ports of ``sre_top`` are listed below. K runs from 0 to 7.

================  ===  =====  ============  =====  =========================================================
Port              Dir  Width  Clock         Edge   Function
================  ===  =====  ============  =====  =========================================================
``core_clk``      in   1                    notch  core clock, 1.0625 GHz
``core_rst_n``    in   1      async         notch  core reset, active low, asynchronous assert
``rx_clk_K``      in   1                    south  recovered clock of lane K
``rx_rst_n_K``    in   1      async         south  reset of lane K from its PHY, active low
``rx_data_K``     in   66     ``rx_clk_K``  south  PHY word of lane K, bit 0 first on the line
``chain_out``     out  1024   ``core_clk``  north  column into the array, bits 128K+127 to 128K for lane K
``chain_shift``   out  8      ``core_clk``  north  bit K shifts the 128 chains of lane K
``chain_in``      in   1024   ``core_clk``  north  last cell of each chain, bits 128K+127 to 128K for lane K
``status_data``   out  32     ``core_clk``  west   event word (section 5)
``status_valid``  out  1      ``core_clk``  west   event word is valid
``status_ready``  in   1      ``core_clk``  west   receiver takes the event word
``scan_en``       in   1                    west   scan shift enable, 0 in func
``test_mode``     in   1                    west   test mode, 0 in func, bypasses the reset synchronizers
``scan_in``       in   36                   west   scan chain inputs
``scan_out``      out  36                   west   scan chain outputs
================  ===  =====  ============  =====  =========================================================

Lane pins sit on the south edge in lane order with lane 0 at the west, and
``core_clk`` and ``core_rst_n`` on the north edge of the notch near the bend.

2. Partition ports
==================

The ports of ``sre_lane`` are listed below. Core ports are synchronous to
``core_clk``, including ``core_rst_n``, which the top has already
synchronized.

====================  ===  =====  ==========  =====  =====================================================
Port                  Dir  Width  Clock       Edge   Function
====================  ===  =====  ==========  =====  =====================================================
``rx_clk``            in   1                  south  recovered clock of the lane
``rx_rst_n``          in   1      async       south  lane reset, active low, synchronized inside
``rx_data``           in   66     ``rx_clk``  south  PHY word
``core_clk``          in   1                  north  core clock
``core_rst_n``        in   1      core        north  core reset, active low, synchronous
``dsk_data``          out  66     core        north  popped entry, ``{kind[1:0], p[63:0]}``
``dsk_valid``         out  1      core        north  ``dsk_data`` holds a popped entry
``dsk_count``         out  5      core        north  releasable entries
``dsk_marker``        out  1      core        north  head is the marker found by the hunt
``dsk_pop``           in   1      core        north  pop the head entry
``dsk_align``         in   1      core        north  flush and hunt for a marker, held if a lane is down
``col_data``          in   128    core        north  column bits of this lane
``col_valid``         in   1      core        north  shift ``col_data`` into the chains
``col_readback``      in   1      core        north  start a readback of 1,026 shifts, one-cycle pulse
``chain_out``         out  128    core        north  column into the 128 chains
``chain_shift``       out  1      core        north  shift the 128 chains
``chain_in``          in   128    core        north  last cell of each chain
``lane_sig_data``     in   32     core        north  expected signature word
``lane_sig_we``       in   2      core        north  write ``lane_sig_data`` into the low or high half
``lane_sig_done``     out  1      core        north  readback ended, one-cycle pulse
``lane_sig_match``    out  1      core        north  signature equals the expected value, valid with done
``lane_status``       out  4      core        north  ``{up, locked, elastic_overflow, deskew_overflow}``
``lane_idle_del``     out  8      core        north  idles deleted since the last clear, saturating
``lane_idle_ins``     out  8      core        north  idles inserted since the last clear, saturating
``lane_count_clear``  in   1      core        north  clear both idle counters
``scan_en``           in   1                  north  scan shift enable
``test_mode``         in   1                  north  test mode, bypasses the reset synchronizer
``scan_in``           in   4                  north  chains 0 and 1 in ``core_clk``, 2 and 3 in ``rx_clk``
``scan_out``          out  4                  north  chain outputs
====================  ===  =====  ==========  =====  =====================================================

The kinds in ``dsk_data[65:64]`` are coded as below. Idles do not enter the
deskew buffer and have no code.

====  ==========  ===========================================================
Code  Kind        ``dsk_data[63:0]``
====  ==========  ===========================================================
0     LIT_FIRST   column bits 63:0 of the lane
1     LIT_SECOND  column bits 127:64 of the lane
2     CONTROL     payload of a dictionary, configuration or no-op block, type
                  byte included
3     MARKER      payload of a lane marker block
====  ==========  ===========================================================

3. Port protocols
=================

3.1 Lane input
--------------

``rx_data_K`` is sampled at each rising edge of ``rx_clk_K``. Its content is
given in the specification, sections 4 and 5. It is ignored while the lane's
rx side is in reset, and blocks reach the deskew buffer only after lock and
the reset-busy handshake (section 6).

3.2 Chain interface
-------------------

The array shifts the 128 chains of lane K at the rising edge of ``core_clk``
that ends a cycle in which ``chain_shift[K]`` is 1. At that edge cell 0 of
chain *j* takes ``chain_out[128K+j]`` and cell *i* takes cell *i-1*. The
array shows cell 1023 of chain *j* on ``chain_in[128K+j]``. A restore drives
``chain_shift`` once per column. After the 1,024 columns of a restore, the
column of shift position 0 sits in cell 1023 and the column of position 1023
in cell 0.

A readback drives ``chain_shift`` for 1,026 consecutive cycles on all lanes.
In shift cycle *k* of the readback (*k* from 1 to 1,026), ``chain_out``
carries the ``chain_in`` value of shift cycle *k-2*. In cycles 1 and 2 it
carries the earlier contents of the partition's chain output register and
capture register, which a core reset clears to 0. After the readback the
array holds what it held before.

3.3 Status port
---------------

An event word moves at each rising edge at which ``status_valid`` and
``status_ready`` are both 1. Once ``status_valid`` is 1, it stays 1 and
``status_data`` stays unchanged until the word moves. ``status_ready`` may
change in any cycle and may be 1 while ``status_valid`` is 0.

3.4 Deskew interface
--------------------

``dsk_count`` is registered. After each edge it gives the releasable entries,
counting the writes of that edge and the pop sampled at that edge. A
LIT_FIRST entry counts only once the next entry of its lane is stored.

A ``dsk_pop`` sampled at 1 at edge P pops the head. At P+1 the entry is on
``dsk_data`` with ``dsk_valid`` at 1 for that cycle, and the read pointer has
advanced. ``dsk_data`` is valid only in that cycle, and in other cycles it
follows the entry at the read pointer. A pop sampled while no entry is
releasable is ignored, and ``dsk_valid`` stays 0.

A ``dsk_align`` sampled at 1 at edge A empties the buffer at edge A+1, so
``dsk_count`` is 0 from A+1, and the partition stays flushed through the
edge after the last one that samples it at 1. It also clears
``elastic_overflow`` and ``deskew_overflow``. The top holds ``dsk_align`` at
1 for many cycles, while a lane is down and until every lane has passed one
marker. Its buffer stays empty, every block that its elastic read side
delivers is dropped, and the read side keeps running. While its level
stands above the band, the elastic write side also deletes any block except
a marker that the deskew buffer will drop, that is, one that arrives while
the deskew buffer is flushed or hunting before its marker and no marker is
left unread in the elastic buffer (specification, section 6). While flushed,
``dsk_count`` is 0, ``dsk_marker`` is 1 once a marker has arrived since the
last reset of either domain (a loss of block lock does not clear it), and
``dsk_data`` holds a marker entry whose bits 15:8 give the number of the
last marker that arrived. Once ``dsk_align`` is 0 the partition writes
nothing until a marker block arrives. That marker is written, and
``dsk_marker`` is 1 while it is the head, until it is popped or
``dsk_align`` rises again. Later markers leave ``dsk_marker`` at 0. A
``dsk_pop`` sampled at the same edge as ``dsk_align`` or at the next edge is
discarded, and ``dsk_valid`` stays 0.

The top's use of these ports is given in the specification, section 7.

3.5 Column interface
--------------------

A ``col_valid`` sampled at 1 at edge X loads ``col_data`` into the column
register. From edge X+1 for one cycle, ``chain_out`` carries that column and
``chain_shift`` is 1, so the array takes the column at edge X+2. In cycles
without a column ``chain_shift`` is 0 and ``chain_out`` holds its value.

A ``col_readback`` sampled at 1 at edge X starts a readback. ``chain_shift``
is 1 for the 1,026 cycles that start at edge X+1, and ``lane_sig_done`` is 1
in the cycle after the last of them. ``col_valid`` and ``col_readback``
sampled at edges X+1 to X+1026 are ignored, and from X+1027 they are taken.
The top does not drive ``col_valid`` and ``col_readback`` at 1 in one cycle.

3.6 Signature interface
-----------------------

``lane_sig_we[0]`` writes ``lane_sig_data`` into bits 31:0 of the expected
signature, and ``lane_sig_we[1]`` into bits 63:32, at the edge that samples
them. With both bits at 1 the same word goes into both halves.
``lane_sig_match`` is valid in the cycle of ``lane_sig_done`` and is 1 when
the lane's MISR equals the expected signature held in the last cycle of the
readback, the cycle before ``lane_sig_done``. The signature is defined in
the specification, section 12.

3.7 Lane status and counters
----------------------------

``lane_status[3]`` (up) is 1 while the rx side is out of reset, block lock is
held and the reset-busy handshake is done. ``lane_status[2]`` (locked) is the
synchronized block lock. ``lane_status[1]`` and ``lane_status[0]`` are the
sticky overflow flags, which only ``dsk_align`` and the resets clear.

``lane_idle_del`` and ``lane_idle_ins`` count the idles deleted by the write
side and inserted by the read side, and stop at 255. A ``lane_count_clear``
sampled at 1 sets both to 0. The counts follow the events through a
synchronizer, so an idle deleted or inserted within a few cycles of a clear
can fall in either interval.

3.8 Scan and test
-----------------

The top's 36 scan chains are numbered as below. Each chain stays in one clock
domain.

=========================  ====================  ============
``scan_in``, ``scan_out``  Chain                 Clock
=========================  ====================  ============
bit 4K                     partition K, chain 0  ``core_clk``
bit 4K+1                   partition K, chain 1  ``core_clk``
bit 4K+2                   partition K, chain 2  ``rx_clk_K``
bit 4K+3                   partition K, chain 3  ``rx_clk_K``
bits 32 to 35              top chains 0 to 3     ``core_clk``
=========================  ====================  ============

In func mode ``scan_en`` and ``test_mode`` are 0. In shift mode both are 1
and every clock runs at 10 ns. Every clock gate is open while ``scan_en``
or ``test_mode`` is 1, so the gated registers shift like the others.

The chains are stitched by location after placement, the flops of each clock
gate in a run of their own, and no chain ends on the first stage of a
synchronizer. The scan flops have an inverting output, so data inverts at
every flop of a chain. From release 1.2 top chain 0 also holds the six flops
of the lane skew figure. From release 1.3 every chain also holds the spare
flops of its clock that stand near it (specification, section 17.4), which
capture 0 and shift like any other flop. Release 1.4 adds the flush
synchronizer and drain flag of the elastic buffer, the hunt timer flag, the
waiting REPORT count and, in the partition, the flops of one more spare
group. Release 1.5 adds the dropping-state register of the deskew buffer
and, in the elastic buffer, its synchronizer, the older read pointer view
and the last marker's position and flag. The chain lengths of the built
layouts are listed below.

=======================  ============  ============  ============  ============  ============  ============
Chain                    Clock         Release 1.1   Release 1.2   Release 1.3   Release 1.4   Release 1.5
=======================  ============  ============  ============  ============  ============  ============
partition K, chain 0     ``core_clk``  1,321         1,321         1,339         1,341         1,340
partition K, chain 1     ``core_clk``  1,320         1,320         1,335         1,334         1,335
partition K, chain 2     ``rx_clk_K``  808           808           820           820           824
partition K, chain 3     ``rx_clk_K``  807           807           816           820           821
top chain 0              ``core_clk``  1,620         1,626         1,687         1,685         1,683
top chain 1              ``core_clk``  1,620         1,620         1,676         1,678         1,680
top chain 2              ``core_clk``  1,620         1,620         1,647         1,652         1,646
top chain 3              ``core_clk``  1,620         1,620         1,644         1,646         1,648
=======================  ============  ============  ============  ============  ============  ============

4. Register map
===============

4.1 Spaces
----------

The host writes registers and memories with configuration blocks, whose
fields are given in the specification, section 5. The spaces are listed
below.

=====  ================  =========  ========  ======  ======  ==========================
Space  Name              Writer     Address   Chunks  Commit  Word
=====  ================  =========  ========  ======  ======  ==========================
0      global registers  lane 0     0x000     1       0       32 bits
1      map               lane 0     0 to 127  2       1       64 bits, eight map entries
2      dictionary        each lane  0 to 255  4       3       128 column bits
3      force             each lane  0 to 63   8       7       mask 127:0, value 255:128
4      lane registers    each lane  0         2       1       64 bits
=====  ================  =========  ========  ======  ======  ==========================

Chunk *c* carries bits ``32c+31:32c`` of the word. Earlier chunks go into the
lane's 224-bit staging register in any order, and the chunk with the commit
index writes the word. A chunk sent twice before the commit replaces the
first. A commit, a stop and a reset leave the staging register as it is, so
the host sends every chunk of a word.

The following writes are protocol errors. Each is rejected, no write of its
slot takes effect, and the engine stops (section 5):

* a write to space 0 or 1 from a lane other than 0
* a write to a space other than 0 to 4
* an address beyond the range of its space
* a chunk index beyond the commit index of its space

4.2 Global registers
--------------------

Space 0 holds the COMMAND register at address 0x000. Its fields are listed
below.

=====  ========  ==============================================================
Bits   Field     Meaning
=====  ========  ==============================================================
3:0    code      1 RESTORE, 2 READBACK, 3 RESUME, 4 REPORT, any other code is a
                 protocol error
7:4    reserved  0
15:8   event     stop number that a RESUME quotes, 0 for other commands
31:16  reserved  0
=====  ========  ==============================================================

A command takes effect from the next slot on, and reserved bits are ignored.
The commands are listed below.

========  ===========  ===================================
Command   Accepted in  Result
========  ===========  ===================================
RESTORE   IDLE         restore of 1,024 columns from shift
                       position 0
READBACK  IDLE         readback of 1,026 shifts
RESUME    any state    ends the stopped state when the
                       number is that of the latest stop
REPORT    any state    one COUNTERS event per lane, idle
                       counters cleared
========  ===========  ===================================

RESTORE or READBACK outside IDLE is a protocol error. During a readback it
is rejected without disturbing the readback. While the engine is stopped all
commands except RESUME are discarded.

Each REPORT gives eight COUNTERS events, lanes 0 to 7 in order, each with
the counts since that lane's previous clear. A REPORT that comes while an
earlier one is still being answered waits, and its events follow the
earlier set. Up to 255 REPORTs wait behind the one being answered, and a
REPORT that comes while 255 wait raises no event.

4.3 Lane registers
------------------

Space 4 holds one register per lane, listed below.

=======  ==================  ====  =====  ======================================================
Address  Name                Bits  Reset  Meaning
=======  ==================  ====  =====  ======================================================
0        expected signature  63:0  0      compared with the lane's MISR at the end of a readback
=======  ==================  ====  =====  ======================================================

The top passes a committed expected signature to the partition as two words
on ``lane_sig_data``, the low word with ``lane_sig_we`` at 01 and then the
high word with 10, in consecutive cycles.

4.4 Memory words
----------------

The map holds one 8-bit entry per shift position. Entry *n* is bits
``8i+7:8i`` of map word *n* / 8, with *i* = *n* mod 8. The entry is laid out
as below.

====  ========  =============================================
Bits  Field     Meaning
====  ========  =============================================
7     valid     1 to force this shift position
6     reserved  0
5:0   row       force row used for all lanes at this position
====  ========  =============================================

A dictionary word gives column bits 127:0 of its lane. A force row gives the
mask in bits 127:0 and the value in bits 255:128, for the 128 column bits of
its lane. Each column bit *i* of a lane leaves the merge as ``value[i]`` when
the entry of the current position is valid and ``mask[i]`` is 1, and as the
column bit otherwise. The memories keep their contents through both resets
and are undefined after power-up, so the host writes all 128 map words
before the first restore.

5. Status events
================

5.1 Event word
--------------

Each event is one word on ``status_data``, laid out as below.

=====  ======  =======================================================
Bits   Field   Meaning
=====  ======  =======================================================
31:24  number  event number, 0 for the first event after a core reset,
               then plus 1 per event modulo 256
23:20  kind    kind code (table below)
19:16  lane    lane of the event, 0 where none applies
15:0   info    depends on the kind
=====  ======  =======================================================

5.2 Kinds
---------

The kinds are listed below. The kinds marked as stops are stop events, and
their numbers are stop numbers.

====  =============  ================  ==============================================  =================================================
Code  Kind           Stop              Info                                            Raised when
====  =============  ================  ==============================================  =================================================
1     RESTORE_DONE   no                0                                               the 1,024th column of a restore is accepted
2     READBACK_DONE  no                [7:0] lanes whose signature did not match       all partitions have pulsed ``lane_sig_done``
3     LANE_DOWN      yes               [3:0] ``lane_status`` of the lane               ``up`` of the lane falls
4     LANE_ERROR     yes               [1:0] overflow flags that rose, bit 1 elastic,  an overflow flag rises while all lanes are up and
                                       bit 0 deskew                                    the top is not waiting for them
5     ALIGN_ERROR    yes               [15:8] cause, [7:0] detail                      a slot fails its marker or presence check
6     PROTOCOL       yes, but cause 9  [15:8] cause, [7:0] detail                      a slot or command breaks a rule
7     COUNTERS       no                [15:8] idles deleted, [7:0] idles inserted      after a REPORT, one event per lane in lane order
8     RESUMED        no                [7:0] quoted number                             a RESUME is accepted
9     LOST           no                [15:8] events lost, [7:0] latest stop number    the queue has room after events were lost
10    ALIGNED        no                [13:8] lane skew from release 1.2,              the first marker slot after a hunt is accepted
                                       [7:0] marker sequence number
====  =============  ================  ==============================================  =================================================

Info bits not named are 0. The lane field names the lane of LANE_DOWN,
LANE_ERROR and COUNTERS, and the lowest lane at fault for PROTOCOL causes 1,
4, 5 and 6. It is 0 for all other events. A lane mask has bit K for lane K.
The latest stop number in LOST is 0 when no stop has happened since the core
reset. Lanes that come up after a reset raise no event, and ALIGNED tells
the host that the link is ready.

From release 1.2 bits 13:8 of ALIGNED give the lane skew, the number of
core cycles between the edges at which the earliest and the latest lane
stored their copy of the aligning marker, from 0 to 35. Releases 1.0 and
1.1 set these bits to 0. The skew is captured at the aligning pop, so it
stays with the event while the event waits in the queue, and it is lost
with the event when the queue is full. A realignment after a stop or a lane
reset reports the skew of its own pop. For a link whose lanes are skewed by
S blocks, up to 25, the field reads S - 2 to S + 2, and not less than 0,
because the elastic buffers' phase moves it (specification, section 7.6).
A larger skew breaks the host rules, and the field then reads a value from
0 to 35 that the skew does not define. The field does not depend on the
blocks that follow the marker.

The ALIGN_ERROR causes are listed below.

=====  =======================================  =======================================
Cause  Check failed                             Detail
=====  =======================================  =======================================
1      partial marker slot                      mask of lanes whose entry is a marker
2      marker numbers differ                    mask of lanes whose number differs from
                                                lane 0
3      marker number out of sequence            number received
4      dropped slot, a lane delivered no entry  mask of lanes that delivered an entry
=====  =======================================  =======================================

The PROTOCOL causes are listed below. A slot raises at most one event, so
a slot that breaks several rules reports the first check that fails.

=====  ==================================================  ============================================
Cause  Rule broken                                         Detail
=====  ==================================================  ============================================
1      control block type unknown                          type byte of the lowest such lane
2      mixed slot                                          mask of lanes whose kind differs from lane 0
3      lone literal half                                   0
4      space 0 or 1 from a lane other than 0, or an        ``{space, chunk}`` of the lowest such lane
       unknown space
5      address out of range                                ``{space, chunk}`` of the lowest such lane
6      chunk index beyond the commit index                 ``{space, chunk}`` of the lowest such lane
7      unknown command code                                code in bits 3:0
8      not allowed in the current state: a column slot     0 for a column slot, the code for a command
       outside a restore, or RESTORE or READBACK outside
       IDLE, a running readback included
9      stale RESUME: another number than the latest stop,  quoted number
       the engine not stopped, or a stop raised before
       the RESUME whose event still waits to be stored
=====  ==================================================  ============================================

Cause 9 does not stop the engine. While the engine is stopped only marker
slots, the presence of all lanes' entries and RESUME commands are checked.
A lane stop raised in the cycle in which a RESUME is judged does not make
the RESUME stale. What the host sees when a RESUME meets a lane stop is
given in section 7.

A slot is checked in the order below, and the first check that fails gives
its event. Every release makes the checks in this order.

=====  ======================================================  ====================
Order  Check                                                   Event when it fails
=====  ======================================================  ====================
1      a slot after a first literal half holds second halves   PROTOCOL 3
       on all lanes (not made while stopped)
2      every lane delivered an entry                           ALIGN_ERROR 4
3      a slot holding a marker holds one on every lane         ALIGN_ERROR 1
4      the marker numbers are equal, then in sequence          ALIGN_ERROR 2, then 3
5      while stopped, only a RESUME in a control slot is       PROTOCOL 9
       judged, and other slots are discarded
6      every control block's type is known                     PROTOCOL 1
7      a dictionary or first literal slot comes in a restore   PROTOCOL 8
8      a second literal slot follows a first                   PROTOCOL 3
9      in a control slot, each lane's configuration block is   PROTOCOL 4, 5 or 6
       in range, on the lowest lane at fault with that lane's
       own cause
10     in a control slot, the command is known and allowed in  PROTOCOL 7, 8 or 9
       the current state
11     all lanes hold blocks of one kind                       PROTOCOL 2
=====  ======================================================  ====================

Checks 7 to 10 judge only a slot whose eight blocks are all of that slot's
kind (specification, section 8), and every other slot fails check 11.
Check 9 takes, of the lanes whose configuration block fails, the lowest one,
and reports the first cause of that lane in the order 4, 5, 6.

5.3 Order and queue
-------------------

The queue holds 8 events, the one on ``status_data`` included. An event
raised by a slot (RESTORE_DONE, ALIGN_ERROR, PROTOCOL, RESUMED and ALIGNED)
is stored in the cycle in which it is raised, or is lost if the queue is
full. A lost event still takes its number, so the numbers of the stored
events show a gap, and it is counted. The count stops at 255.

All other events wait until a cycle in which the queue has room and no slot
event is stored, and are then stored one per cycle in the order LOST,
LANE_DOWN, LANE_ERROR, READBACK_DONE and COUNTERS, the lowest lane first
within a kind. They are not lost. A LOST event restarts the count from 0. A
LANE_DOWN or LANE_ERROR of a lane that recurs while the previous one still
waits is stored once, with the latest ``lane_status`` or with the flags of
both merged. Events are numbered in the order in which they are stored or
lost.

5.4 Realignment after a stop
----------------------------

After a stop the top flushes every lane, ends the flush on a marker that
every lane has passed, and aligns the lanes on the marker after it
(specification, section 7.5). The top counts a passed marker only once the
flush has drained. When the last lane's copy of a marker reaches its deskew
buffer before then, the marker is passed unseen and the flush ends one
marker later. The last ``core_clk`` edge at which a copy is not counted is
listed below for each kind of stop.

=====================  =========  ================================================================
Stop                   Last edge  Reference edge
=====================  =========  ================================================================
ALIGN_ERROR, PROTOCOL  P+6        P, the partitions take the ``dsk_pop`` of the slot that raises
                                  the stop
LANE_ERROR             L+5        L, ``lane_status`` of the lane shows the overflow flag
LANE_DOWN, resets      U+5        U, ``lane_status`` of the last lane to come up shows ``up``
=====================  =========  ================================================================

The host sees this as follows. Let M be the number of the first marker slot
that the host sends after the slot that raises a stop, and let k be the
distance between the two slots, 1 when the marker slot is the next slot. The
ALIGNED event that ends the realignment names the marker given below.

==========  ===============================  ==============
k           Idle blocks between the slots    ALIGNED names
==========  ===============================  ==============
10 or more  any                              M + 1
7 to 9      any                              M + 1 or M + 2
6 or less   none                             M + 2
6 or less   one or more                      M + 1 or M + 2
==========  ===============================  ==============

A lane stop has no place in the host's slot stream, so after LANE_ERROR or
LANE_DOWN the ALIGNED event names M + 1 or M + 2, with M the first marker
that every lane passes after the cause, or after the lane is up again.

The table assumes that each lane's number changes when the lane passes M.
A stop raised by a marker slot (ALIGN_ERROR cause 1, 2 or 3) can leave some
lanes showing M's number already, and those lanes pass M without a change
that the top can see, because a flushed lane shows only the number of the
last marker that it passed. The flush then ends on M only when the lanes
whose number changes are the last to pass M. Otherwise it ends while some
lanes have still to pass M, the lanes hunt different markers, and the hunt
starts again without an event after 36 cycles (specification, section 7.5).
After such a stop ALIGNED therefore names M + 1 or M + 2 at any distance,
and M + 2 when every lane of the stop slot carries M's number. This holds
in every release.

With M + 2 every lane has passed marker M before the top counts markers,
and the realignment takes one marker period more. Nothing else differs. The
stop raises its one event with its own cause and detail, and unless another
event is raised in between, the next event is ALIGNED with the next number.
No LANE_ERROR or ALIGN_ERROR follows from the unseen marker, because the
lanes keep draining their elastic buffers while flushed. The slots that
follow the one that raises the stop are dropped up to the marker slot that
ALIGNED names, any RESUME among them included, and no column is shifted.
The host therefore takes the marker number from ALIGNED and sends its
RESUME only after that event (specification, section 13), and a restore
started after the RESUME is exact. The testbench's readback_reset run
begins with the distances 5 and 12.

6. Resets at the ports
======================

No port accepts a transfer while the logic behind it is in reset. The table
below gives the ports during each reset. The values below hold from the
fourth ``core_clk`` edge after ``core_rst_n`` falls; before it the outputs
can keep their values. The minimum lengths are given in the specification,
section 14.

============================================  ========================  ===================================
Ports                                         During a core reset       During a reset of lane K
============================================  ========================  ===================================
``rx_data_K``                                 sampled, no block passes  ignored
                                              the elastic buffer
``status_valid``                              0                         unchanged, LANE_DOWN is raised
``status_ready``, ``chain_in``                ignored                   unchanged
``chain_shift``                               0                         unchanged, a readback continues
``chain_out``                                 0                         unchanged
``dsk_valid``, ``dsk_count``, ``dsk_marker``  0                         0, the deskew buffer is empty
``dsk_pop``, ``dsk_align``                    ignored                   ignored until the handshake is done
``col_valid``, ``col_readback``               ignored                   unchanged
``lane_sig_we``, ``lane_count_clear``         ignored                   unchanged
``lane_status``                               0                         0
``lane_idle_del``, ``lane_idle_ins``          0                         0
``lane_sig_done``, ``lane_sig_match``         0                         unchanged
============================================  ========================  ===================================

After ``core_rst_n`` falls, every core output can keep its value for up to
four ``core_clk`` edges, because the reset passes three flops before every
register clears at the next edge (specification, section 14.1). A status
word can still move, and ``chain_shift`` can give up to four more shifts.
The top and the partitions leave reset five or six edges after
``core_rst_n`` rises. An input sampled at the first edge at which the logic
behind it sees its reset released is taken. After either reset the deskew
buffer hunts as after ``dsk_align``, and the top realigns all lanes once all
are up.

7. Requests on one resource
===========================

Where requests meet on one address or resource, the outcomes are as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Configuration write and column read of one dictionary entry, force
       row or map word
     - A column in any later slot sees the write. They cannot meet in one
       slot, because a slot is either a control slot or a column slot.
   * - Configuration writes from several lanes in one slot
     - Each lane writes its dictionary, force memory and lane register, and
       all take effect in the same cycle without conflict. A write to the map
       or a global register from a lane other than 0 is rejected and
       reported (PROTOCOL, cause 4), no write of that slot takes effect, and
       the engine stops.
   * - RESTORE command and the next column slot
     - The column in the slot after the command is the column of shift
       position 0.
   * - Status event while the queue is full
     - A slot event is lost, numbered and counted, and a LOST event follows
       when there is room. Other events wait (section 5.3).
   * - Several events in one cycle
     - The slot event first, then the waiting events one per cycle in the
       order of section 5.3.
   * - Lane reset during a restore
     - LANE_DOWN and a stop. The restore is abandoned and the sequencer
       returns to IDLE, with the columns shifted so far left in the array.
       All partitions stay flushed while the lane is down, and once it is up
       all lanes realign (ALIGNED).
   * - Lane reset during a readback
     - The readback completes all 1,026 shifts, and READBACK_DONE reports
       the signatures of all lanes. LANE_DOWN is raised as well and the
       engine stops.
   * - Core reset during a restore or readback
     - Both end at once, within up to four more shifts. The array keeps the
       shifts done so far, so after a readback cut short it is rotated, and
       the host restores it again.
   * - Core reset and lane reset together
     - As a core reset, and the lane also loses block lock. They may end in
       either order. The lane is up after both have ended, it has locked and
       the handshake is done.
   * - Column slot, RESTORE or READBACK command during a readback
     - Rejected and reported (PROTOCOL, cause 8), and the engine stops. The
       readback is not disturbed and ends with READBACK_DONE. The host waits
       for READBACK_DONE before it sends columns or commands.
   * - Column slot outside a restore
     - Rejected and reported (PROTOCOL, cause 8), and the engine stops.
   * - Commands and columns in flight after a stop
     - Discarded, with no write, shift or command, until a RESUME quotes the
       number of the latest stop event. A RESUME with any other number is
       ignored and reported as PROTOCOL cause 9, which does not stop the
       engine. The other lanes' blocks in the slot of a RESUME, accepted or
       stale, are discarded.
   * - RESUME that quotes the latest stop, and a lane stop
     - The outcome depends on the cycle in which the lane stop is raised,
       which the ports do not show. The host sees one of the orders below at
       the status port. In each the lane's LANE_DOWN or LANE_ERROR is the
       latest stop, the engine is stopped after it, and the host resumes
       from that event (specification, section 13).

       * RESUMED with the quoted number, then the lane's stop event. The
         RESUME was accepted, also when the lane stop was raised in the
         cycle in which the RESUME was judged, and the lane stop stopped the
         engine again. Slots sent after the RESUME can take effect before
         the stop, as around any lane stop.
       * The lane's stop event alone. The stop discarded the slot of the
         RESUME.
       * PROTOCOL cause 9, then the lane's stop event. The lane stop was
         raised before the RESUME was judged, and its event still waited for
         room in the queue (section 5.3).
   * - Slots around a stop
     - The slot that raises a stop and all later slots are discarded. After
       a lane event, slots decoded before it complete. Which slots those are
       depends on timing, so the host reloads the configuration and restarts
       the restore after a stop. The marker on which the lanes realign is given
       in section 5.4.
   * - Literal pair split by an inserted idle
     - The first half is not releasable until the second half is stored, so
       the pair is popped in consecutive slots and the column latency is
       unchanged. The idle becomes a bubble before the pair.
   * - Expected signature written during a readback
     - The compare uses the value held at the end of the readback. Whether
       a commit made during the readback arrives in time is free, so the
       host writes the expected signature before the READBACK command.
   * - REPORT while idles are deleted or inserted
     - The top samples and clears one lane at a time. An idle within a few
       cycles of a lane's clear can fall in either report.
   * - REPORT while an earlier REPORT is answered
     - The REPORT waits, and its eight COUNTERS events follow the earlier
       set (section 4.2).
   * - ``dsk_pop`` with ``dsk_align`` (partition)
     - The buffer is emptied, and a pop sampled at the same or the next edge
       is discarded.
   * - ``col_valid`` or ``col_readback`` during a readback (partition)
     - Ignored, and the readback is not disturbed. The top does not drive
       both in one cycle.
   * - ``lane_sig_we`` at 11 (partition)
     - The same word is written into both halves.
