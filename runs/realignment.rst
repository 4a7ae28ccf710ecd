.. ============================================================================
.. realignment.rst   Realignment after a stop
.. ============================================================================

==============================
Realignment after a stop
==============================

Runs
====

``make model`` (the alignment model) and the realign run of the testbench,
at commits 066caaf, b34b725 and 37ddbc1.

Finding
=======

The alignment model found that a flush landing between the early lane's
marker and the late lane's copy of it leaves the late lane holding a copy
that the other lanes have already passed. The late lane's deskew buffer then
filled, its stop held the elastic read side, and the elastic buffer
overflowed; at skews over 6 blocks the realignment repeated every marker
period.

Three fixes
===========

The fixes and what checked them are listed below.

* 066caaf: a hunting lane that reaches depth minus 1 drops its entries and
  hunts again. The model failed at a skew of depth minus 4, because the
  early lane legitimately reaches depth minus 1 while it waits and then
  missed the first pop.
* b34b725: the flush is held for 48 cycles, and a marker held for 36 cycles
  restarts the hunt. The realign run failed at skew 24 with the flush 28 to
  34 blocks before the early marker: the stale lane's elastic level stayed
  raised, and the next alignment overflowed.
* 37ddbc1: while flushed, each partition shows the number of the last marker
  it passed, and the flush ends just after the last lane passes the common
  marker. The realign run passes at skews of 16 and 24 blocks over the whole
  sweep of flush positions and with lane resets under traffic, at seeds 1 to
  4. The model does not model this rule yet.

The third fix first released the flush on numbers that had been equal for
long. In the realign run at skew 16 with the flush 4 blocks before the early
marker, the flush then ended as the early lane's next marker arrived, and the
late lanes overflowed. The release now needs the last change of a number
within 4 cycles. A realignment takes one to two marker periods, so the run's
lane-reset restores were made 1,024 columns long to keep traffic flowing
until alignment, and the run accepts alignment up to two markers after the
one next to the flush.

Still open
==========

``make model`` fails: its realign runs model the 48-cycle drain of b34b725,
and the built release rule is not modelled.
