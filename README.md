# Assent-MAU

Assent-MAU is one segment of a switch pipeline: four stateful match-action
stages with a write-back ring, built in ASAP7 at 1.0 GHz. A 512-bit packet
header vector (PHV) enters from the parser under credit flow control, one per
cycle, and leaves for the next segment at a fixed latency. Each stage reads
its state banks speculatively; writes to earlier stages return on the ring,
and a packet that read an entry too early is marked stale, queued in the ring
hub and replayed. The design has three levels: `mau_stage` (placed four
times), `mau_hub` and `mau_top`.

![The segment after detailed routing, run top_route_07: the notch at lower left, the top's own logic above it, S0 to S2 along the top, the hub and S3 below](runs/img/mau_top_route.png)

**Status: not signed off.** `make` takes every level from an empty build
folder through the whole flow to GDS and the hand-off abstracts, and every
level has had a full `signoff run` in both modes (`func`, `shift`) on that
build, with the assembly timed flat on their extracted parasitics. No level
passes yet: the top passes 27 checks, setup and hold among them, and is held
open by 5 slew pins, by its partitions and by the channel check. Every miss
stands in `signoff/pending` with its figure and cause, and the list below
repeats them.

The figures come from one build with the scripts of commit 6afad5b (the
partitions' scripts are unchanged since 54259ae): the stage in
partition_route_04 and signoff_stage_05, the hub in partition_route_04 and
signoff_hub_06, the top in top_route_07 and top_signoff_04, the assembly in
flat_timing_04 and own_checks_04 (`runs/runs.csv`, `runs/*.rst`,
`runs/signoff_*.txt`, `runs/own_checks_04.txt`).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, no violation | stage +5.4 ps, hub +5.6 ps, top +86.3 ps; flat +5.6 ps | signoff_stage_05, signoff_hub_06, top_signoff_04, flat_timing_04 | met |
| hold, SS and FF, 10 ps uncertainty | no violation | stage +0.06 ps, hub +0.8 ps, top +7.3 ps; flat -15.0 ps at FF on the PHV inputs into the hub and -10.2 ps at SS on the top's reset input | same | met per level, missed flat |
| slew | Liberty's 320 ps | stage 20 pins over at SS (worst 381 ps), hub 253 (worst 738 ps) and one capacitance pin, top 5 (worst 355 ps) | same | missed |
| clock slew at TT | 60 ps | stage 74.0 ps on 9 pins of one leaf; hub 62.4 ps on 2 pins; top met | same | missed on the partitions |
| routing, DRC, LVS trace | clean | router: 0 violations on every level; signoff routing, DRC and LVS clean on every level (the kit has no LVS deck, so LVS is a trace of the metal to the cells' pins) | partition_route_04, top_route_07, signoff runs | met |
| cells | about 126,000 | 167,641 after synthesis (4 x 31,983 + 37,957 + 1,752); 208,283 placed cells over the assembly with taps and buffers | signoff runs, own `slvt_share.sh` (own_checks_04) | above plan with `SALU_COUNT` 2, the lowest accepted value |
| SRAM macros | 22 | 14 (4 x 3 + 2), from `SALU_COUNT` 2 | synth_salu_01 | follows the cell count |
| throughput | 1000 Mpps | 1000 Mpps | bench `workload` | met |
| ring write, last stage's ALU to first stage's bank | at most 8 cycles | 5 | bench `ring_write` | met |
| stale PHV return, queue empty | at most 11 cycles | 4 | bench `stale_return` | met |
| starting utilization per partition | 52% | 51.8% (stage), 51.8% (hub) | own floorplan check | met |
| SLVT share | at most 28% of cells | 5.3% over the assembly | own `slvt_share.sh` (own_checks_04) | met |
| plain channels | at most 12 um | corner channel between S0 and S1 16.0 um, right corridor beside S2 and S3 19.0 um | own `channels.sh` (own_checks_04), top_channels_01 | missed after three attempts |
| static IR drop per rail | at most 3% (1.0% each partition, 2.0% top) | each level within its share in its signoff run; summed over the levels 2.13% VDD, 2.18% VSS | signoff runs, own `ir_sum.sh` (own_checks_04) | met |
| clock arrival across levels | 10 ps between levels (plan, "Clocking") | clk means spread 28.6 ps at SS and 20.6 ps at FF, cfg_clk 32.9 and 20.2 ps | own `clock_tree.sh` (own_checks_04) | missed |
| scan chains | at most 300 flops, one domain | 28 chains, longest 272 (stage); 41, longest 279 (hub); all 156 chains of the routed assembly (41,491 flops) shifted through in simulation | own `scan_shift.sh` (own_checks_04) | met |
| four-state reset | no control output unknown after reset | every sampled control output known | own `four_state.sh` (own_checks_04) | met |
| bench, 12 runs | all pass | 12 of 12 on the RTL and the netlists of every level | signoff `bench`, `gatesim` | met |
| coverage | 90% lines and branches | pass, in CI | signoff `coverage` | met |
| mutants | 85% of 30, 70% of 20 | top 28 of 30 and 19 of 20; hub 27 of 30 and 20 of 20; stage 26 of 30 and 18 of 20 | signoff `mutants` (top_signoff_04, signoff_hub_06, signoff_stage_05) | met; survivors listed in the test plan |
| consistency models | pass | 7 configurations and 11 counterexample runs pass | `make model` | met |

Cell counts are Yosys and OpenROAD counts of kit cells. The SRAM views are
typical-only abstracts, so every timing and power figure that rests on them is
an estimate.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds our simulation models of the kit's SRAMs |
| `tb/` | self-checking top-level testbench (Verilator) |
| `model/` | packet-level reference model, case generator, Murphi models |
| `tests/` | `cases/` generated bench cases (with their generator), `four_state/` and `scan_shift/` own simulations, `faults/` deliberate faults for the own checks |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | own checks, CI, sign-off and hand-off scripts |
| `doc/` | specification (`plan.rst`), interface, design review, test plan, model checking |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command (version 1.6d): it is the
project's sign-off, and only `SIGNOFF PASS` from it counts as signed off. It
also needs Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus
Verilog, Python 3 and, for `make model`, rumur (Debian package `rumur`). The
ASAP7 kit is taken from `$FLOW_HOME/platforms/asap7`.

## Build and test

    make ci        # the test command, run by CI (about 17 minutes)
    make           # every level to GDS, with the partitions' and the segment's abstracts
    make views     # every level's hand-off views in build/handoff
    make signoff   # views, then signoff on every level and the own checks
    make model     # Murphi models, outside CI (about 20 minutes)
    make cases     # regenerate the bench cases from the reference model
    make bench     # signoff's design and bench checks at the top

A partition takes about 55 minutes (stage, 7 threads) to 70 minutes (hub,
6 threads) from RTL to GDS, most of it in detailed routing, and the top about
35 minutes on 14 threads once the partitions' views exist. Those thread counts
are the Makefile's defaults, since detailed routing repeats exactly only at a
fixed count, and `THREADS=n` on the command line overrides them. A full sign-off run
takes about 20 minutes for the stage on 8 cores, an hour for the hub on one
core (45 minutes on 3) and 45 minutes for the top on 8 cores, most of the
top's in DRC. Build products go to `build/`, which may be a link to a cache
folder.

## Open items

Each is also in `signoff/pending`, with its figure.

What is closed: the specification and interface (`doc/`), the review table,
both Murphi models, the reference model and bench (12 runs), coverage and
mutants on every level, the four-state and scan shift simulations, the SLVT
share, the IR drop of every level and summed over the levels, the floorplan
and placement checks of CI, every level's database routed without a router
violation, and, on every level, setup, hold, DRC, LVS, equivalence,
gate-level simulation, crossings and structure. Setup also passes flat.

What is open:

- Top (top_signoff_04): 5 pins over the slew limit on 3 nets, worst 355 ps:
  two hold buffers that drive S0's feedthrough inputs over long wires, and
  S3's reset register input, whose driver is already an SLVT BUFx16f. The
  ECO swaps flavours only and does not touch them. The levels check fails
  because neither partition's run passes, and the channel check's fault
  cannot be judged while the channel check fails on the design.
- Flat timing (flat_timing_04): hold misses by up to 15.0 ps at FF on the
  PHV inputs into the hub's input registers and by 10.2 ps at SS on the
  top's reset input, while the top's own run passes hold at +7.3 ps. In the
  two worst paths the input's clock reference, which flat timing picks among
  every flop of the assembly, comes 47 ps and 166 ps before the capturing
  flop; the top's own run picks it among the top's flops.
- Clock balance (own_checks_04): the levels' mean clk arrivals spread 28.6 ps
  at SS and 20.6 ps at FF, cfg_clk 32.9 and 20.2 ps, against 10 ps.
- Stage (signoff_stage_05): clock slew 74.0 ps at TT on the 9 flops of one
  leaf that also clocks a bank's two SRAM clock pins; the flow hangs each
  SRAM clock pin on the nearest free leaf without counting its load. 20
  slew pins on long wires, worst 381 ps.
- Hub (signoff_hub_06): clock slew 62.4 ps at TT on two pins, 253 slew pins
  (worst 738 ps) and one flop output over its capacitance limit. The hub's
  global-route repair keeps no slew margin, because with 20 ps its route
  overflowed, and this build's placement left more long nets than the one
  of signoff_hub_05 (79 pins). An ECO that added buffers and routed them
  incrementally made both partitions worse and was dropped
  (partition_eco_01), so slew and the flat hold margin can only be won
  before detailed routing.
- Channels: the corner channel between S0 and S1 is 16.0 um and the right
  corridor 19.0 um, above the 12 um limit for plain channels. Wires must
  turn onto partition pins on M4 and M6 inside them, and three attempts at
  12 um overflowed (top_channels_01).
- The segment is 167,641 cells after synthesis against the planned 126,000,
  with `SALU_COUNT` at its lowest accepted value, so 14 SRAM macros instead of
  22. The hub alone is about 38,000 cells against 18,000.
- The 12-bit arrival number wraps after 4,096 new packets, and a
  configuration write to an entry that stays reserved is retried without
  bound. Both are stated in the plan and not covered by a test. Three of the
  hub's and three of the top's mutants survive with a written reason, and
  of the six survivors of the stage's own draw, one cannot change the
  design's behaviour and five have no test or reason yet (test plan).
- RTL freeze: the partitions at commit 598b8d2, the top at 9c82940 (plan,
  "RTL freeze").
