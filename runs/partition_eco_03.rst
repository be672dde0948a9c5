partition_eco_03: routed ECO trials for slew and hold, and three placement and tree trials
==========================================================================================

Scratch runs on the databases of partition_route_06 (scripts of 04bf3c3 with the changes named
below), at 3 or 4 threads each, outside build/. None of them produced a database that was kept.
They decided the routed ECO stage of commit 2a5737e and the settings left unchanged in it.

Routed ECO with slew and hold repair
------------------------------------

The swap ECO keeps every wire, so the slew misses of signoff_stage_07 (42 pins, 41 of them behind
one BUFx10 with 107 loads) and signoff_hub_08 (97 pins) and the hub's three hold misses on scan
connections stayed. The trial step read its own extraction of ``8_eco.odb``, ran
``repair_design -slew_margin 20`` and ``repair_timing -hold -hold_margin 3``, locked every
unchanged cell around ``detailed_placement``, took up the wires of every net of a new or moved
cell, and routed the level again from its guides. The slack it read before the repair equalled
sign-off's (hub setup +4 ps at SS, hold -2 ps at FF, 97 slew pins at SS; stage +5 ps, +2 ps, 42).

::

    hub:   [INFO RSZ-0038] Inserted 104 buffers in 104 nets.
           [INFO RSZ-0032] Inserted 30 hold buffers.
           eco_route: 154 new or resized cells, 326 nets to route again, 192 wires taken up
           eco_route: 0 violations after detailed route      (22 min 52 s at 4 threads)
    stage: [INFO RSZ-0038] Inserted 48 buffers in 50 nets.
           [INFO RSZ-0032] Inserted 2 hold buffers.
           16th optimization iteration, 1,147 violations     (stopped)

The detailed router routes the whole level again from its first pass (13,713 violations after
the stage's 0th iteration), so the step costs about as much as the route step itself.

======================  ==============  =====================
hub, extracted (final)  before (route)  after routed ECO
======================  ==============  =====================
setup WNS at SS         +4 ps           -235 ps
hold WNS at FF          -2 ps           +2 ps
slew pins               119 lines       18 lines
======================  ==============  =====================

The setup loss comes from the slew buffers, not the hold cells. The worst path
(``u_buffer.data_index[1]_reg`` to ``link_o_data[233]_reg``) now passes two new BUFx2 repeaters
(``wire17075``, ``wire17040``), and the gates in front of them (an OR3x1 and an AO21x1) drive
29.6 and 35.7 fF of rerouted wire at 357 and 573 ps. The repair placed each repeater part way
along a long wire, left the weak gate with the first stretch, and saw only estimates for it.
The stage's route did not converge and was stopped.

Fix that followed: the routed ECO stage repairs hold only, and only on a level whose worst hold
slack is negative, since any new cell costs a route of the whole level. Slew stays pending.

Placement and clock tree trials, judged at global route
-------------------------------------------------------

=========================================  =====================  =====================
trial                                      reference              trial
=========================================  =====================  =====================
fanout limit 32, stage                     overflow 0, -51 ps     overflow 33, -37 ps
fanout limit 32, hub                       overflow 29 (repair),  overflow 138 (repair),
                                           124 slew repairs       387 slew repairs,
                                                                  546 buffers
stage leaves of 12 flops over 20 um        overflow 0, -51 ps     overflow 3, -59 ps
hub ``scan_in`` minimum 30 ps (was 0)      overflow 41, -44 ps,   overflow 55, -120 ps,
                                           353 hold buffers       214 hold buffers
=========================================  =====================  =====================

Setup is the WNS at SS after the global-route repair. The fanout limit (``set_max_fanout 32``
at placement, tree and global route) splits the stage's 107-load net at its cause, but it made
the already crowded hub overflow over four times as much, so it was taken out.

Smaller leaves in the stage were meant for its clock slew (one gated leaf of 16 flops over
20 x 16.5 um, 63.2 ps at TT). The trial cost 8 ps of setup and 3 overflows at global route, and it
was not routed: a change of the tree script reruns both partitions from the tree, which did not
fit in the session beside the sign-off runs. The item stays pending with this trial.

A scan input minimum of 30 ps in the hub (the top's run down from its top edge took 67 ps at FF
in flat_timing_06) was meant for the flat setup miss on ``scan_in[146]``. The placement came out
identical, the tree step added 27 fewer hold buffers and the global route 139 fewer, but setup at
global route fell from -44 to -120 ps on the queue's fetch path (``u_queue.fetch_valid_reg`` to
``u_queue.head_data[403]_reg``), which the change does not touch. The route's repair is that
sensitive to a small change, and the hub's route then had to reach +0 ps from -120, so the change
was not adopted. flat_timing stays pending.

Not checked: none of the trials reached sign-off, and the global-route figures are estimates.
