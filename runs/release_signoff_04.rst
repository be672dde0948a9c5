release_signoff_04: make signoff again from an empty build folder
=================================================================

The bench changed after release 1.1 (rider rounds, then a second rider pair
in commit cf007ed), and no flow input did. We ran the whole sign-off again
so that the release and its bench come from one commit: a fresh clone of
commit cf007ed with ``build/`` linked to an empty cache folder, and::

   SIGNOFF_JOBS=7 make -j2 signoff

The release runs (``--release``) were started beside it by a small waiting
script in the same checkout, each with its own ``--out``, as in
release_signoff_03. The bench, gate-level and mutant checks of
bench_*_16 to bench_*_19 and the top's second draw ran beside it at the
lowest priority, on the build of release_signoff_03.

Times
-----

=========================================  ===========  ==========
step                                       start        end
=========================================  ===========  ==========
stage, RTL to abstract (7 threads)         15:32        17:00
hub, RTL to abstract (6 threads)           15:32        17:30
top, floorplan to abstract (14 threads)    17:30        18:02
``make views``                             18:02        18:27
stage and hub sign-off, side by side       18:27        18:49
top sign-off (signoff_top_13)              18:49        19:47
own checks                                 19:47        20:20
=========================================  ===========  ==========

release_stage_05 and release_hub_06 ran side by side from 18:50 to 19:29,
and release_top_05 from 19:47, beside the own checks.

Results
-------

The flow repeated release_signoff_03 exactly at its pinned thread counts.
The final DEF of every level is byte for byte the same as that run's (the
GDS differ only in the time stamp of their header), and every sign-off
figure in the levels' reports is the same, except the run time of the RTL
simulation and the top's mutant share, which the rider rounds raised from
28 to 29 of 30. The ``record`` check passed on every level, since
``runs/signoff.csv`` already held these figures. The logs of every own check
are the same as those of own_checks_09, apart from a Verilator build time.

``make signoff`` ended with ``NOT SIGNED OFF`` and exit status 1, on the
top's two pending items and the channel check::

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   SIGNOFF PASS mau_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN mau_top (not signed off): 29 passed; open: goals, faults; not applicable: frozen, antenna, rebuilt

=========  =================  ==================  ===================================
level      run                verdict             open
=========  =================  ==================  ===================================
stage      signoff_stage_12   SIGNOFF PASS        none
hub        signoff_hub_14     SIGNOFF PASS        none
top        signoff_top_13     SIGNOFF OPEN        goals (die area 150,503 um2), faults
stage      release_stage_05   SIGNOFF PASS        none
hub        release_hub_06     SIGNOFF PASS        none
top        release_top_05     SIGNOFF FAIL        goals, faults (release bars)
=========  =================  ==================  ===================================

The flat timing (flat_timing_10) is the same as flat_timing_09::

   func_SS_setup_wns_ns 0.0058
   WORST func SS setup     +5.8 ps u_stage1/u_action_port.u_sram.u_macro/rd_out[8] -> u_stage1/g_lane[0].operand[35]_reg/D
   CROSSING func SS setup  1    +52.9 ps u_hub -> mau_top  u_hub/in_credit_reg/QN in_credit

The own checks (own_checks_10) pass but ``channels``, at 16.0 um for the
corner channel and 19.0 um for the right corridor::

   channels: 13 plain, 2 with a station
   CHECK FAIL

What was not run
----------------

``make model`` was not run again, since no model file changed after
release_signoff_03. The bench that the sign-off runs of this release used
is that of commit cf007ed. The later bench parts (commits 90ce9b7 to
f93aa7b) were run only on the build of release_signoff_03, whose netlists
this build repeats. ``make port-slack`` ran after ``make signoff``
(port_slack_10) and printed the same table as port_slack_09, so
``runs/port_slack_09.txt`` stands.
