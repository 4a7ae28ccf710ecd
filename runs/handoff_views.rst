.. ============================================================================
.. handoff_views.rst   SDC views counted from sign-off's reference registers
.. ============================================================================

=========================================
SDC views and the hand-off's timing check
=========================================

1. Miss
=======

``make handoff`` times each level from its own SDC views and requires the
worst setup at SS and hold at FF of each mode within 2 ps of sign-off's. In
the ``make signoff`` run of release 1.1 at commit 014ec37 it passed 7 of 8
items. The partition's functional view read setup at SS as +130.1 ps
against sign-off's +132.7 ps. The port budgets count from the register
nearest the mean clock arrival, and the view, written with all three
corners loaded, took one register for all of them where sign-off takes one
at each corner. With the gated trees the two registers stood 2.4 ps apart
at SS. The miss stood in ``signoff/pending`` as ``handoff_sdc_view``.

2. Attempts
===========

One file with the slow corner's register on its maximum delays and the
fast corner's on its minimum delays was tried first, by hand. OpenROAD's
timer keeps one reference pin for each port and clock edge, the last one
read, so it took one of the two registers for both sides without a warning.
The router's timer kept both. Sign-off and the top's check time in
OpenROAD, so this was dropped.

The three attempts that were built are listed below. Each ran ``make
handoff`` on a copy of the release 1.1 build, whose layouts did not move
(final DEFs 19d690df and bcbb7d77).

=====================================================  ===========  =====================================
Views                                                  Items        Worst item
=====================================================  ===========  =====================================
one a mode, all corners, router (release 1.1)          7 of 8       partition func setup SS -2.6 ps
one a mode and corner, router                          7 of 8       top func setup SS +40.9 for +48.5
one a mode and corner, OpenROAD, sign-off's reading    8 of 8       top shift hold FF +1.1 ps
=====================================================  ===========  =====================================

With one view a corner written in the router, the partition passed, but the
router's extraction and timer took another reference register at the top
(``u_decode.s1_payload_q[117]`` where sign-off takes
``u_sequencer.event_info_q[14]``). The views are now written in OpenROAD
from the routed DEF, extracted as sign-off extracts, with the sequential
Liberty files read from run-time copies without the clock gate arc's
condition, as sign-off reads them. Without that copy the partition's shift
views took other registers, because the timer passes no edge through a
gate whose scan enable is held. The extracted SPEF equals sign-off's but
for its date line, and the views' reference registers equal sign-off's at
every mode and corner of both levels.

3. Result
=========

The check's lines of the third attempt are quoted below.

.. code-block:: text

   PASS  sre_lane func  setup SS  view     132.5 ps  sign-off     132.7 ps  gap  -0.2 ps  (within 2)
   PASS  sre_lane func  hold  FF  view       6.5 ps  sign-off       6.5 ps  gap  +0.0 ps  (within 2)
   PASS  sre_lane shift setup SS  view     145.2 ps  sign-off     145.2 ps  gap  +0.0 ps  (within 2)
   PASS  sre_lane shift hold  FF  view       6.5 ps  sign-off       6.5 ps  gap  +0.0 ps  (within 2)
   PASS  sre_top  func  setup SS  view      48.5 ps  sign-off      48.5 ps  gap  +0.0 ps  (within 2)
   PASS  sre_top  func  hold  FF  view      10.0 ps  sign-off      10.0 ps  gap  +0.0 ps  (within 2)
   PASS  sre_top  shift setup SS  view    5315.8 ps  sign-off    5315.8 ps  gap  +0.0 ps  (within 2)
   PASS  sre_top  shift hold  FF  view      11.1 ps  sign-off      10.0 ps  gap  +1.1 ps  (within 2)
   8 passed, 0 failed

The LEF and Liberty views stayed byte for byte as committed, and the views
built twice were equal once the SDC writer's order of the SRAM derate lines
was sorted. ``make handoff-negatives`` still fails each of its bad inputs,
and a view session given two corners stops. The top's shift hold at FF
reads 1.1 ps above sign-off's with the same reference register, which was
not explained then; section 4 gives the cause. The row was dropped from ``signoff/pending``, and the run of
release 1.2 checks the hand-off again on its own sign-off runs.

4. The shift hold gap
=====================

In the release 1.2 runs the top's shift hold at FF still read 0.4 ps above
sign-off (10.4 against 10.0 ps). The view was not the cause: the check's
own session read the kit's sequential Liberty files as shipped, and the
timer passes no clock edge through a clock gate whose scan enable is held
at 1 (section 2), so in the shift mode the check timed no register behind a
gate. Sign-off's worst shift hold path at FF starts at such a register,
``u_config.staging_q[1161]`` behind a staging word's gate, and ends at
``wd_in[41]`` of ``g_memory[5].u_force.u_macro`` (10.0 ps); the check found
no path from that register and reported
``u_align.status_prev_q[13]`` to the scan input of
``u_sequencer.rb_done_q[0]`` (10.4 ps) instead. The check now reads the
sequential files from copies without the gate arc's condition, as the view
writer and sign-off do, and stops with a FAIL line if a file holds no such
arc; with its pattern changed by hand so that it matches no arc, a session
on the partition's shift view at FF stopped with that line (exit status 1).
``make handoff-negatives`` at a782c40 still failed each of its bad inputs.
Run by hand on the hand-off files of the ``make signoff`` run at
81ebb07 (2026-12-26, 22:38 UTC), the top read at FF: shift hold 10.0 ps
(gap 0.0), functional hold 10.0 ps, and at SS: shift setup 5,315.8 ps,
functional setup 47.2 ps, all equal to sign-off. The clean ``make
signoff`` at a782c40 then passed the check's 8 items with gaps of -0.2 ps
(partition setup at SS) and 0.0 ps for the other seven. The release 1.1 gap of
1.1 ps was not run again, and its cause is taken to be the same by
reasoning only.

