.. ============================================================================
.. status_events.rst   Event words against SRE Interface, section 5
.. ============================================================================

================================
Status events against the model
================================

1. Change
=========

The reference model and the testbench of release 1.1 did not check the
status events in full. The model numbered the PROTOCOL causes in its own
order, laid out the info field of PROTOCOL and ALIGN_ERROR with the detail
in the high byte, and named a lane in ALIGN_ERROR, all against SRE
Interface, section 5.2. The testbench compared whole event words only in
its model_case run, which raises no stop. Both now follow section 5, and
every event word of every run is compared.

The model was rewritten to section 5 and gained a test of every kind and
cause, with whole 32-bit words (``model/tests/test_events.py``). The
testbench gained an event model: from what each run sends and does, it
predicts every event that section 5 requires, as a list of allowed forms
where the document leaves a choice, and every observed word must match a
prediction and every prediction a word. The sets that it allows are listed
below.

=========================================  ==============================================
Case                                       Allowed
=========================================  ==============================================
waiting events against slot events         any order that section 5.3 allows
ALIGNED after a stop raised by a slot      the marker of section 5.4's table
ALIGNED after a marker slot stop           M + 1 or M + 2, M + 2 when every lane carries
                                           M's number
ALIGNED after a lane event or a reset      M + 1 or M + 2 within a time window
LANE_DOWN info                             ``lane_status`` with or without the lock bit
skew of 25 blocks                          RESTORE_DONE, or LANE_ERROR of an early lane
missing or extra block on one lane         the marker slot or the slot before it
=========================================  ==============================================

2. Runs
=======

The bench runs below were made with the sign-off command's bench item on
the working tree, each at the state named.

=============================================  =======================  ==================================
Run                                            Result                   Note
=============================================  =======================  ==================================
model_case, model as rewritten (4690249)       pass                     case files unchanged
all 12 runs, event model, old section 5.4      errors fails             ALIGNED ``37a0004c``, M + 2
all 12 runs, section 5.4 corrected (0d4b2e5)   23 of 23 items pass      both levels' bench items
top mutants (0d4b2e5)                          30 of 30, 20 of 20       no survivor, 110 caught
=============================================  =======================  ==================================

The errors run sends a marker slot whose lanes carry the next regular
marker's number, 0x4a, with 0x4b on lane 4 alone. It raises ALIGN_ERROR
``0210``, and the next regular marker follows 25 slots later. Section 5.4
gave ALIGNED on M + 1 at such a distance, and the RTL named M + 2:

.. code-block:: text

   ERROR cycle 22520: event model (a marker number differing on lane 4):
   unexpected event 37a0004c, ALIGNED lane 0 info 004c at cycle 22081, next
   expected ALIGNED after a marker number differing on lane 4: ALIGNED lanes
   00000001 info 00..00/4b..4b

A flushed lane shows only the number of the last marker that it passed,
and the seven lanes that already showed 0x4a passed the regular 0x4a
without a change that the top could see. The flush therefore ended when
lane 4 alone changed, while some lanes had still to pass the marker, and
the hunt started again one marker later. The specification's rule of
section 7.5 gives exactly this, and the top alone cannot see such a pass,
so section 5.4 was corrected (SRE Design Review, finding K4). A second
case, in which every lane of the stop slot carries M's number, reads
ALIGNED ``034d`` then marker 0x4f, M + 2, as now predicted.

With the correction, every event word of the release 1.1 RTL agrees with
section 5 in all twelve runs, on both levels' bench items.

3. Checks seen to fail
======================

Each deliberate fault below is a patch under ``tests/faults/``, applied to
a scratch copy, and the run that caught it is given.

=====================================  ===========================================  =================
Patch                                  Fault                                        Caught by
=====================================  ===========================================  =================
``event_word.patch``                   stale RESUME's detail nibbles swapped        config run
``aligned_after_marker_stop.patch``    the bench expects M + 1 where M + 2 is due   errors run
``aligned_skew_offset.patch``          release 1.2 figure reported 3 blocks high    8 of 12 runs
=====================================  ===========================================  =================

The model's tests failed in the same way on copies of the model with the
old cause and detail layout (35 of 58), the old ALIGN_ERROR layout (15) and
without the PROTOCOL lane rule (22).

4. Mutant 110
=============

Top mutant 110 (``lane_regs.sv:37``, ``u_lane4``, the high expected word's
gate enable stuck at 1) survived release 1.1 because no run sent a
lane-space signature commit that was not accepted before a readback. The
config run now ends with such a case: a lane 4 commit to an address out of
range (PROTOCOL ``0541`` on lane 4), then a whole lane 4 commit while
stopped, then RESUME and a readback whose mismatch mask must be 0. With the
mutant applied by hand to a copy of the RTL the run fails, and the top's
mutants check caught it in its control draw:

.. code-block:: text

   ERROR cycle 21620: readback after lane-space commits that were not
   accepted: READBACK_DONE mismatch lanes 00010000, expected 00000000
   110,control,caught,test=config,rtl/lane/lane_regs.sv:37:
   u_lane4.u_regs.g_expected[1].word_load stuck at 1

5. Partial marker slot
======================

SRE Interface, section 5.4, widened the ALIGNED marker to M + 1 or M + 2
at any distance only for a stop raised by a marker slot of cause 2 or 3. A
partial marker slot (cause 1) leaves the lanes that carry the marker
showing M's number in the same way, and the flush ends on the earliest
lane's change whenever the latest lane at M is one of them. Section 5.4
now names cause 1 with causes 2 and 3 (commit cf66454). The RTL, the
testbench and the layouts did not change.

The case was run once on a scratch copy of the testbench at cf66454, which
added two partial marker slots to the errors run after its marker cases
and was not kept (``signoff run signoff/sre_top.toml --only design,bench``,
errors run failed, 22 of 23 items passed). In the first slot lanes 1 to 7
carry the next marker's number and lane 0 a no-op, in the second every lane
but lane 5, the run's late lane:

.. code-block:: text

   EVENT cycle 24063: number 60 ALIGN_ERROR lane 0 info 01fe
   EVENT cycle 25088: number 61 ALIGNED lane 0 info 1152
   NOTE  cycle 25088: ALIGNED after probe: a partial marker slot on lanes 1
   to 7: marker 50 is 23 slots after slot 23976 with 0 idles between
   EVENT cycle 25567: number 63 ALIGN_ERROR lane 0 info 01df
   EVENT cycle 26090: number 64 ALIGNED lane 0 info 1054
   NOTE  cycle 26090: ALIGNED after probe: a partial marker slot without
   lane 5: marker 53 is 22 slots after slot 25477 with 0 idles between

=======================================  ========  ===============  ========
Stop slot                                Distance  Section 5.4 had  ALIGNED
=======================================  ========  ===============  ========
markers on lanes 1 to 7 (``01fe``)       23        M + 1            M + 2
markers on every lane but 5 (``01df``)   22        M + 1            M + 1
=======================================  ========  ===============  ========

The testbench's event model still predicts the table's M + 1 for a partial
marker slot at a distance of 10 or more, so it flagged the first case as an
unexpected ALIGNED. No committed run sends a partial marker slot from the
host, so the event model's rule for cause 1 is narrower than section 5.4
and is not exercised.

6. Not checked
==============

SRE Interface, cause 9, makes a RESUME stale when a stop is raised in its
cycle, and the RTL accepts one that is judged in the cycle of a lane stop.
No run can tell that case from a RESUME one cycle earlier, because the
cycle of a lane stop is not seen at the ports (SRE Design Review, finding
K5). It was found by reading the RTL and was not simulated.
