Bus plan as built
=================

The segment's long buses run between the five partitions through the top's
channels. Every partition port is registered at its pin, so each bus is one
register-to-register hop of one cycle. Three buses also cross a partition on
their way: the entry link passes S0's feedthrough to the entry station, the
PHV output passes S3's feedthrough to the segment's ports without a register
in the top, and each ring word leaves its stage's ring register at the
stage's far edge and crosses the stage to ``ring_o``.
This document gives each bus as the last build placed it, and shows that
the hops add up to the ring-write and stale-return latencies that the bench
measures.

What was read: the top's floorplan, placement and global-route scripts (the
channel widths, the partition positions and orientations, the pin rules, the
reset feeds, the layer limits), the top's RTL (the entry station, the reset
pipeline, the connections), the partitions' pin slots, the plan ("Forward
path and ring", "Top floorplan and bus plan", "Partition floorplans"), and
the channel lines of own_checks_05, which give the placed positions below.

Placement
---------

The outline is the 548.64 x 274.32 um box less its lower-left quarter, the
parser's notch (own_checks_05). Coordinates are in um from the box's lower
left corner.

=========  ===========  =====================  =====================  ============
instance   orientation  x                      y                      facing edges
=========  ===========  =====================  =====================  ============
u_stage0   R0           199.800 to 303.048     143.232 to 264.192     left: top's region;
                                                                      right: corner channel
u_stage1   R0           319.086 to 422.334     143.232 to 264.192     left: corner channel;
                                                                      right: stage gap
u_stage2   R0           426.384 to 529.632     143.232 to 264.192     left: stage gap;
                                                                      right: corridor
u_stage3   MY           426.384 to 529.632     10.368 to 131.328      left (R0 right): hub gap;
                                                                      right (R0 left): corridor
u_hub      R0           280.656 to 422.352     10.368 to 131.328      right: hub gap;
                                                                      top: middle channel
=========  ===========  =====================  =====================  ============

======================================  ==========  =====================
channel                                 width (um)  limit for a plain one
======================================  ==========  =====================
corner channel, S0 to S1                16.038      12.0, missed
stage gap, S1 to S2                     4.050       12.0
right corridor, beside S2 and S3        19.008      12.0, missed
hub gap, hub to S3                      4.032       12.0
middle channel, between the rows        11.904      12.0
notch gap, notch edge to hub            6.336       12.0
======================================  ==========  =====================

Both partitions carry their bus pins on their side edges in shared slots,
two pins a slot on M4 and M6, and bit k of a bus uses the same slot on both
edges (plan, "Partition floorplans"). So a bus between two side edges that
face each other is a set of straight wires of one layer each, and a bus that
changes rows must turn inside a vertical channel. The hub's link, its
configuration ring output, its clock, reset and scan pins sit on its top
edge, on M5.

The top routes signals on M2 to M7 and clocks on M4 to M7, with 20% of every
layer's tracks held back. The global router is kept off M7 over every
partition, because a wire there could only come back down outside it, and
M7 over a partition carries only supply straps. Wires stay out of the notch
by an obstruction on every routing layer. The top's own port buffers
(BUFx4, one a port), its slew and hold repair buffers and its reset feeds
are the only cells that stand on a bus in the top. No run records how many
of them each bus took, nor which layers each bus was routed on.

Buses
-----

Cycles are clock edges from the sending register to the receiving one. The
planned layers are those of the plan's bus table.

.. list-table::
   :header-rows: 1
   :widths: 14 34 10 20 8

   * - bus (bits)
     - route
     - planned layers
     - registers, feedthroughs, cells in the top
     - cycles
   * - entry link (646)
     - from the hub's ``link_o`` on its top edge, under the corner channel,
       up the corner channel into S0's right edge at ``ft_i``, across S0 on
       M6 from one BUFx12 a bit beside ``ft_i``, and out of S0's left edge
       at ``ft_o`` to the entry station in the top's region
     - M5 to M7
     - hub link register, S0 feedthrough (``ft_i`` to ``ft_o``), entry
       station (the 80 slot bits of the sideband are constant and not
       registered)
     - 1
   * - entry station to S0 (646)
     - top's region to S0's left edge, ``phv_i``, beside the ``ft_o`` pins
       of the same slots
     - M4, M6
     - entry station, S0 input register
     - 1
   * - forward PHV, S0 to S1 and S1 to S2 (646 each)
     - straight across the corner channel (16.0 um) and the stage gap
       (4.05 um)
     - M4, M6
     - output register, next stage's input register
     - 1 a hop
   * - forward PHV, S2 to S3 (646)
     - out of S2's right edge, down the corridor about 133 um (one row and
       the middle channel), into S3's mirrored edge that faces the corridor
     - M5 to M7
     - S2 output register, S3 input register
     - 1
   * - stale return, S3 to hub (646)
     - S3's mirrored edge facing the hub, straight across the hub gap
       (4.03 um) to the hub's ``stale_i``
     - M4, M6
     - S3 output register, hub stale input register
     - 1
   * - ring, S3 to S2 (80)
     - out of S3's ``ring_o`` into the corridor, up about 133 um, into S2's
       ``ring_i`` on its right edge
     - M5 to M7
     - S3 ring register (which also drives ``ring_o`` across S3), S2 ring
       register
     - 1
   * - ring, S2 to S1 and S1 to S0 (80 each)
     - straight across the stage gap and the corner channel
     - M4, M6
     - one ring register a stage (S0's ``ring_o`` is open, S3's ``ring_i``
       tied to 0)
     - 1 a hop
   * - PHV output (513)
     - from the hub's ``out_o`` straight across the hub gap into S3's
       ``ft_i``, across S3 on M6, and out of S3's ``ft_o`` across the
       corridor to ``out_phv_*`` on the die's right edge, on the tracks of
       the facing pins
     - M4 to M7
     - hub output register, S3 feedthrough (``ft_i_side`` tied to 0),
       top port buffers, and no register in the top
     - 0 (the segment's 500 ps output budget)
   * - configuration ring (9)
     - from ``cfg_in`` on the top edge to the head node in the top, through
       S0, S1 and S2 across the channels, down the corridor to S3, across
       the hub gap to the hub, and from the hub's top edge to the tail
       register, which stands in the middle channel under S0 and S1
       (own_checks_05), then up to ``cfg_out`` on the top edge above the
       corner channel
     - not planned
     - every node registers its input and output, on ``cfg_clk``
     - a few a node (interface specification, "Configuration ring"), not
       counted in any run
   * - core reset (1 a partition)
     - from ``rst_n`` on the top edge to the top's first reset register,
       then to one register a partition, placed 2 um outside the partition
       edge nearest its ``rst_n`` pin, with a BUFx6f every 60 um along the
       channels when the register's driver is over 60 um away
     - not planned
     - first reset register, partition reset register, the partition's pin
       register, and 3 to 7 feed buffers a register (top_route_08)
     - 3 from the port to each partition's pin register
   * - ring reset (1)
     - from ``cfg_rst_n`` on the top edge through two registers in the
       top, the second driving every partition's ``cfg_rst_n``
     - not planned
     - two top registers, the partitions' pin registers
     - 3 from the port to each partition's pin register
   * - scan (157 chains)
     - straight from the ports to the partition pins. S0 to S2 take theirs
       from the top edge over the top's region and the channels beside each
       stage, the hub from the notch's top edge under S0, ending at the
       middle channel's mouth, and S3 from the bottom edge beside it
     - not planned
     - top port buffers only
     - 0 (combinational, 10 ns shift period)

The link's 646 bits are ``link_o_valid``, 133 bits of sideband and 512 of
data. The plan and top_channels_01 speak of 651 link wires, and the ports
give 646.

Slack and wire delay
--------------------

The figures below come from ``make port-slack`` on the flat timing of the
release build (flat_timing_09, ``runs/port_slack_09.txt``), in ``func``.
Setup is at SS and hold at FF, each for the worst bit of the receiving
port group. The crossing is the time at SS from the sending side's last
pin, or the top's launching register or port, to the receiving side's first
pin for the worst setup bit, and the wire is the part of it that is net
delay. Top cells are the top's repeaters and buffers on that stretch.

.. list-table::
   :header-rows: 1
   :widths: 28 26 16 30

   * - bus
     - worst setup slack, ps (bit)
     - worst hold slack, ps
     - crossing / wire, ps, at SS
   * - entry link, hub ``link_o`` to S0 ``ft_i``
     - +207.8 (``link_o_side[116]``)
     - +61.6
     - 257.3 / 103.1, 3 top cells
   * - S0 feedthrough out to the entry station
     - as above (one path)
     - +61.6
     - 56.1 / 56.1, none
   * - entry station to S0 ``phv_i``
     - +424.7 (``phv_i_data[487]``)
     - +62.6
     - 98.3 / 9.4, 1 top cell
   * - forward PHV, S0 to S1
     - +526.6 (``phv_i_data[290]``)
     - +19.8
     - 2.4 / 2.4, none
   * - forward PHV, S1 to S2
     - +518.7 (``phv_i_data[290]``)
     - +23.0
     - 1.2 / 1.2, none
   * - forward PHV, S2 to S3
     - +389.3 (``phv_i_data[221]``)
     - +68.5
     - 123.5 / 50.2, 2 top cells
   * - stale return, S3 to hub
     - +448.5 (``stale_i_data[122]``)
     - +56.7
     - 2.1 / 2.1, none
   * - ring, S3 to S2
     - +194.1 (``ring_i_word[66]``)
     - +213.0
     - 54.3 / 54.3, none
   * - ring, S2 to S1
     - +292.5 (``ring_i_word[66]``)
     - +129.3
     - 1.1 / 1.1, none
   * - ring, S1 to S0
     - +278.2 (``ring_i_word[66]``)
     - +137.7
     - 2.4 / 2.4, none
   * - PHV output, hub ``out_o`` to S3 ``ft_i``
     - +96.6 (``out_o_data[161]``, to the port)
     - +99.0
     - 2.2 / 2.2, none
   * - PHV output, S3 ``ft_o`` to ``out_phv``
     - as above (one path)
     - +99.0
     - 183.8 / 96.8, 1 top cell
   * - configuration ring, top head to S0
     - +4565.8 (``cfg_i_valid``)
     - +56.7
     - 64.3 / 4.8, 1 top cell
   * - configuration ring, S2 to S3
     - +4433.2 (``cfg_i_valid``)
     - +105.0
     - 57.3 / 57.3, none
   * - configuration ring, hub to tail register
     - +4547.1 (``cfg_o_data[4]``)
     - +52.7
     - 219.0 / 0.3, 2 top cells
   * - core reset, top to S0, S1, S2, S3
     - +424.8, +399.3, +423.0, +359.8
     - +55.8, +48.1, +37.7, +49.0
     - S3: 86.1 / 17.4, 1 top cell
   * - core reset, top to hub
     - +496.8
     - +67.1
     - 41.1 / 2.0, 1 top cell
   * - parser's PHV into the hub
     - +133.7 (``in_data[442]``)
     - +7.9
     - 36.2 / 2.2, 1 top cell
   * - credit, hub to ``in_credit``
     - +52.9
     - +208.9
     - 191.1 / 50.6, 6 top cells

The forward hops between neighbouring stages and the ring between S2, S1
and S0 cross their channel in 1 to 3 ps, because facing pins line up. The
long crossings are the entry link around the notch, the corridor hop from
S2 to S3, the ring from S3 to S2 and the credit path, and each of them has
at least 50 ps of setup slack (the credit path, +52.9 ps).

Latency
-------

The plan counts both bounds from a register of stage 3 ("Ring write
latency", "Stale return latency"). With every hop above at one cycle:

====  ======================================  ==================  =====
hop   into                                    bus or block        edge
====  ======================================  ==================  =====
1     S3 ring register                        inside S3           +1
2     S2 ring register                        ring, corridor      +2
3     S1 ring register                        ring, stage gap     +3
4     S0 ring register                        ring, corner chan.  +4
5     S0 bank write                           inside S0           +5
====  ======================================  ==================  =====

The ring write counts from S3's result register and takes 5 cycles, against
a bound of 8.

====  ======================================  ==================  =====
hop   into                                    bus or block        edge
====  ======================================  ==================  =====
1     hub stale input register                stale return        +1
2     hub link register (queue empty)         inside the hub      +2
3     entry station                           entry link          +3
4     S0 input register                       station to S0       +4
====  ======================================  ==================  =====

The stale return counts from S3's output register and takes 4 cycles,
against a bound of 11. Both sums equal the bench's figures,
``FIGURE ring_write_cycles 5`` and ``FIGURE stale_return_cycles 4``, which
the sign-off runs of the release build report as ``bench_ring_write_cycles=5``
and ``bench_stale_return_cycles=4`` (signoff_stage_11, signoff_hub_13,
signoff_top_12).

The same hops give the PHV's 30 cycles through the segment. A PHV taken by
the hub's input register at edge t is in the link register at t + 3, the
station at t + 4 and S0's input register at t + 5. Stage to stage is 6
edges, so S3's output register takes it at t + 28, the hub's stale input at
t + 29 and the hub's output register at t + 30, which drives ``out_phv``
through S3's feedthrough in the next cycle (interface specification, "PHV
output").
