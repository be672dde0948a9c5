partition_groute_02: global route without overflow in the stage
===============================================================

The first global route of the stage (partition_groute_01) overflowed 3,597
times, nearly all of it in the lower left quarter, beside and above the
action SRAM. The SRAM blocks M1 to M4 across a 47 um band of the 728 pin
slots, so the nets of about 300 slots on the left edge must either cross it
on M6 or jog up in the channel between the SRAM and the left edge. Binning
the router's congestion report by 10 um showed the overflow in that channel,
mostly vertical (M3 and M5), where the input registers of the band and the
jogging nets meet.

Each run below changed one thing from the one before it, all at 7 threads
with the same RTL. Global placement became routability-driven in the first
run (``flow/place.tcl``), and the router got 20 congestion iterations instead
of 3 (``flow/groute.tcl``).

======================================  ==========  ============  ============
stage run                               overflow    WNS before    WNS after
                                                    repair (ps)   repair (ps)
======================================  ==========  ============  ============
partition_groute_01 (channel 10.8 um)   3,597       -102          not run
channel 24 um, routability placement    3,369       -435          not run
ft_o without port buffers               947         -470          not run
channel 36 um                           0           -102          -61
feedthrough buffers fixed at ft_i       0           -196          -69
======================================  ==========  ============  ============

Without the output port buffers on ``ft_o``, 300 feedthrough cells left the
channel, and the overflow fell to 947, all of it still in the channel. At
36 um the channel took the jogs, and the route had no overflow. Setup was
then 61 ps short on a feedthrough bit::

     1   45.3  129.7  183.3  686.0 v ft_i_data[54] (in)
     1    5.6   44.6   95.9  781.9 v _49728_/Y (BUFx2_ASAP7_75t_L)
                44.8    1.5  783.4 v ft_o_data[54] (out)
                             -60.7   slack (VIOLATED)

Each feedthrough bit has one buffer from synthesis, and ``buffer_ports``
adds none at ``ft_i`` because the net feeds an output. Global placement left
that buffer anywhere on the straight run, here at the ``ft_o`` end, so the
port drove the whole run. ``flow/mau_stage.tcl`` now fixes each of these 646
buffers beside its ``ft_i`` pin while the global placer runs and releases it
for legalization. The worst path after repair is then in the flow filter, a
12-bit arrival compare against every entry, which ``repair_timing`` left at
-69 ps (TNS -0.72 ns, hold +8 ps at SS and -7 ps at FF)::

     3   26.4  188.0  168.7  446.0 v e0_side[106]_reg/QN (SDFHx2_ASAP7_75t_R)
    63   52.8   80.0   57.5  613.6 ^ place3344/Y (BUFx10_ASAP7_75t_L)
     ...
                15.1    0.1 1264.1 ^ u_flow_filter.far_hit_e1_reg/D (SDFHx1_ASAP7_75t_L)
                             -68.8   slack (VIOLATED)

The stage went on to detailed routing from this checkpoint.

Hub
---

The same placement and router settings took the hub from 623 overflows to
55. Repair then ran inside an incremental route, and ``global_route
-end_incremental`` spent over 25 minutes in layer assignment before it was
stopped (a stack trace showed ``FastRouteCore::layerAssignmentV4`` under
``GlobalRouter::endIncremental``). ``flow/groute.tcl`` now routes the whole
design again after each repair. The hub's repaired route has 121 overflows,
setup -187 ps and hold -16 ps at FF (444 hold buffers). The worst path starts
at a configuration select register whose QN drives 41.5 fF at a 283 ps slew,
under the library's 320 ps limit, so ``repair_design`` leaves it::

    11   41.5  283.4  118.9  479.6 ^ tag_select[35]_reg/QN (SDFHx2_ASAP7_75t_L)
     2    1.9  117.6  264.0  743.6 v _41627_/Y (INVx1_ASAP7_75t_R)
     ...
                            -187 ps   slack (VIOLATED)

The ECO step on the routed database (``flow/eco.tcl``) repairs with a 30%
slew margin for these nets.

Not done here
-------------

Neither partition meets setup at global route. The hub went to detailed
routing with 121 overflows and -187 ps, as a first full pass. The router's
congestion heat map could not be drawn from the saved database (the GUI's
heat map needs the router's data in the same session), so the congestion was
read from the report's coordinates.
