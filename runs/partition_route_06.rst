partition_route_06: slew repair on the final route, wide clock leaves split
===========================================================================

Both partitions were rebuilt by make from an empty build folder, the stage
with ``make gds-mau_stage abstract-mau_stage`` (7 threads) and the hub with
``make gds-mau_hub abstract-mau_hub`` (6 threads). The scripts are those of
commit 25c963b and earlier: the clock tree of eea0d1d, the global route of
2e471b6 and the ECO of 25c963b (the last rerun from the ECO on the routed
databases of the same build). The RTL is unchanged since partition_route_05.

Changes and their cause
-----------------------

- Slew after the last global route. In partition_route_05 the stage's final
  report had 160 slew pins and the hub's 136, although the global-route
  repair keeps 20 ps of margin. That repair ran before the setup and hold
  repair and the reroute that follows them, and the reroute moved nets and
  added hold buffers on long wires. ``repair_design`` now runs once more on
  the final global route, and the design is routed again if it added
  buffers::

     stage: [INFO RSZ-0034] Found 23 slew violations.   Inserted 35 buffers in 21 nets.
     hub:   [INFO RSZ-0034] Found 58 slew violations.   Inserted 90 buffers in 53 nets.

- Wide clock leaves. The clusters keep to 16 flops but not to their 30 um
  when a gated branch's flops are spread, and the hub had 51 leaves over
  50 um (width plus height) on the tree of this build, the queue rows and
  input-buffer entries among them. The leaf of signoff_hub_07's worst clock
  pin (21 x 43 um) was one of them. A leaf over 45 um is now split in two
  across its longer side: 87 in the hub, 2 in the stage.
- ECO clock swaps. Every cell that drives a clock net is now a candidate,
  the tree builder's balancing buffers among them, and the threshold is
  60 ps at SS, the limit that sign-off holds at TT. The first ECO of this
  build, at 75 ps, swapped no tree buffer in the stage, whose worst leaf
  then read 63.8 ps at TT (below).

Results
-------

==================================  ===============  ===============  ===============  ===============
figure                              stage, route_05  stage, route_06  hub, route_05    hub, route_06
==================================  ===============  ===============  ===============  ===============
overflow, first / repaired / final  - / 0 / -        0 / 0 / 0        28 / 57 / -      25 / 29 / 41
slew buffers, final route           (none)           35               (none)           90
router violations                   0                0                0                0
ECO swaps (clock / slew drivers)    208              189 (2 / 5)      149              197 (26 / 15)
setup WNS at SS, flow (extracted)   +5 ps            +5 ps            +5 ps            +4 ps
hold WNS at FF, flow (extracted)    +2 ps            +2 ps            0 ps             -2 ps
slew pins, flow's final report      160              44, worst 365    136              119, worst 659
design area                         8,176 um2        8,185 um2        11,875 um2       11,940 um2
==================================  ===============  ===============  ===============  ===============

The stage's slew pins fell from 160 to 44 and its worst from 548 to 365 ps
(signoff_stage_06 against the flow's final report here). The hub's did not
improve. Its misses are of two kinds, read on the final database with its
extracted parasitics at SS:

- placement buffers of the smallest size on long two-pin nets: ``net4521``,
  a BUFx2 at (113.8, 38.3) driving one AO21 89 um away, reads 659 ps with
  47.6 fF of wire. The OpenROAD estimate that every repair step uses takes
  0.15 to 0.19 fF per um on M2 to M6, so this net's extracted wire is over
  twice what the repair saw;
- high-fanout nets: ``net5695``, a BUFx6f with 135 loads, 88 of them over
  the limit by up to 10 ps. The stage's remaining misses are the same kind
  (``net3246``, a BUFx10 with 107 loads, 41 pins up to 51 ps over).

Both want a repair that sees the extracted wire, which no step before
detailed routing has, or a fanout limit at placement. Neither was tried in
this run.

The stage's clock slew. One gated leaf of the stage's hash configuration
(``clknet_1_0__leaf_u_config.g_bank[1].g_word[1].u_hash.gated_clk``, a
BUFx24 with 16 flops over 20 x 16.5 um) reads 63.8 ps at TT at its two
farthest pins, while its nearest pins read 12 to 24 ps. The pins at 63 ps
stand 9 um from the driver, so the slew is the routed wire's, and the swap
of the driver to SLVT in the second ECO took it only to 63.2 ps.

Not checked here: the sign-off runs of these databases are signoff_stage_07
and signoff_hub_08.
