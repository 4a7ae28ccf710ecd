.. ============================================================================
.. index.rst   Table of the runs that decided something
.. ============================================================================

====
Runs
====

Each row below is one run of a make target, at the commit named. Slack is
at the SS corner in the functional mode, with scan flops, 5% derates and
28 ps of setup uncertainty; hold is at FF unless the row says otherwise.
Placement rows use ideal clocks and estimated wires. Figures that rest on
the typical-only SRAM views are estimates. A dash means that the figure
does not exist at that stage.

======================  =======  ==================  ======  ========  =======  ========  ===  ================
Level and stage         Commit   Target              WNS ps  TNS ps    Hold ps  Overflow  DRC  Area um2
======================  =======  ==================  ======  ========  =======  ========  ===  ================
lane synthesis, D=24    8ad8624  ``lane-synth``      -       -         -        -         -    2,052.7
lane synthesis, D=28    56c9505  ``lane-synth``      -       -         -        -         -    2,193.5
lane placement          56c9505  ``lane-place``      +51.4   0         -0.9     -         -    2,698 (60.7%)
lane routed, first      066caaf  ``lane-final``      +104.1  0         +8.3     0         0    2,694 (61.2%)
lane routed, 58% fit    37ddbc1  ``lane-signoff``    +109.3  0         +7.4     0         0    2,662 (58.0%)
top placement, plan     31b272f  ``top-place``       +90.8   0         -9.7     -         -    3,895 (estimate)
top global route, plan  31b272f  ``top-groute``      -       -         -        366,030   -    -
top global route, rev.  31b272f  ``top-groute``      -       -         -        66,842    -    -
top placement, field    1d150b8  ``top-place``       +76.0   0         -9.5     -         -    3,903 (estimate)
top global route        1d150b8  ``top-groute``      -474    -191,000  -        91        -    -
top clock tree          1d150b8  ``top-cts``         +32.2   0         +6.3     -         -    3,903 (estimate)
top clock tree, GR RC   1d150b8  ``top-cts-groute``  -410    -         -7       91        -    -
top clock tree, GR RC   4cf1a36  ``top-cts-groute``  -68.3   -479      +5.1     71        -    -
top clock tree, GR RC   37ddbc1  ``top-cts-groute``  -62.6   -96.6     +2.8     -         -    -
top routed, sign-off    219538b  ``top-signoff``     +84.7   0         +4.4     37        7    (34.1% own area)
top routed, stitched    f47a09d  ``top-final``       +22.4   0         +7.7     35        0    (34.5% own area)
top routed, ECO         c249800  ``top-final``       +11.0   0         +5.3     42        0    (34.5% own area)
top routed, run 7       24a16cf  ``top-final``       +13.1   0         +10.4    43        0    (34.4% own area)
lane whole sign-off     d25e221  ``lane-signoff``    +109.3  0         +7.4     -         0    2,662 (58.0%)
lane, make signoff      21c9af3  ``signoff``         +109.3  0         +7.4     -         0    2,662 (58.0%)
top, make signoff       21c9af3  ``signoff``         +15.6   0         +4.4     -         0    (54.6%)
lane, clock gates       014ec37  ``signoff``         +132.7  0         +6.5     -         0    2,242 (57.2%)
top, clock gates        014ec37  ``signoff``         +48.5   0         +10.0    -         0    (51.8%)
lane, release 1.2       1de547d  ``signoff``         +132.7  0         +6.5     -         0    2,242 (57.2%)
top, ECO 1              1de547d  ``signoff``         +47.2   0         +10.0    -         0    (51.8%)
lane, clean, exit 0     81ebb07  ``signoff``         +132.7  0         +6.5     -         0    2,242 (57.2%)
top, ECO 1, exit 0      81ebb07  ``signoff``         +47.2   0         +10.0    -         0    (51.8%)
lane, clean, exit 0     a782c40  ``signoff``         +132.7  0         +6.5     -         0    2,242 (57.2%)
top, ECO 1, exit 0      a782c40  ``signoff``         +47.2   0         +10.0    -         0    (51.8%)
lane, release bars      890b492  ``release``         +132.7  0         +6.5     -         0    2,242 (57.2%)
top, ECO 1, rel. bars   890b492  ``release``         +47.2   0         +10.0    -         0    (51.8%)
top spares, placement   83cee48  ``top-final``       +42.0   0         +9.9     -         0    678 cells out of reach
top spares, repair      9597cc2  ``top-final``       +47.2   0         +10.7    -         0    2 cells out of reach
lane spares, routed     06b201a  ``lane-final``      +132.2  0         +7.4     -         0    2,293 (59.4%)
lane spares, sign-off   06b201a  ``lane-signoff``    +134.6  0         +7.7     -         0    2,293 (59.4%)
top spares, routed      d7b74ca  ``top-final``       +11.0   0         +8.0     -         0    (52.1%)
top spares, sign-off    397f1fb  ``top-signoff``     +24.2   0         +7.5     -         0    (52.1%)
lane, clean, exit 2     397f1fb  ``signoff``         +134.6  0         +7.7     -         0    2,293 (59.4%)
top, clean, exit 2      397f1fb  ``signoff``         +24.2   0         +7.5     -         0    (52.1%)
lane, release bars      c10005f  ``release``         +134.6  0         +7.7     -         0    2,293 (59.4%)
top 1.4, routed         4568d35  ``top-final``       +31.6   0         +5.6     -         0    (52.1%)
lane, release 1.4       ef22f14  ``signoff``         +127.1  0         +8.5     -         0    2,297 (59.5%)
top, release 1.4        ef22f14  ``signoff``         +6.9    0         +4.4     -         0    (52.1%)
lane 1.4, release bars  9cd64b7  ``release``         +127.1  0         +8.5     -         0    2,297 (59.5%)
top 1.4, release bars   26757d8  ``release``         +6.9    0         +4.4     -         0    (52.1%)
lane 1.5, routed        bda5f3a  ``lane-final``      +103.9  0         +6.6     -         0    2,327 (59.4%)
top 1.5, routed         bda5f3a  ``top-final``       +28.5   0         +9.5     -         0    (51.1%)
lane, release 1.5       04bcb39  ``signoff``         +103.5  0         +6.6     -         0    2,294 (59.4%)
top, release 1.5        04bcb39  ``signoff``         +20.3   0         +8.1     -         0    (51.1%)
lane 1.5, release bars  194dedd  ``release``         +103.5  0         +6.6     -         0    2,294 (59.4%)
top 1.5, release bars   901c27f  ``release``         +20.3   0         +8.1     -         0    (51.1%)
======================  =======  ==================  ======  ========  =======  ========  ===  ================

The top's overflow counts tracks over 70% of their capacity, which is the
plan's routing rule for the column strip. The records below explain the
runs that changed the design.

* ``lane_first_synthesis.rst``: the deskew depth set from the first cell count.
* ``top_first_global_route.rst``: the strip's crossing into the memory field.
* ``top_memory_field.rst``: the field rebuilt around each lane's channel.
* ``bench_first_runs.rst``: what the first runs of the top-level testbench found.
* ``realignment.rst``: the fixes for a flush that ends between marker copies.
* ``top_scan_chains.rst``: the top's scan chains, its ECO and its rebuilds up to sign-off.
* ``sre_lane_signoff.rst``: the partition's whole sign-off run.
* ``sre_top_signoff.rst``: the top's whole sign-off runs.
* ``mutant_survivors.rst``: tests and written reasons for the surviving mutants.
* ``make_signoff.rst``: one ``make signoff`` of both levels from a clean checkout.
* ``power_recovery.rst``: the clock gates of release 1.1, their power, clocks and paths, and the clean ``make signoff`` of that release.
* ``releases.rst``: each release's section, newest first, with the tables that the README leaves out.
* ``eco1.rst``: functional ECO 1 on the routed release 1.1 top, its patch, frozen check and figures before and after.
* ``handoff_views.rst``: the SDC views written for one mode and corner, from sign-off's reference registers.
* ``spares.rst``: the spare cells of release 1.3, their figures and cost, the top's IR map and the metal-only trial.
* ``status_events.rst``: every event word compared with SRE Interface, the realignment cases that it and a partial marker slot found, and mutant 110.
* ``port_mends.rst``: release 1.4, four faults at the ports mended in the RTL and both levels laid out and signed off again.
* ``short_align.rst``: release 1.5, the elastic write side's deletions after a short align mended and both levels laid out and signed off again.
