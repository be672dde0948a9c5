partition_eco_02: clock and slew swaps ahead of the setup repair
================================================================

After partition_eco_01 the ECO stage keeps to threshold-voltage swaps on the
routed databases of partition_route_02 (stage) and partition_route_03 (hub),
and takes two more kinds of them before the setup repair:

- a clock tree buffer whose sinks see more than 75 ps of slew at SS takes the
  fastest flavour of its size (the stage's worst leaf read 61.6 ps at TT and
  84 ps at SS);
- the driver of a net over the 320 ps slew limit at SS takes the fastest
  flavour of its size.

The first try took them after the setup repair. The clock swaps then moved
the flops' mean arrival, which the port budgets count from, and the hub's
final timing read -5 ps of setup against +5 ps in the ECO session. Taken
first, with the constraints and the parasitics read again after them, the
setup repair sees the new arrivals. The hub's final database timed with the
typical corner loaded as well gave the same figures, so the ECO session keeps
to SS and FF, and the threshold for the clock swaps is set at SS.

=====================================  ==================  ==================  ==================  ==================
figure                                 stage before        stage after         hub before          hub after
=====================================  ==================  ==================  ==================  ==================
tree buffers / drivers swapped         (none)              2 / 10              (none)              9 / 52
all swaps                              212                 210                 169                 203
setup WNS at SS, flow (extracted)      +6 ps               +6 ps               +5 ps               -2 ps
hold WNS at FF, flow (extracted)       -2 ps               -2 ps               -3 ps               -3 ps
signoff: slew pins at SS               48, worst 474 ps    14, worst 418 ps    170, worst 574 ps   79, worst 508 ps
signoff: clock slew at TT              61.6 ps, 4 pins     passes              78.5 ps, 2 pins     77.1 ps, 2 pins
signoff: setup                         met                 met                 met                 met
signoff: hold at FF                    -1.8 ps             -1.8 ps             -3.2 ps             -3.2 ps
=====================================  ==================  ==================  ==================  ==================

The "before" columns are signoff_stage_02 and signoff_hub_03, the "after"
ones signoff_stage_03 and signoff_hub_04. The stage's clock slew now passes.
The hub's two worst clock pins are in gated branches of the input buffer
whose tree buffers already stand at their largest size and fastest flavour.
The remaining slew pins are on long wires, mostly configuration select nets
in the stage and the queue head's scan enable in the hub, where the driver is
not what limits the slew. The hold misses of a few ps on scan paths are
unchanged, and no hold margin is kept for flat timing.
