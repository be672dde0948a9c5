partition_route_05: SRAM clock leaves, hub slew margin, boundary hold budgets
=============================================================================

Both partitions were rebuilt by ``make gds-mau_stage abstract-mau_stage`` and
``make gds-mau_hub abstract-mau_hub`` (7 and 6 threads) from the RTL with the
configuration mark (stage) and the credit fix (hub), commit 70ad500.

Changes and their cause
-----------------------

- The tree step hung each SRAM's clock pins on the nearest free flop leaf. In
  signoff_stage_05 one such leaf (9 flops and a bank's ``rclk`` and ``wclk``)
  saw 74.0 ps of clock slew at TT, and in signoff_hub_06 the hub's leaf with
  ``reg_rdata[16]`` and a queue SRAM saw 62.4 ps, against 60 ps. Each SRAM now
  gets a BUFx12 of its own, driven from the net above its nearest leaf, so it
  sits at the same depth as the flops and loads no flop leaf::

     clock tree: g_lane\[1\].u_bank_port.u_bank.u_macro on its own leaf clock_sram_leaf_1, under clknet_5_11__leaf_clk_regs, 6.1 um from the leaf it replaces
     clock tree: u_queue.u_sram_high.u_macro on its own leaf clock_sram_leaf_0, under clknet_4_2__leaf_clk_regs, 22.8 um from the leaf it replaces

- The hub's global-route repair kept no slew margin, because 20 ps had once
  taken its route from 121 to 970 overflows. A rerun of the hub's global route
  on the placement of partition_route_04 with the stage's 20 ps gave 93
  overflows after repair against 97 with none, and -89 ps of setup against
  -128 ps (runs hub_groute_03a and 03b below), so the hub now takes 20 ps.
- Inputs that come from the segment's boundary (the hub's parser inputs and
  every ``scan_in``) are repaired for hold from 0 ps, the segment's own
  minimum, instead of the 20 ps of a partition's pin register (flat_timing_04
  had them 8.5 to 15.0 ps short at FF).
- The global-route step now draws the congestion map in its own session.

Tried and dropped: ``repair_design -max_wire_length 60`` at placement buffered
1,392 nets in the stage and 1,578 in the hub (the feedthroughs among them).
The hub's global route then overflowed 162 times, over the repair limit, with
-425 ps of setup, and the stage's overflow after repair rose from 5 to 91.

Results
-------

===================================  ===============  ===============
figure                               mau_stage        mau_hub
===================================  ===============  ===============
cells after synthesis                32,110           37,970
hold buffers at the tree step        1,591            6,930
global route overflow before/after   0 / 0            28 / 57
setup WNS SS after groute repair     -51 ps           -145 ps
detailed route                       0 violations     0 violations
ECO swaps (clock, slew, hold flops)  208 (0, 18, 0)   149 (8, 37, 4)
final setup WNS SS / FF              +5 / +30 ps      +5 / +98 ps
final hold WNS SS / FF               +12 / +2 ps      +8 / +0 ps
slew pins in the final report (SS)   160 (worst 548)  136
cell area, utilization               8,176 um2, 68%   11,875 um2, 72%
===================================  ===============  ===============

The hub's congestion before (``runs/img/mau_hub_congestion_before.png``, the
old settings rerun on partition_route_04's tree database, 86 overflows before
repair and 97 after) and after (``runs/img/mau_hub_congestion_after.png``,
this build, 28 and 57) has the same shape: a band behind the parser inputs
on the left edge and the corner above the left queue SRAM, where the write
data from the stale input on the right edge meets the read data leaving
west. The whole block runs at about 80% of its tracks.

.. figure:: img/mau_hub_congestion_after.png

   Hub routing congestion after global-route repair, partition_route_05.

Open
----

The stage's slew got worse: 160 pins at SS against 20 in signoff_stage_05.
The worst nets are PHV input registers on the left edge whose bytes fan out
to the key crossbar in the channel beside the action SRAM, ten loads over 70
to 116 um on one x2 to x5 placement buffer. The global route had no overflow,
so the length comes from the placement, not from detours. Neither the ECO
(swaps only) nor the global-route repair took them. Signoff figures of this
build are in signoff_stage_06 and signoff_hub_07.
