release_signoff_01: one make signoff from a clean checkout
==========================================================

We cloned commit b7a9393 into an empty folder, linked its ``build/`` to an
empty cache folder and ran::

   SIGNOFF_JOBS=7 make -j2 signoff

on the 15-core machine. This is the first time the whole chain ran as one
command: synthesis, floorplan, placement, clock tree, global and detailed
route, the swap ECO and the routed hold ECO of both partitions, their GDS
and abstracts, the top to GDS, ``make views``, ``signoff run`` on every
level, and the own checks. ``make views`` wrote 88 files and their manifest
to ``build/handoff``, and the manifest found ``doc/pin_orders.rst`` equal to
this build's pin orders. The release runs (``--release``) were started by
hand on the same build, each with its own ``--out``, once the partitions'
ordinary runs had ended.

Times
-----

=====================================  ===========  ==========
step                                   start        end
=====================================  ===========  ==========
stage, RTL to abstract (7 threads)     15:32        16:31
hub, RTL to abstract (6 threads)       15:32        17:09
top, floorplan to abstract (14)        17:09        17:35
``make views``                         17:35        17:57
stage and hub sign-off, side by side   17:57        18:17
top sign-off                           18:17        19:17
own checks                             19:17        19:45
=====================================  ===========  ==========

The stage and hub release runs went beside the top's sign-off (18:17 to
18:47), and the top's release run beside the top's sign-off and the own
checks (18:51 to 19:33). The top's synthesis ran at the start, beside the
partitions.

Repeatability
-------------

Every database of this run is byte-identical to the one of the working
build made step by step before it: ``1_synth.v``, ``4_place.odb``,
``5_cts.odb`` and ``final.odb`` of both partitions (partition_route_08),
their Liberty views, and the top's ``final.odb`` (top_route_11). The top's
SPEF differs only in its ``*DATE`` line. The flow therefore repeats exactly
at its pinned thread counts, and the runs signoff_stage_08 and
signoff_hub_10 on the working build gave the same figures as the runs
below.

Results
-------

=========  =================  ================  ======================================
level      run                verdict           open
=========  =================  ================  ======================================
stage      signoff_stage_09   SIGNOFF OPEN      clocks (63.2 ps at TT), electrical
                                                (42 slew pins, worst 351 ps)
hub        signoff_hub_11     SIGNOFF OPEN      electrical (97 slew pins, worst 659 ps)
top        signoff_top_09     SIGNOFF OPEN      levels, goals (die area 150,503 um2),
                                                faults (channel fault not judged)
stage      release_stage_02   SIGNOFF FAIL      the same two checks under the release bars
hub        release_hub_02     SIGNOFF FAIL      the same check under the release bars
top        release_top_02     SIGNOFF FAIL      levels, goals, faults under the release bars
=========  =================  ================  ======================================

========  =======  ========  ==========  ========  ==========
level     setup    hold      clock slew  IR drop   power (TT)
========  =======  ========  ==========  ========  ==========
stage     +5.0 ps  +2.4 ps   63.2 ps     0.96%     39.4 mW
hub       +5.1 ps  +0.03 ps  45.6 ps     0.52%     23.7 mW
top       +3.2 ps  +12.1 ps  55.0 ps     1.71%     3.6 mW own
========  =======  ========  ==========  ========  ==========

The own checks (own_checks_07) pass the floorplan checks of both
partitions, the four-state simulation, the scan shift simulation of every
chain at every level, the SLVT share (5.01%), the summed IR drop (2.67% VDD,
2.14% VSS) and the clock balance
across levels (52 of 52 boundaries, figures as in own_checks_06). Two fail:

* ``channels``: the corner channel between S0 and S1 at 16.0 um and the
  right corridor at 19.0 um, against 12 um, as in own_checks_06.
* ``flat-timing`` (flat_timing_07): setup -22.1 ps at SS in ``func`` on
  ``scan_in[146]`` into ``u_hub/u_queue.head_side[18]_reg/SI``, as in
  flat_timing_06. Flat hold now passes in both modes (+0.0 ps at FF inside
  the hub, +1.5 ps at the worst level boundary), where flat_timing_06 read
  -1.6 ps on the hub's scan connections that the routed hold ECO has since
  repaired.

::

   func_SS_setup_wns_ns -0.0221
   WORST func SS setup    -22.1 ps scan_in[146] -> u_hub/u_queue.head_side[18]_reg/SI
   func_FF_hold_wns_ns 0.0000
   WORST func FF hold     +0.0 ps u_hub/candidate_tag[761]_reg/QN -> u_hub/candidate_tag[647]_reg/SI
   CROSSING func FF hold  1     +1.5 ps mau_top -> u_stage3  scan_in[86] u_stage3/e0_data[160]_reg/SI

``make signoff`` ended with ``NOT SIGNED OFF`` and exit status 1, as it
must while any level or own check fails.

What was not run
----------------

``make model`` (outside CI and outside ``make signoff``) was not run on
this build. CI (``.ci/run`` with an empty ``HOME``, in a fresh clone of
commit 50f7827, whose changes after b7a9393 are records and documents)
passed in 11 minutes. ``make port-slack`` is not part of ``make signoff``,
so it was run by hand in the same checkout afterwards
(``runs/port_slack_07.txt``). It passed and gave the same table as on the
working build.
