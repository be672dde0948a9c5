release_signoff_03: make signoff from an empty build folder
===========================================================

This build carries the two flow fixes of partition_route_07 (a clock tree
branch whose buffers span more than 100 um is split, and the routed ECO
gives a far feeder of a copied driver its strongest size). The databases
of that run were lost with its machine, so this one starts from nothing: a
fresh clone of commit bbf7645, whose flow inputs equal 2575305's, with
``build/`` linked to an empty cache folder, and::

   SIGNOFF_JOBS=7 make -j2 signoff

The release runs (``--release``) were started beside it by a small waiting
script in the same checkout, each with its own ``--out``, once the ordinary
run of the same level had ended. ``make port-slack`` ran after ``make
signoff``.

The flow repeated the figures of partition_route_07 exactly at its pinned
thread counts: the hub's global route at -122 ps and overflow 29, its
final step at +5 ps setup, the stage's at +5 ps and +2 ps, and every
figure of the partitions' sign-off equal to what ``runs/signoff.csv``
holds, so the ``record`` check passed on both.

Times
-----

=========================================  ===========  ==========
step                                       start        end
=========================================  ===========  ==========
stage, RTL to abstract (7 threads)         05:58        07:23
hub, RTL to abstract (6 threads)           05:58        07:52
top, floorplan to abstract (14 threads)    07:52        08:17
``make views``                             08:17        08:35
stage and hub sign-off, side by side       08:35        08:52
top sign-off (signoff_top_12)              08:52        09:35
own checks                                 09:35        10:02
=========================================  ===========  ==========

CI (``.ci/run`` with an empty ``HOME``, in another fresh clone of the same
commit) ran at the lowest priority beside the partitions' build and passed
in 14 minutes.

release_stage_04 and release_hub_05 ran side by side from 08:52 to 09:16
(4 jobs each), beside the top's sign-off, and release_top_04 from 09:35
to 10:23 (6 jobs), beside the own checks and ``make port-slack``.

Results
-------

=========  =================  ==================  ===================================
level      run                verdict             open
=========  =================  ==================  ===================================
stage      signoff_stage_11   SIGNOFF PASS        none
hub        signoff_hub_13     SIGNOFF PASS        none
top        signoff_top_12     SIGNOFF OPEN        goals (die area 150,503 um2), faults
stage      release_stage_04   SIGNOFF PASS        none
hub        release_hub_05     SIGNOFF PASS        none
top        release_top_04     SIGNOFF FAIL        goals, faults under the release bars
=========  =================  ==================  ===================================

``make signoff`` ended with ``NOT SIGNED OFF`` and exit status 1, on the
top's two pending items and the channel check::

   SIGNOFF PASS mau_stage: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
   SIGNOFF PASS mau_hub: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF OPEN mau_top (not signed off): 29 passed; open: goals, faults; not applicable: frozen, antenna, rebuilt

========  ========  ========  ==========  ========  ==========
level     setup     hold      clock slew  IR drop   power (TT)
========  ========  ========  ==========  ========  ==========
stage     +5.1 ps   +2.4 ps   47.0 ps     0.96%     39.4 mW
hub       +5.1 ps   +0.4 ps   48.2 ps     0.51%     23.7 mW
top       +72.9 ps  +0.2 ps   53.6 ps     1.71%     3.5 mW own
========  ========  ========  ==========  ========  ==========

Setup is at SS and hold at FF, the worst of both modes. Against release
1.0 (release_signoff_02) the stage is unchanged, the hub's setup moved from
+5.7 to +5.1 ps and its clock slew from 45.5 to 48.2 ps, and the top's
setup rose from +25.0 to +72.9 ps: its worst path was ``scan_in[146]``
into the hub, whose scan input carried 332 ps of hold cells, and is now
``scan_in[0]`` into S0. The top's hold fell from +14.3 to +0.2 ps at FF,
on ``cfg_in_valid`` into the configuration ring's first register.

The own checks (own_checks_09) pass the floorplan checks of both
partitions, the four-state simulation, the scan shift simulation of every
chain at every level (41,551 flops), the SLVT share (5.07%), the summed IR
drop (2.67% VDD, 2.14% VSS), the flat timing and the clock balance across
levels (52 of 52 boundaries). Only ``channels`` fails, at 16.0 um for the
corner channel and 19.0 um for the right corridor, as before.

The flat timing (flat_timing_09) now passes in both modes::

   func_SS_setup_wns_ns 0.0058
   WORST func SS setup     +5.8 ps u_stage1/u_action_port.u_sram.u_macro/rd_out[8] -> u_stage1/g_lane[0].operand[35]_reg/D
   func_FF_hold_wns_ns 0.0004
   WORST func FF hold     +0.4 ps u_hub/u_queue.stale_data[91]_reg/QN -> u_hub/u_queue.stale_data[88]_reg/SI
   CROSSING func SS setup  1    +52.9 ps u_hub -> mau_top  u_hub/in_credit_reg/QN in_credit
   CROSSING func SS hold  1    +29.9 ps mau_top -> u_hub  in_phv_valid u_hub/input_valid_reg/D

=========================================  ===================  ===================
flat timing, ``func``                      release_signoff_02   release_signoff_03
=========================================  ===================  ===================
setup WNS at SS                            -12.9 ps             +5.8 ps
hold WNS at FF                             +0.1 ps              +0.4 ps
spread of mean ``clk`` arrivals, SS / FF   69.9 / 49.6 ps       24.9 / 29.7 ps
=========================================  ===================  ===================

The worst setup path now lies inside S1, which its own sign-off also
times (+5.1 ps in signoff_stage_11, with the partition's own budget at the
ports). The spread of the levels' clock arrivals fell because the top was
rebuilt on the hub's new timing views: its feeds to the stages are about
50 ps shorter at SS than before.

What was not run
----------------

``make model`` does not depend on the build. It ran after it in the same
checkout (11:04 to 11:09 for the part that ``make -k -j3 model`` finished,
after a plain ``make model`` from 10:25 had stopped at ``message_protocol``):
8 of 9 configurations pass, the 14 counterexample runs each find their
error, and ``message_protocol`` stops on its bound, the listed miss::

   FAIL message_protocol: The following is the error trace for the error: replay bound exceeded
   PASS message_protocol_seven: 33174240 states, 110410159 rules fired in 182s.

No detailed look was taken at why the top's feeds to the stages became
shorter. The figures above are what the clock balance check printed.
The release runs read ``signoff/pending`` of commit bbf7645, which still
held the flat timing row. That row was taken out after this run (the flat
timing passes), and the other three rows only name this build's runs now.
CI ran on commit bbf7645 only.
