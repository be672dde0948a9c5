top_route_03: the top on the new partitions, stopped at detailed route
======================================================================

``make gds-mau_top abstract-mau_top`` (8 threads) took the top from its
floorplan on the views of partition_eco_02 (stage and hub), with the tree
step of commit 20dead1: delay stages in BUFx4f, the clk feeds aimed 45 ps
ahead of the top's flops to allow for the drift that top_route_02 measured,
and no feed moved for setup. The top's ECO stage (balance by flavour swaps on
extracted parasitics) comes after detailed route and did not run.

The tree step balanced every feed within half a stage of its target. The
root of the top's own clk tree took 14 BUFx4f stages of 16.8 ps each::

   partition u_hub/clk     clk SS  from_top_mean_ps -44.7   FF -4.9
   partition u_stage0/clk  clk SS  from_top_mean_ps -45.6   FF -3.0
   partition u_stage3/clk  clk SS  from_top_mean_ps -42.5   FF -1.4

Global route had no overflow before or after repair, which put in 234 slew
buffers and 1,211 hold buffers:

=====================================  ================  ================
figure (global route parasitics)       before repair     after repair
=====================================  ================  ================
setup WNS at SS                        -252.8 ps         -78.0 ps
hold WNS at FF                         -176.0 ps         +27.6 ps
=====================================  ================  ================

The setup miss left is the functional-mode budget of the scan inputs into
the hub (400 ps of input delay, then 112 ps of wire from the port buffer to
``u_hub/scan_in[33]`` with 337 ps of slew), made worse by the hub's feed
being set 45 ps early.

Detailed route converged to one violation::

   2792 479 281 59 11 11 7 4 4 4 4 2 2 2 2 2 4 3 3 3 2 2 2 2 2 2 1 1 1 1 1

   violation type: Short
       srcs: inst:u_stage0 net:link_side\[5\]
       bbox = (303.8610, 164.4160) - (303.9120, 164.4480) on Layer M6

The marker lies 0.05 um inside S0, whose right edge is at x = 303.912 um, on
the net from the hub's ``link_o_side[5]`` up the corner channel to S0's
``ft_i_side[5]``. The second pass of ``flow/top_route.tcl``, which removes
the named nets' wires and routes again, ended with this short and a second
one 40 um higher (204.864 um) on the same net and edge, so the step stopped.
A second try blocked M5 and M7 in a 0.3 um strip outside S0's edge around
each marker before the second pass, and ended with the same two shorts: the
via that makes them sits on an M7 track on the edge itself, which the strip
did not cover. With M7 blocked on both sides of the edge, the second pass run
by hand on the failed database (``7_route.failed.odb``) routed to 0
violations::

   245 237 237 159 122 109 55 39 39 0

That version of ``flow/top_route.tcl`` (commit be0aabe) was then rebuilt by
make in top_route_04.
