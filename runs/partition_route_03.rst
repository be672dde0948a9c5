partition_route_03: the hub's third pass, with its first pass's margins and the ECO
===================================================================================

After partition_route_02 the hub keeps the repair margins of its first pass
at global route (no slew margin, no setup margin, 6 ps of hold, set in
``flow/mau_hub.tcl``), and its setup is left to the ECO stage. It ran from
synthesis at 6 threads in 78 minutes, of which detailed route took 43.

Global route had 50 overflows before repair and 109 after (121 in the first
pass, 970 in the second), and the detailed router converged::

   20825 5246 4860 265 69 0

The ECO swapped 160 cells for setup and 9 launching flops for hold, all
within their outlines::

   [INFO RSZ-0051] Resized 160 instances: 0 up, 0 up match, 0 down, 160 VT
   eco: 0 swaps that changed a width taken back
   eco: 9 flops swapped to a slower flavour for hold

=====================================  ===================  ===================
figure (flow's own timing)             partition_route_01   partition_route_03
=====================================  ===================  ===================
global route overflow after repair     121                  109
setup WNS at SS, global route          -187 ps              -94 ps
detailed route violations, last        0                    0
setup WNS at SS, routed and extracted  -189 ps              -87 ps
same after the ECO                     (no ECO)             +5 ps
hold WNS at FF, after the ECO          -18 ps               -3 ps
port registers, worst from the mean    86 ps                31.7 ps
clk skew of the flops at SS            133 ps               62 ps
=====================================  ===================  ===================

Setup at global route is better than in the first pass with the same
margins. The clock tree differs (leaf clusters of 16 flops over 30 um), and
the routed flops' skew at SS came out at 62 ps against 133 ps, which probably
accounts for most of it. This was not analysed further. The sign-off run of this hub is
signoff_hub_03. It came too late for the top of this landing, which still
carries the hub of partition_route_01 (top_route_02).
