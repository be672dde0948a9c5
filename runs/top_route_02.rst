top_route_02: the top on the new stage, to GDS and abstract
===========================================================

``make gds-mau_top abstract-mau_top`` took the top from synthesis to its
merged GDS and its own abstract in 32 minutes at 6 threads, with the fixes of
top_signoff_01 and the views and GDS of the stage of partition_route_02 after
its ECO. The hub's hub views and GDS were those of partition_route_01,
because the hub's second pass did not route (partition_route_02). The run
used ``TOP_BUILD=build/mau_top_fb`` with ``HUB_VIEWS`` and ``HUB_GDS``
pointing at a copy of that hub's files.

Global route had no overflow before or after repair, which put in 242
buffers on 202 nets for slew and 902 hold buffers. Detailed route took 20
minutes (10.8 GB at its peak) and ended with no violation::

   2990 442 224 52 9 9 7 5 3 3 3 3 3 3 4 2 2 2 2 2 2 2 2 1 0

=====================================  ================  ================
figure                                 top_route_01      top_route_02
=====================================  ================  ================
setup WNS at SS, global route          +16.3 ps          +3.2 ps
hold WNS at FF, global route           +22.3 ps          +29.8 ps
setup WNS at SS, routed and extracted  +41.7 ps          -11.5 ps
hold WNS at FF, routed and extracted   +1.2 ps           -22.2 ps (TNS -4.09 ns)
top's clk flops, mean at SS            695.2 ps          627.5 ps
partitions' clk flops from that mean   -61 to +72 ps     +40 to +156 ps
=====================================  ================  ================

The figures are the flow's own timing on the partitions' views. The hold
misses are the PHV inputs into the hub, and the setup miss the hub's scan
output 113 in functional mode. Both follow from the clock balance: the tree
step moves the hub's feed by four stages towards equal setup slack on its two
sides (``u_hub/clk setup -24.9 ps in, 173.3 ps out, +4 stages``), and once
routed every partition came out 40 to 156 ps after the top's own flops,
which the tree with 50 um clock wires made faster than in top_route_01.
Hold was met by 29.8 ps at global route and lost 52 ps to that drift.

Not done here: a second balance of the feeds on global-route or extracted
parasitics, which the drift asks for.
