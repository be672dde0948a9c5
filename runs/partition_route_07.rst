partition_route_07: hub rebuilt from the clock tree, with a wide branch split
=============================================================================

Flat timing missed setup by 12.9 ps on ``scan_in[146]`` into the hub's queue
head register ``u_queue.head_side[18]_reg`` (flat_timing_08). We read that
path again on the release_signoff_02 databases before changing anything.

Cause
-----

In the hub's own timing, the path from ``scan_in[34]`` (the hub's pin of
that chain) to the register's scan input held three HB4xp67 hold cells,
332 ps at SS (421 ps in the flat timing). The register's clock came 85 ps after the hub's mean register
arrival at FF, so the hub's hold repair, which counts the scan input from
that mean (0 ps minimum), had to delay the data by that much. Flat, the top
counts ``scan_in`` from the register nearest the mean of all 151 chain
heads, and that register was ``head_side[18]_reg`` itself, so the extra
delay was pure loss, and setup missed.

The lateness came from one net of the queue head's gated tree. Its level-2
buffer, a BUFx12, drove ten leaf buffers spread over 58 x 77 um with 220 um
of routed wire (75 um on M4, 135 um on M5). The placement estimate gave it
73 ps of slew at TT, and the routed extraction 249 ps at the leaf buffers'
inputs, so the leaf buffers behind it took 107 ps at FF instead of about
30 ps::

    net clknet_2_0_0_u_queue.head_clk driver clkbuf_2_0_0_u_queue.head_clk BUFx12_ASAP7_75t_SL
      sinks clkbuf_leaf_26 .. clkbuf_leaf_17, TT slew 190 to 249 ps
      wire M4 75.31 um, M5 134.74 um

The tree step's split of wide leaves only looked at nets with flops. Among
the hub's branch nets (buffer sinks only), this one spanned 134 um and the
next widest 104 um (two sinks, 87 ps once routed), then 100 um and 97 um
(78 ps and less). The stage's widest branch spans 66 um.

Fix
---

``flow/cts.tcl`` now splits a branch net with four or more buffer sinks
that span more than 100 um (width plus height) in the same way as a wide
leaf: the far half of its sinks moves to a new buffer of the same kind, fed
from the same parent net. In the hub it split only the head branch; the
stage's tree is unchanged and its ``5_cts.odb`` is byte-identical to the
one before::

    clock tree: branch clknet_2_0_0_u_queue.head_clk split, 5 of its 10 sinks over 58.2 x 76.8 um moved to clock_split_leaf_0
    clock tree: 88 wide leaves and branches split

The hub was then rebuilt by make from its clock tree on, at its pinned
6 threads, in a build folder that held the release_signoff_02 databases.

What failed on the way
----------------------

The first routed result missed setup by 61.9 ps at SS in the final step, on
``tag_select[45]_reg`` into ``u_intake.partial_tag[122]_reg``. The routed
ECO had copied ``place5601`` (a BUFx5 with 11 loads at 341 ps of slew) and
placed the copy at its far loads' centre, 48.2 um from the flop that feeds
both. The flop, an SDFHx1, then drove 17.2 fF instead of 5.4 fF::

    tag_select[45]_reg/QN (SDFHx1)   fanout 4   17.2 fF   slew 192.7   120.5 ps
    _40336_/Y (INVx1)                           8.7 fF    slew 140.1   127.0 ps
    slack (VIOLATED)  -61.9

``flow/eco_route.tcl`` now gives the cell that feeds a copy its strongest
size when it stands more than 30 um from the copy. The stage's only copy
stands 16 um from its NAND2x1 feeder, so the stage's routed ECO, run again,
gave a byte-identical database. In the hub::

    eco_route: tag_select\[45\]_reg feeds the copy slew_split_0 from 48.2 um, now SDFHx4_ASAP7_75t_SL
    eco_route: 11 drivers resized, 1 signal and 0 clock drivers copied, 8 repeaters, 0 nets left for slew
    eco_route: 28 new or resized cells, 61 nets to route again, 52 wires taken up
    eco_route: 0 violations after detailed route

Results
-------

==============================  =======================  =======================
hub, flow's own figures         release_signoff_02       this run
==============================  =======================  =======================
global route setup WNS, SS      -44.5 ps                 -122.1 ps
global route overflow           41                       29
routed ECO, setup before, SS    -59 ps                   -153 ps
final step setup WNS, SS        +4 ps                    +5 ps
final step hold WNS, FF         +0.0 ps                  +0.0 ps
head branch slew, TT (routed)   249.4 ps                 33.1 and 37.7 ps
hold cells on ``scan_in[34]``   3 (332 ps at SS)         1 (68 ps at SS)
==============================  =======================  =======================

The worse global-route slack is on the hub's tag logic, not on the head
branch: after the timing repair the global route is redone in full and the
detours move, as in earlier runs. The routed ECO's repair recovered it.
