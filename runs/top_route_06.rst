top_route_06: the top routed by make on the new partitions
===========================================================

``make gds-mau_stage abstract-mau_stage``, ``make gds-mau_hub
abstract-mau_hub`` and then ``make gds-mau_top abstract-mau_top`` ran from an
empty build folder with the scripts of commit 5c01e36, at the pinned thread
counts (stage 7, hub 6, top 14). The stage came out as the database of
signoff_stage_04, whose figures equal signoff_stage_03, and the top's global
route repeated top_route_03 exactly (no overflow, setup -78.0 ps at SS, hold
+27.6 ps at FF on global-route parasitics).

Route
-----

The M7 strips beside every partition's vertical edges now exist before the
first detailed route (top_route_05). The first pass converged to no
violation, so the second pass did not run::

   route: 20 strips blocked beside partition edges
   8578 527 264 12 7 7 1 1 1 1 1 1 1 2 0
   route: 0 violations after detailed route
   route: 0 nets violate the antenna rules

ECO
---

The ECO step measured the feeds on extracted parasitics and swapped 34 delay
stages between flavours. One stage moves 8.3/2.9 ps (SS/FF) when made slower
and 13.2/4.5 ps when made faster::

   eco: cfg_clk root -2 swaps, worst residual 94.8 ps
   eco: clk root +0 swaps, worst residual 25.0 ps
   eco: u_stage0/clk from the top's mean -18.2/+14.1 ps, after the swaps -8.5/+17.6 ps (SS/FF)
   eco: u_stage3/clk from the top's mean +15.2/+38.6 ps, after the swaps +2.9/+34.7 ps (SS/FF)
   eco: u_stage0/cfg_clk from the top's mean -111.0/-103.9 ps, after the swaps -102.3/-101.1 ps (SS/FF)

Every clk feed now lies within -8.5 and +17.6 ps of the top's mean flop
arrival, except S3 at FF (+34.7 ps). The cfg_clk feeds stay 17 to 102 ps
early, because the feeds have too few delay stages to swap and the top's own
cfg_clk flops spread 79 ps at SS.

The new setup section then found one endpoint and swapped nothing::

   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   eco: 0 cells swapped for setup

That endpoint is the hub's ``scan_in[33]`` from the top port ``scan_in[145]``
in functional mode. The 400 ps input budget is followed by the port buffer,
already a BUFx12f in SLVT, and 102.7 ps of wire with 309 ps of slew to the
hub's pin::

   400.00 1037.83 v input external delay
    20.31 1063.74 v input2175/Y (BUFx12f_ASAP7_75t_SL)
   102.71 1166.45 v u_hub/scan_in[33] (mau_hub)

A flavour swap cannot help there. The wire needs a repeater, which means
placing a cell and routing it again, or a written reason why the scan inputs
are not timed in functional mode. Neither is done.

Figures
-------

=====================================  ================  ================
figure (flow's own timing)             top_route_02      top_route_06
=====================================  ================  ================
setup WNS at SS, routed and extracted  -11.5 ps          -11.9 ps
hold WNS at SS, routed and extracted   n/a               +28.2 ps
hold WNS at FF, routed and extracted   -22.2 ps          +19.0 ps
setup WNS at FF                        n/a               +227.6 ps
router violations, antenna nets        0, 0              0, 0
top's clk flops, mean at SS            627.5 ps          595.0 ps
worst clk feed from the top's mean     +156 ps           +34.7 ps (FF)
=====================================  ================  ================

The hold miss of top_route_02 on the PHV inputs into the hub is gone, since
the feeds are balanced on extracted parasitics. Before the ECO the routed top
had hold +16.2 ps at FF and setup -11.9 ps at SS. The top has 12,610 routed
nets and the partitions' abstracts of this build. Sign-off of this database
is top_signoff_03.
