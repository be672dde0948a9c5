release_signoff_02: make signoff with the routed slew ECO
=========================================================

The build cache of release_signoff_01 was gone at the start of this run,
so every level had to be built again. We cloned commit 3a90912 into an
empty folder, linked its ``build/`` to an empty cache folder and built both
partitions (``make -j2 gds-mau_stage gds-mau_hub abstract-mau_stage
abstract-mau_hub``) while the slew ECO of partition_eco_04 was written and
tried on a copy of the stage's ``8_eco.odb``. At 22:32 that make was
stopped during the hub's routed ECO. We then pulled commit 83086c8, whose
only flow change is ``flow/eco_route.tcl``, and ran::

   SIGNOFF_JOBS=7 make -j2 signoff

The content stamps found every input of the steps up to ``8_eco.odb``
unchanged, so the run went on from the routed ECO of both partitions: the
ECO, final files, GDS and abstracts of both partitions, the whole top,
``make views``, ``signoff run`` on every level and the own checks. Before
the ordinary sign-off runs began we pulled commit 0fbd62f, which only takes
the hub's slew row and the top's levels row out of ``signoff/pending``.
The release runs (``--release``) were started by hand in the same checkout,
each with its own ``--out``.

This is not one ``make signoff`` from an empty build folder, as
release_signoff_01 was. Every step before the routed ECO was built in this
checkout from an empty folder with inputs equal, by content, to those of
commit 83086c8, and release_signoff_01 showed that the flow repeats exactly
at its pinned thread counts. Its ``8_eco.odb`` files match that earlier
build in every reported figure (stage setup +5 ps and hold +2 ps at the
ECO's extraction, 42 slew pins at SS; hub +4 ps, -2 ps, 97 slew pins).

Times
-----

=========================================  ===========  ==========
step                                       start        end
=========================================  ===========  ==========
stage, RTL to routed swap ECO (7 threads)  20:50        21:54
hub, RTL to routed swap ECO (6 threads)    20:50        22:15
stage, routed slew ECO to abstract         22:33        22:49
hub, routed slew ECO to abstract           22:33        23:00
top, floorplan to abstract (14 threads)    23:00        23:34
``make views``                             23:34        23:55
stage and hub sign-off, side by side       23:55        00:12
top sign-off (signoff_top_10)              00:12        01:01
own checks                                 01:01        01:32
=========================================  ===========  ==========

The top's synthesis ran at the start of the make, beside the partitions.
release_stage_03 ran from 22:53 to 23:09, release_hub_03 from 23:12 to
23:28 and release_hub_04 from 23:30 to 23:43, beside the other steps.
signoff_top_11 and release_top_03 ran side by side from 01:02 to
01:58, beside the own checks.

Results
-------

=========  =================  ==================  ===================================
level      run                verdict             open
=========  =================  ==================  ===================================
stage      signoff_stage_10   SIGNOFF PASS        none
hub        signoff_hub_12     SIGNOFF PASS        none
top        signoff_top_10     SIGNOFF FAIL        record (setup slack +25.0 ps against
                                                  the recorded +3.2 ps); goals, faults
top        signoff_top_11     SIGNOFF OPEN        goals (die area 150,503 um2), faults
stage      release_stage_03   SIGNOFF PASS        none
hub        release_hub_03     SIGNOFF FAIL        the stale pending row of the hub's
                                                  slew, under which nothing failed
hub        release_hub_04     SIGNOFF PASS        none
top        release_top_03     SIGNOFF FAIL        goals, faults under the release bars
=========  =================  ==================  ===================================

``make signoff`` ended with ``NOT SIGNED OFF`` and exit status 1. The top's
``record`` check compares the run's main figures with ``runs/signoff.csv``,
which still held the figures of release_signoff_01, and the top's setup
slack had moved from +3.2 to +25.0 ps (its worst path is still
``scan_in[146]`` into the hub). The file now holds this build's figures for
every level, and signoff_top_11 and release_top_03 ran on the same build
after that change, each with its own ``--out``. The first release run of
the top, started at 00:20 with the old record, was stopped at 01:02.

========  ========  ========  ==========  ========  ==========
level     setup     hold      clock slew  IR drop   power (TT)
========  ========  ========  ==========  ========  ==========
stage     +5.1 ps   +2.4 ps   47.0 ps     0.96%     39.4 mW
hub       +5.7 ps   +0.05 ps  45.5 ps     0.52%     23.7 mW
top       +25.0 ps  +14.3 ps  54.2 ps     1.71%     3.6 mW own
========  ========  ========  ==========  ========  ==========

The own checks (own_checks_08) pass the floorplan checks of both
partitions, the four-state simulation, the scan shift simulation of every
chain at every level (41,551 flops), the SLVT share (5.02%), the summed IR
drop (2.67% VDD, 2.14% VSS) and the clock balance across levels (52 of 52
boundaries). Two fail:

* ``channels``: the corner channel at 16.0 um and the right corridor at
  19.0 um, against 12 um, as before.
* ``flat-timing`` (flat_timing_08): setup -12.9 ps at SS in ``func`` on
  ``scan_in[146]`` into ``u_hub/u_queue.head_side[18]_reg/SI``, against
  -22.1 ps in flat_timing_07. Flat hold passes in both modes (+0.1 ps at FF
  inside the hub).

::

   func_SS_setup_wns_ns -0.0129
   WORST func SS setup    -12.9 ps scan_in[146] -> u_hub/u_queue.head_side[18]_reg/SI
   func_FF_hold_wns_ns 0.0001
   WORST func FF hold     +0.1 ps u_hub/candidate_tag[761]_reg/QN -> u_hub/candidate_tag[647]_reg/SI
   CROSSING func SS setup  2    +22.7 ps mau_top -> u_hub  scan_in[149] u_hub/u_queue.stale_queued[17]_reg/SI

What was not run
----------------

``make model`` was not run on this build. ``make port-slack`` was not run,
so ``runs/port_slack_07.txt`` and the budget tables still give the port
slack of flat_timing_07. CI (``.ci/run`` with an empty ``HOME``, in a fresh
clone of commit 32eb4a6, whose flow inputs equal 83086c8's) passed in 25
minutes, slowed by the top's sign-off runs beside it.
