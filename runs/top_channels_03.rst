top_channels_03: a second shape of the same stage port
======================================================

The straight-hop floorplan of top_channels_02 met 12 um channels at global
route, but it needs a second pin set on the stage's horizontal edges, and the
review of that change (design review R17) found that muxes for the input sets
and buffers for the output sets do not fit the stage at its 52% starting
utilization. R17 named one variant to study first: give the same port a
second shape on the horizontal edge and join both shapes inside the stage, so
that no cell is added.

Probe
-----

We took the stage's placed and clock-built database of release_signoff_03
(``5_cts.odb``, commit bbf7645) in a scratch folder and gave two ports a
second M5 shape on the bottom edge: ``phv_o_data[0]`` at x = 30.0 um (its pin
is on the right edge, on M4) and ``phv_i_data[0]`` at x = 60.0 um (left edge,
M4). The shape was added with odb, one track wide and 0.5 um deep::

   set bpin [odb::dbBPin_create $bterm]
   odb::dbBox_create $bpin $m5 [expr {$xc - 12}] 0 [expr {$xc + 12}] 500
   $bpin setPlacementStatus FIRM

A plain ``global_route`` on M2 to M6 then gave these guides::

   == guides of phv_o_data[0]
     M4 29640 0 30210 570
     M5 29640 0 30210 570
     M4 29640 0 91200 570
     ...
     M1 96330 1140 96900 1710
   == guides of phv_i_data[0]
     M1 3990 1140 4560 1710
     M2 3990 1140 37050 1710
     ...
     M5 59850 0 60420 1140

Each net reaches only one shape of its port. ``phv_o_data[0]`` runs from its
driver at x = 96.9 um to the new shape at x = 30 um and leaves its own pin on
the right edge, 6 um away, unconnected. The router treats the shapes of one
port as alternatives that the block connects inside (the usual meaning of
several ports of one pin in a LEF), so it never draws the join. A second shape
therefore needs the join drawn by the flow itself, as fixed wires before
routing, for every port of the three sets.

What the joins would take
-------------------------

These figures are estimates from the pin plan of top_channels_02a and the
kit's track pitches. No join was drawn or routed.

The bottom-edge sets (``ft_i`` at x = 60.4 to 101.8 um, ``phv_o`` and
``ring_i`` at x = 2.0 to 58.4 um) hold 1,372 ports, and each join climbs from
its shape to the height of its side pin. Near the bottom edge that is 1,372
vertical wires over about 100 um, where M5 has 2,083 tracks and loses about a
quarter to the straps. The joins alone would take about 88% of the free M5
there, beside the four banks that sit flush with that edge.

Each join also runs along the stage from its side pin to its shape's x. At
the middle of the stage about 620 joins of the bottom set and about 595 of
the top set (``phv_i`` and ``ring_o`` at x = 39.8 to 96.2 um) cross a
vertical cut, about 1,215 horizontal wires. M4 and M6 have about 4,400
tracks across the stage's 121 um, so the joins would take over a quarter of
all horizontal capacity through the middle, on top of the datapath's own
flow from the left edge to the right. partition_groute_02 already needed the
stage's left channel at 36 um to route clean.

Result
------

The variant adds no cells, but it moves the wiring of the bus turns from the
top's channels into the stage, where it would take most of the free M5 at
the bottom edge and a quarter of the horizontal tracks. We did not adopt it
and did not build it. It is the fourth study of the channels after the two
routing attempts of top_channels_01 and the straight hops of
top_channels_02. The channels, the outline goal and the top's channel fault
stay open with the figures of own_checks_09 (corner channel 16.0 um, right
corridor 19.0 um, box 548.6 x 274.3 um).

Not checked: the stage was not routed with any join, and neither the top nor
the timing of a joined port was tried.
