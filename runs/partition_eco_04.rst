partition_eco_04: slew repair by driver in the routed ECO
=========================================================

The partitions' last sign-off misses were slew on a few extracted nets
(stage 42 pins, hub 97) and one clock leaf of the stage at 63.2 ps at TT
(signoff_stage_09, signoff_hub_11). Every earlier attempt changed the
placement or the tree, or let ``repair_design`` buffer the routed design,
and each one either moved the congestion or lost setup (partition_eco_03).
This run changes only the driver of each failing net, in the routed ECO
step (``flow/eco_route.tcl``, commit 83086c8), on the extracted parasitics
of the swapped database.

Cause
-----

We read the routed nets with the extraction of the ECO step. Every slew
miss sits on a net that the placement repair buffered against estimated
wires:

================================  ==========  ==========================================
net (driver)                      worst       what the routed net is
================================  ==========  ==========================================
stage ``net3246`` (BUFx10)        365 ps FF   107 AO21 select inputs spread over the
                                              stage; 41 of the 42 slew pins
stage ``net3149`` (BUFx2)         348 ps      one long two-pin wire
hub ``net4521`` (BUFx2)           659 ps      96 um from driver to load
hub ``net4564`` (BUFx2)           625 ps      88 um
hub ``net6028``, ``net6154``      548, 424    54 and 55 um, behind BUFx2
hub ``net5695`` (BUFx6f)          352 ps      135 loads
hub three more nets               337-449     a BUFx2 with 8 loads, a BUFx2, an INVx1
================================  ==========  ==========================================

The stage's clock leaf (``clknet_1_0__leaf_u_config.g_bank[1].g_word[1].
u_hash.gated_clk``, a BUFx24 with 16 flops of the hash configuration over
20 x 16.5 um) was routed with 38.7 um on M3, 26.6 um on M4 and 5.9 um on
M2, through 17 V1, 28 V2 and 17 V3 cuts. Its sinks read 12 to 63 ps at TT,
eleven of the sixteen over 40 ps, so the whole net is slow, not one branch.
The next worst flop leaf of the stage read 47.0 ps at TT and 49.7 ps at SS.

Fix
---

For each net that misses 320 ps at SS or FF, the step tries the stronger
sizes of the driver's own cell and flavour, weakest first, with the routed
wire's parasitics kept, and takes the first that brings every load to
290 ps. Where no size does, a buffer or inverter with five pins or more gets
a copy, fed from its own input net, which takes the half of the loads on the
far side of their spread and stands at their centre. A net with fewer loads
gets a BUFx4f repeater half way to its loads, and a BUFx2 or BUFx3 driver
takes BUFx4f as well. A clock net with four flops or more whose sinks read
over 56 ps at SS or FF is split the same way. The hold repair then runs on
the result, the new cells are legalized with every other cell locked, and
the level is routed again from its guides.

::

    stage: eco_route: place3251 drives net3246 at 365 ps, 54 of its 107 loads moved to a copy
           eco_route: place3154 drives net3149 at 348 ps, now BUFx4_ASAP7_75t_SL at 290 ps
           eco_route: clock leaf clknet_1_0__leaf_...u_hash.gated_clk of clkbuf_1_0__f_... at 64.5 ps,
                      8 of its 16 sinks moved to a copy
           [INFO RSZ-0032] Inserted 2 hold buffers.
           eco_route: 5 new or resized cells, 11 nets to route again, 7 wires taken up
           eco_route: 0 violations after detailed route          (8 min 54 s at 7 threads)
    hub:   eco_route: place4522 drives net4521 at 659 ps, repeated half way along its 96.1 um
           eco_route: place5696 drives net5695 at 352 ps, 67 of its 135 loads moved to a copy
           eco_route: 2 drivers resized, 2 signal and 0 clock drivers copied, 4 repeaters,
                      0 nets left for slew
           [INFO RSZ-0032] Inserted 3 hold buffers.
           eco_route: 15 new or resized cells, 28 nets to route again, 19 wires taken up
           eco_route: 0 violations after detailed route          (15 min 13 s at 6 threads)

The hold cells follow from the change. In the stage, eight flops of the
split leaf now take their clock earlier, and a scan connection out of them
(``key_select[15]_reg/SI``) read -5.0 ps at FF before the hold repair and
+2.4 ps after. The hub's three hold cells sit on scan connections of its
tag registers (-1.6 ps before, +0.03 ps after).

A scratch run of the first version of the step (slow corner only, no
repeaters, clock target 52 ps) on a copy of the stage's ``8_eco.odb`` gave
the same edits and a routed database byte-identical to the build's. Its hub
version split a queue row leaf at 52.8 ps that sign-off passes, which is why
the clock target became 56 ps, 4 ps under the limit.

Results
-------

The flow's final step reads the level's own extraction, within 0.5 ps of
sign-off's.

==========================  ===================  ===================
stage                       before (route_08)    after
==========================  ===================  ===================
setup WNS, SS               +5.0 ps              +5.1 ps
hold WNS, FF                +2.4 ps              +2.4 ps
slew pins over 320 ps       42 (worst 351 ps)    0
clock slew at TT            63.2 ps              47.0 ps
sign-off                    signoff_stage_09     release_stage_03:
                            OPEN                 SIGNOFF PASS
==========================  ===================  ===================

==========================  ===================  ===================
hub, ECO step's extraction  before (8_eco)       after (final step)
==========================  ===================  ===================
setup WNS, SS               +4 ps                +4 ps
hold WNS, FF                -2 ps                +0.0 ps
slew pins, SS and FF        97 and 115           0 and 0
==========================  ===================  ===================

Not checked here: the hub's sign-off figures are in release_signoff_02. The
copies and repeaters were placed by rule, not by a timing-driven search, so
they rest on the routed result above and on sign-off.
