partition_eco_01: buffers and hold cells routed incrementally on both partitions
================================================================================

The ECO stage of partition_route_02 (stage) and partition_route_03 (hub)
swaps threshold-voltage flavours only, so it cannot mend slew on long wires or
a clock leaf loaded by a bank's clock pins, and it kept no hold margin for
flat timing. This run added a third session to it: on the swapped database
and the extracted parasitics, tree buffers whose flops saw more than 55 ps of
slew at TT were enlarged, ``repair_design -slew_margin 10`` buffered the slew
misses, ``repair_timing -hold -hold_margin 10`` put in hold cells, every
unchanged cell was locked for ``detailed_placement``, and the wires of every
net at a new, resized or moved cell were removed and routed again with
``global_route -start_incremental`` / ``-end_incremental`` and
``detailed_route``.

Both routed to 0 violations, the detailed route taking 16 minutes on the stage and 20 on the
hub at 7 threads::

   stage: 1 tree buffer enlarged, 21 slew buffers, 180 hold cells; 208 cells, 418 nets routed again
   hub:   18 tree buffers enlarged, 67 slew buffers, 886 hold cells; 992 cells, 1,988 nets routed again

The extracted result was much worse than before:

=======================================  ===============  ===============  ===============  ===============
figure (flow's own timing, extracted)    stage before     stage after      hub before       hub after
=======================================  ===============  ===============  ===============  ===============
setup WNS at SS                          +6 ps            -245 ps          +5 ps            -139 ps
hold WNS at FF                           -2 ps            +10 ps           -3 ps            -205 ps
pins over the slew limit at SS           48, worst 474    31, worst 624    170, worst 574   47, worst 624
=======================================  ===============  ===============  ===============  ===============

The incremental global route sent the rerouted nets along M2 and M3 at up
to five times their length. In the stage, the select net behind
``key_select[20]`` (8 pins, 45 um across) went from 12.5 to 42.7 fF: its new
route guides count 223 boxes and 417 um, against 97 um before, and its loads
then saw 624 ps of slew and the path 245 ps of setup slack. The layer
adjustments of the global route step, set again before
``-start_incremental``, gave the same guides. In the hub the rerouted nets
include the clock nets at 18 enlarged tree buffers, which took 624 ps of
slew at their inputs and moved whole clock-gate branches, so hold failed by
205 ps.

The session was taken out of the ECO stage. The stage now keeps to swaps,
and adds two kinds that need no routing: a tree buffer whose flops see more
than 55 ps of slew at TT, and the driver of a net over the slew limit, take
the fastest flavour of their size. The top's clock balance after routing is
done by swaps for the same reason (``flow/top_eco.tcl``). Hold margin for
flat timing is not kept in the partitions, and remains open.
