.. ============================================================================
.. realignment.rst   Realignment after a stop
.. ============================================================================

==============================
Realignment after a stop
==============================

Runs
====

``make model`` (the alignment model) and the realign run of the testbench,
at commits 066caaf, b34b725 and 37ddbc1, and ``make model`` on the RTL now.

Finding
=======

The alignment model found that a flush landing between the early lane's
marker and the late lane's copy of it leaves the late lane holding a copy
that the other lanes have already passed. The late lane's deskew buffer then
filled, its stop held the elastic read side, and the elastic buffer
overflowed; at skews over 6 blocks the realignment repeated every marker
period.

Fixes
=====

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
  4. The model checks this rule too.

The third fix first released the flush on numbers that had been equal for
long. In the realign run at skew 16 with the flush 4 blocks before the early
marker, the flush then ended as the early lane's next marker arrived, and the
late lanes overflowed. The release now needs the last change of a number
within 4 cycles. A realignment takes one to two marker periods, so the run's
lane-reset restores were made 1,024 columns long to keep traffic flowing
until alignment, and the run accepts alignment up to two markers after the
one next to the flush.

The third fix also released the flush at once when no lane had passed a
marker, as after a core reset. A marker that the early lane read within
about two cycles of that release was dropped, and the late lane's elastic
buffer overflowed. The model and a directed simulation of the RTL at a skew
of 24 blocks found this. The RTL now ends the flush after a reset only on a
common marker too, so alignment after a core reset takes one to two marker
periods. ``make model`` passes with this rule and keeps the earlier one as
a negative run.

Still open
==========

The testbench results above predate the new release after a reset. The
realign run and the core reset case of Model Checking of Lane Alignment and
Order, section 4.8, are still to be run and recorded on the RTL now.
