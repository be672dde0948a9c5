Integration notes
=================

Assent-MAU is delivered as one hard macro, ``mau_top``, which holds four
``mau_stage`` partitions (S0 to S3), the ring hub ``mau_hub`` and the top's
own logic: the entry station, the reset pipelines, the configuration ring's
head and tail, and the port buffers. The ports and their protocols are
those of the interface specification ("Top ports"). This document gives what
the chip needs around the macro: geometry, timing at the boundary, clocks,
supply, resets, configuration, scan, and what is estimated or still open.

The release build is run release_signoff_03 of release 1.1 (sign-off runs
signoff_stage_11, signoff_hub_13 and signoff_top_12, flat timing and own
checks in flat_timing_09 and own_checks_09). Each figure below names its
run. A few were read on earlier builds of the same floorplan and say so. The
RTL was repaired after that build (plan, "RTL freeze"). The repaired design
has been built three times (top_route_12 to top_route_14, a box of 555.12 x
277.56 um, 154,079 um2) and is not signed off (signoff_hub_16 fails, and
signoff_top_16 is open on the hub's run, the outline goal and the channel
fault; the project overview, "Open items"), so the layout figures below are
those of the RTL before the repair, whose stages are 2.6 um narrower and
have no ``config_rst_n`` pin, except where a figure names a run of the
repaired design. The pin order tables ("Pin orders") are generated from the
build of top_route_14 (the same as top_route_12's and top_route_13's). The reset rules below
are those of the repaired RTL.

Outline
-------

The macro is an L: a 548.64 x 274.32 um box less its lower-left quarter,
274.32 x 137.16 um, which is left free for the parser (own_checks_09). The
corners, counter-clockwise from the notch's top-left corner, are (0,
137.16), (274.32, 137.16), (274.32, 0), (548.64, 0), (548.64, 274.32) and
(0, 274.32). The box is 150,503 um2, the L 112,877 um2.

The box comes from the top's floorplan step. It is 2:1 and its half height
must hold a partition row and half the middle channel, so the lower row
(notch gap, hub, hub gap, S3 and the right corridor) sets its width. With the
corner channel at 16.0 um and the right corridor at 19.0 um instead of the
12 um of a plain channel, the box is over the outline goal of 143,000 um2,
which the 534.6 x 267.3 um box of the plan ("Die outline") would meet.

Nothing of the macro lies in the notch: no row, no cell, no supply strap and
no pin. The top's database carries a routing obstruction on every layer over
the notch, which keeps the top's own wires out of it. The core stands
1.08 um inside the die on every edge.

The macro's LEF gives its bounding box as its size. OpenROAD's
``write_abstract_lef -bloat_occupied_layers`` obstructs every occupied layer
over nearly the whole box, the notch with it, so the abstract step cuts each
obstruction to its parts outside the notch (20 obstructions in top_route_09).
The notch is then free on every layer of the LEF, but a placer that keeps
macros' bounding boxes apart must still be told that the parser may stand
inside the macro's box.

Pins
----

======================================  ======================================
edge                                    ports
======================================  ======================================
notch's vertical edge (x = 274.32)      ``in_phv_valid``, ``in_phv_data``,
                                        ``in_credit``, each on the track and
                                        layer (M4 or M6) of the hub pin it faces
right edge (x = 548.64)                 ``out_phv_valid``, ``out_phv_data``, on
                                        the tracks and layers of S3's
                                        feedthrough pins
top edge (y = 274.32), M5               ``clk``, ``cfg_clk``, ``rst_n``,
                                        ``cfg_rst_n``, ``cfg_in_*``,
                                        ``cfg_out_*``, ``scan_en``, the scan
                                        ports of S0, S1, S2 and the top
notch's horizontal edge (y = 137.16),   the hub's 82 scan ports, in the order
M5                                      of its pins, ending at the notch corner
bottom edge (y = 0), M5                 S3's scan ports, outputs between the
                                        hub and S3, inputs right of S3
======================================  ======================================

The positions of every pin are given in the generated document "Pin
orders". Each clock port takes the free M5 track of the top edge from which
the longest run to that clock's partition pins is shortest.

Timing at the boundary
----------------------

The macro is timed against these budgets (the top's SDC), in ps. Every input
is driven by a BUFx4 and every output sees 4 fF. Slew is limited to 320 ps,
and the derates are 5% on cells and nets.

===================================  =======  ========  ========  ============
ports                                clock    func      shift     kind
===================================  =======  ========  ========  ============
``in_phv_valid``, ``in_phv_data``    clk      400 / 0   400 / 0   input delay
``rst_n``                            clk      400 / 0   400 / 0   input delay
``in_credit``                        clk      450 / 0   450 / 0   output delay
``out_phv_valid``, ``out_phv_data``  clk      500 / 0   500 / 0   output delay
``scan_in``, ``clk`` chains          clk      400 / 0   4000 / 0  input delay
``scan_out``, ``clk`` chains         clk      500 / 0   4000 / 0  output delay
``cfg_in_*``, ``cfg_rst_n``          cfg_clk  2250 / 0  2250 / 0  input delay
``cfg_out_*``                        cfg_clk  2250 / 0  2250 / 0  output delay
``scan_in``, ``cfg_clk`` chains      cfg_clk  2250 / 0  4000 / 0  input delay
``scan_out``, ``cfg_clk`` chains     cfg_clk  2250 / 0  4000 / 0  output delay
===================================  =======  ========  ========  ============

Figures are max / min. ``scan_en`` is constant in each mode (0 in ``func``,
1 in ``shift``) and has no budget.

A delay counts from the clock at the registers behind the port, not from
the clock port. The macro's own sign-off takes the top's mean register
arrival, and the flat timing of the assembly takes, for each port group, the
register nearest the mean arrival of the registers that capture or launch
it. For the parser's PHV that is one of the hub's 516 input registers
(``u_hub/input_data[315]_reg`` at SS, ``input_data[370]_reg`` at FF), and
for ``rst_n`` the top's first reset register (flat_timing_09). The parser, the next segment and the tester must
therefore be clocked against the arrival at those registers, which is the
insertion delay given under "Clocks" below. OpenSTA removes no common-path
pessimism between the reference register and the capturing one, so the
macro repairs hold at its boundary inputs from 0 ps (plan, "Port budgets").

In flat_timing_09 the assembly meets setup and hold in both modes. The
worst setup path, +5.8 ps at SS in ``func``, runs inside S1 from its action
SRAM to an operand register, and the worst hold path, +0.4 ps at FF, inside
the hub. Of the paths that cross a level boundary, the worst setup path has
+52.9 ps (the hub's credit register to ``in_credit``) and the worst hold path
+29.9 ps (``in_phv_valid`` into the hub), both at SS. Release 1.0 missed
setup by 12.9 ps on one scan input into the hub (flat_timing_08), which
release 1.1 repaired in the hub's clock tree. The partitions' own budgets,
their derivation and the slack of each group are in the document "Port
budgets", and the buses between them in "Bus plan as built".

Clocks
------

``clk`` runs at 1.0 GHz and ``cfg_clk`` at 200 MHz in ``func``. In ``shift``
both run at 100 MHz with ``scan_en`` high. The two clocks are asynchronous.
Every crossing between them is a two-flop synchronizer or data held stable
by a request and acknowledge handshake, and is bounded by 1000 ps without
clock latency and left out of hold.

Each clock reaches every partition's clock pin through a feed of its own from
the port, built by the top. The insertion delay from the clock port to the
mean arrival at each level's registers, at the slow and fast corners
(own_checks_09):

=========  ======  =============================  =============================
clock      level   SS: feed + own tree = mean     FF: feed + own tree = mean
=========  ======  =============================  =============================
clk        hub     237.4 + 346.8 = 584.2 ps       148.2 + 209.6 = 357.8 ps
clk        S0      323.2 + 255.3 = 578.5 ps       193.2 + 152.5 = 345.8 ps
clk        S1      340.0 + 255.3 = 595.3 ps       199.6 + 152.5 = 352.1 ps
clk        S2      345.6 + 255.3 = 600.9 ps       200.1 + 152.5 = 352.6 ps
clk        S3      348.1 + 255.3 = 603.4 ps       222.9 + 152.5 = 375.5 ps
clk        top     591.1 ps (own registers)       361.5 ps (own registers)
cfg_clk    hub     305.5 + 195.9 = 501.4 ps       182.6 + 113.3 = 295.9 ps
cfg_clk    S0      300.2 + 179.2 = 479.4 ps       186.5 + 103.1 = 289.6 ps
cfg_clk    S1      314.4 + 179.2 = 493.6 ps       182.8 + 103.1 = 285.9 ps
cfg_clk    S2      320.1 + 179.2 = 499.4 ps       183.2 + 103.1 = 286.3 ps
cfg_clk    S3      314.6 + 179.2 = 493.9 ps       202.6 + 103.1 = 305.7 ps
cfg_clk    top     471.3 ps (own registers)       294.6 ps (own registers)
=========  ======  =============================  =============================

The mean arrivals of the levels spread 24.9 ps at SS and 29.7 ps at FF on
``clk``, and 30.1 and 19.8 ps on ``cfg_clk``. Each boundary between two
levels keeps its offset within its own hold budget less 5 ps, and all 52
boundaries pass (own_checks_09). Inside a partition
the port registers stay within 30 ps of the partition's mean arrival (plan,
"Clocking"). No run has reported the
insertion delay at the typical corner, nor the earliest and latest register
arrival over the whole macro.

Supply
------

The macro is fed only from bumps: each rail has points on a 50 um grid,
VDD at 12.5 um plus multiples of 50 um in x and y, VSS at 37.5 um plus
multiples of 50 um, each on the nearest M9 strap of its rail. There are no
supply pins on the die edge. No run records the number of bump points on
this outline.

==========  ===================================================================
layer       supply
==========  ===================================================================
M9, M8      2 um straps in VDD and VSS pairs every 6 um over the whole L
M7          0.544 um straps in pairs every 10.8 um, down to the top's rows and
            onto the partitions' M6 straps; over the partitions a second pair
            between each two, every 5.4 um
M5, M6      the partitions' own strap pairs every 5.4 um; M6 carries their
            supply pins
M1, M2      rails of the rows
==========  ===================================================================

The partitions draw nothing above M6, and the top uses M7 for signals only
in its channels. The specification allows a static drop of 3% per rail,
shared as 2.0% for the top's grid and 1.0% for each partition's own grid.
At the typical corner (0.70 V), on the workload's power, own_checks_09
summed the levels:

=============  ======================  ======================
level          VDD, own + top = sum    VSS, own + top = sum
=============  ======================  ======================
S0             0.96 + 1.49 = 2.44%     0.78 + 1.30 = 2.08%
S1             0.96 + 1.22 = 2.18%     0.78 + 1.36 = 2.14%
S2             0.96 + 1.71 = 2.67%     0.78 + 1.08 = 1.86%
S3             0.96 + 1.71 = 2.67%     0.78 + 1.10 = 1.88%
hub            0.46 + 1.20 = 1.66%     0.51 + 1.25 = 1.76%
=============  ======================  ======================

"Top" is the top grid's drop at the partition's pins. The worst is 2.67% of
VDD at S2 and S3 and 2.14% of VSS at S1. The stage's own worst node is the clock
buffer of an SRAM. On the repaired design's wider box, whose grid has the second
M7 pair over the partitions, own_checks_13 summed 2.70% of VDD at S3 and 2.20%
of VSS at S1 (the top's grid 1.74% and 1.67%, signoff_top_16); with one pair
every 10.8 um over the partitions too, the top's grid read 2.43% of VDD
(signoff_top_14).

The sign-off power check runs the bench's workload on each level's final
netlist: 39.4 mW a stage (signoff_stage_11), 23.7 mW for the hub
(signoff_hub_13) and 3.5 mW for the top's own logic (signoff_top_12), so
185.0 mW for the whole macro.
The activity comes from a simulation without cell delays, so glitch power is
left out.

Resets
------

``rst_n`` resets the ``clk`` domain and ``cfg_rst_n`` the ``cfg_clk`` domain.
Both are active low and must be driven synchronous to their own clock. Each
passes two registers in the top and a register at every partition pin, so a
partition enters reset three edges after the port. The top holds the
partitions in reset until it knows whether the reset was a power-on, so they
leave a core reset 9 edges after ``rst_n`` rises and a power-on 11 edges after
``rst_n`` rises, also while ``cfg_rst_n`` is still low.

=========================  =====================================================
rule                       value
=========================  =====================================================
``rst_n`` pulse            at least 2 ``clk`` cycles
``cfg_rst_n`` pulse        at least 3 ``cfg_clk`` cycles
power-on                   both low together at the ports for at least 2
                           ``clk`` cycles; only then do the configuration
                           registers of every node take their reset values
resets apart               a reset that begins at least 1 ``clk`` cycle after
                           the other has ended acts alone
core reset alone           drops the packets in flight and the queue, keeps the
                           configuration, the action SRAMs and the banks
ring reset alone           drops a frame on the ring, the pipeline runs on
credits                    the parser clears its count while ``rst_n`` is low,
                           and the hub then returns 6 credits, one a cycle
``in_credit`` in reset     held low while any reset register of the top or a
                           partition's pin register still holds a reset
=========================  =====================================================

Shorter pulses let packets or ring bytes that were in flight through
(interface specification, "Reset pulses"). A shorter overlap or gap than those
in the table can go either way, because ``cfg_rst_n`` crosses into ``clk``
through a synchronizer. After a power-on the partitions leave reset 11 ``clk``
cycles after ``rst_n`` has risen, and the credits come back after that.

Configuration ring
------------------

The ring runs on ``cfg_clk`` from ``cfg_in`` through the top's head node,
S0, S1, S2, S3 and the hub to the tail register and ``cfg_out``. A frame is
7 bytes on consecutive cycles with ``valid`` high on each: node and op, two
address bytes, four data bytes. Nodes 0 to 3 are the stages, 4 the hub and 5
the top's head. Only one request may be outstanding: the controller sends
the next request once the response to the previous one has come out of
``cfg_out``. A node whose core is in reset answers BUSY. The ops, registers
and responses are in the interface specification ("Configuration ring").

Each node passes bytes that are not for it after a fixed delay of a few
cycles. No run gives that delay or the ring's round trip in cycles, so a
controller must wait for the response rather than count cycles. A memory
write through the hub (``MEM_WRITE``) is acknowledged once it has landed.
A write to a SHARED bank entry is retried while the entry is reserved or
waiting for a write. The interface gives the bound that the bench holds,
1,000 cycles, and none for every traffic.

Scan
----

The macro has 157 scan chains with ports ``scan_in[156:0]`` and
``scan_out[156:0]``, in the order S0, S1, S2, S3, hub, top. The last chain
of each group runs on ``cfg_clk``, all others on ``clk``, and no chain mixes
the two.

==========  ========  =================  ==================
group       chains    ``cfg_clk`` chain  longest chain
==========  ========  =================  ==================
S0 to S3    28 each   27, 55, 83, 111    271 flops
hub         41        152                279 flops
top         4         156 (95 flops)     226 flops
==========  ========  =================  ==================

The lengths are those of the chain table that ``make views`` traces from the
routed netlists. The scan shift simulation of own_checks_09 shifted 41,551 flops through
every chain of the routed macro. Between a scan port and its partition
there are only the top's port buffers. Shift runs at 100 MHz on both clocks
with the tester given 4000 ps on each side. The constraints have no capture
mode: with ``scan_en`` low the macro is timed as in ``func``. ``scan_en`` is
held constant in each mode, so no run times its switching.

Estimates
---------

The kit's SRAM views are typical-only abstracts, and the macro holds 14 of
them (three a stage, two in the hub). The following rest on them and are
estimates:

* every timing path into or out of an SRAM, at every corner, derated by 10%
  instead of 5%; the worst of them are read in each level's sign-off run;
* the power of the SRAMs, which is only what their Liberty states, and so
  every power figure above and the drop that rests on it;
* the SRAMs' DRC and LVS, where they are black boxes taken as their LEF pins.

Every flat timing figure also rests on the partitions' own sign-off
extraction joined at their pins, not on an extraction of the merged layout.

DRC and LVS
-----------

The kit's DRC deck runs on a sample of windows (36 of 143 in the stage, 39 of
195 in the hub, 308 of 1,540 in the top), and markers of the rules that
stock blocks break too are not judged. Every level passes DRC on that basis
(signoff_stage_11, signoff_hub_13, signoff_top_12). The kit has no LVS deck.
Sign-off's LVS traces the GDS's metal and vias to the cells' pins and
extracts no device, and every level passes that trace. The kit has no
antenna rules, so no antenna check was made.

Known limits and open items
---------------------------

Limits of the design (plan, "Known limits"):

* Arrival numbers are compared within half their range, so a packet that
  stays stale while 2,048 or more newer packets arrive can leave out of
  order within its flow.
* A configuration write to a SHARED entry waits for the reservations and
  stale replays on that entry. The bench holds it to 1,000 cycles (interface
  specification, "Hub registers (node 4)"), and no bound is derived for
  every traffic.
* A configuration reset stops the tries of a ``MEM_WRITE``: a try already on
  its way may still land whole, so the cut write is done whole or not at
  all, and it is never acknowledged (interface specification, "Reset
  pulses").
* The reset pulses must meet the minimums above.

Open at this build (the project overview, "Open items", and sign-off's
pending list):

* The segment is not signed off. ``mau_stage`` and ``mau_hub`` give SIGNOFF
  PASS (signoff_stage_11, signoff_hub_13), and the top is open on the items
  below (signoff_top_12).
* Hold margins at FF are thin: +0.4 ps in the hub, +0.2 ps in the top and
  +0.4 ps in the flat timing (flat_timing_09).
* The corner channel (16.0 um) and the right corridor (19.0 um) are over the
  12 um of a plain channel, and the box is 150,503 um2 against the outline
  goal of 143,000 um2.
* The macro holds 168,148 cells after synthesis against the planned 126,000,
  and 14 SRAMs instead of 22, with ``SALU_COUNT`` at its lowest accepted
  value.
* One of the consistency models (``message_protocol``) exceeds its bound of
  five replays, a listed miss of ``make model``.
