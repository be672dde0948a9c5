top_channels_01: plain channels of 12 um, three attempts and the narrowest widths that route
============================================================================================

The specification allows 12 um for a plain channel. The top came into this run
with a corner channel of 22 um, a right corridor of 26 um and bands of 13.5 um
along the top and bottom edges. Both vertical channels carry a whole bus that
turns onto partition pins on M4 and M6: the entry link (651 wires) up the
corner channel into S0's right edge, and the S2 to S3 PHV with the ring (735
wires) down the corridor. In a global route of the 22 and 26 um floorplan
without overflow, 845 vertical route guides crossed the corridor at the height
of the middle channel and 713 crossed the corner channel, on M3, M5 and M7
together. A 12 um channel has 333 M3, 250 M5 and 187 M7 tracks, 770 in all,
before the router's 20% reserve and the top's M7 straps.

Every attempt was judged by the flow's own global route (``flow/top_groute.tcl``
settings, 30 congestion iterations) on a placed and clock-tree-built top in a
scratch folder, with the corner channel and the corridor at 11.5 um (11.502 um
once the partitions sit on the top's tracks). The outline then shrinks to
533.5 x 266.8 um and the bands to 6.4 and 6.5 um.

Attempt 1: layer assignment and the router's reserve
----------------------------------------------------

In the 22 and 26 um route, the overflow of the earlier runs had sat on M5 to
M7 while M3 carried almost nothing. At 11.5 um the router again left M3 at 2
to 4% of its capacity, and took the buses over the partitions' edges where no
layer has capacity::

   M3             1346141         39139            2.91%             1 /  1 / 618
   M5              994366        249169           25.06%             0 / 15 / 65301
   M6              844156        240504           28.49%            19 /  0 / 66843
   Total          6224034        909357           14.61%            29 / 32 / 168063

Giving the channels every track (no reserve on any layer) cut the overflow to
109,056, and OpenROAD's other global router (``-use_cugr``) still left 2,055
nets with overflow (24,772 by its own count) and detoured the rest to 487,174
um of wire. The demand exceeds the tracks, so no layer assignment can fit it.

Attempt 2: M7 over the partitions' edges
----------------------------------------

The partitions' abstracts obstruct M1 to M6 over the whole block
(``write_abstract_lef -bloat_occupied_layers``) and nothing above M6. Their M6
pins lie in the outermost 0.2 um of the edge, under three M7 tracks, so M7 over a
partition reaches them only there. We modelled a stage whose side pins stand
6 um inside its edge, with M4 to M6 free outside them apart from its M5 and M6
supply straps, and let the router use M7 over that strip. The overflow fell to
118,545 with M7 still kept off the strips and to 91,004 with it:

   M5             1132141        292069           25.80%             0 / 12 / 29359
   M6              935167        267240           28.58%            16 /  0 / 43713
   M7              824951        123735           15.00%             0 / 10 / 13410

About 10 um of such a strip would be needed on every side edge of every stage,
which takes M4 to M6 away from the stage's pin-side registers. The stage's own
channel behind its left edge already had to grow to 36 um to route
(``partition_groute_02``), so this is not proposed.

Attempt 3: a station in the channel
-----------------------------------

A station adds no track, so it cannot fit a bus into 12 um. It would make the
corridor a station channel, which may be wider. That changes the architecture
and needs the integrator's approval, so it was not built. With one register
each way in the corridor (forward PHV S2 to S3, ring S3 to S2):

=============================================  =============  =============
count                                          now            with station
=============================================  =============  =============
ring write, stage 3 ALU to stage 0 bank        5              6 (bound 8)
stale return, stage 3 output to stage 0 input  4              4 (bound 11)
L_j, edges from stage j to stage 3             18, 12, 6, 0   19, 13, 7, 0
W(j), reservation windows                      25, 18, 11, 4  27, 20, 13, 4
loop edges (FLOW_FILTER_DEPTH, queue reserve)  27             28
replay read after the ring write, stage 0      2 edges        1 edge
PHV latency through the segment                30             31
=============================================  =============  =============

A station on the entry link in the corner channel would instead take the stale
return to 5 cycles and the loop to 28 edges and leave W(j) as it is.

Narrowest widths that route
---------------------------

With this session's other changes (clock ports by worst run, a reset register at
each partition pin, clock nets on default rules, 30 router iterations), the 22
and 26 um floorplan routed without overflow, so narrower widths were tried with
the same script and the partitions' routed views. Where the route had no
overflow, the flow's own global-route step with repair was run too:

=========================  =======  ==========  ========  =====  ===============
corner channel / corridor  outline  bands       overflow  M3     setup WNS SS,
(um, as set)               (um)     (um)                  usage  before / after
                                                                 repair (ps)
=========================  =======  ==========  ========  =====  ===============
22 / 26                    561.6    13.5, 13.6  0         4.4%   -49.1 / +0.3
16 / 19                    548.6    10.1, 10.4  0         7.9%   -200.8 / +16.3
14 / 16                    542.2    8.6, 8.6    0         11.8%  -776.3 / -402.9
11.5 / 14                  537.8    7.6, 7.7    127,854   2.2%   not run
11.5 / 11.5                533.5    6.4, 6.5    153,452   3.9%   not run
=========================  =======  ==========  ========  =====  ===============

At 14 and 16 um the route had no overflow but 45% more wire than at 22 and 26
um (774,122 against 535,745 tracks of demand), and the ring from S3 up to S2
detoured round the corridor::

   [INFO RSZ-0034] Found 342 slew violations.
   final |      10 |      13 |  ... | -402.884 | -169.6 | -35868.4 | 486 | u_stage2/ring_i_word[69]
   [WARNING RSZ-0062] Unable to repair all setup violations.

The floorplan now uses 16 and 19 um, where the repaired route meets setup by
16.3 ps and hold at FF by 22.3 ps. The bands are set by the lower row: notch
gap, hub, hub gap, S3 and corridor come to 6.8 + 141.7 + 4.0 + 102.8 + 19.0 =
274.3 um, which fixes the half height at 137.2 um (the 2:1 box), while a stage
and half the middle channel need 126.9 um. The remaining 10.1 and 10.4 um go to
the bands. At 26 um the lower row was 280.5 um and the bands 13.5 um. They come
under 12 um for a corridor of about 22 um or less.

Pictures (``build/mau_top``): ``channels_12um_layers_congestion.png`` (11.5 um,
no reserve), ``channels_12um_strip6_congestion.png`` (attempt 2),
``channels_16_19um_congestion.png`` (16 and 19 um, the width chosen) and
``channels_22_26um_congestion.png``; ``6_groute.congestion.png`` is the flow's
own route at 16 and 19 um.

Open: the corner channel (16.0 um) and the corridor (19.0 um) stay over the
specification's 12 um. Attempts 1 and 2 ran on interim partition views written
from the partitions' clock-tree databases, the width table on their routed views.
The route to GDS at 16 and 19 um is in ``top_route_01``. ``scripts/channels.tcl`` counts any top
register in a channel as a station, and the partitions' reset registers now
stand in the corner channel, the stage gap, the corridor and the middle
channel, so it reports those as station channels. They are not bus stations.
