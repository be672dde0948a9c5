# Assent-MAU

Assent-MAU is one segment of a switch pipeline: four stateful match-action
stages with a write-back ring, built in ASAP7 at 1.0 GHz. A 512-bit packet
header vector (PHV) enters from the parser under credit flow control, one per
cycle, and leaves for the next segment at a fixed latency. Each stage reads
its state banks speculatively; writes to earlier stages return on the ring,
and a packet that read an entry too early is marked stale, queued in the ring
hub and replayed. The design has three levels: `mau_stage` (placed four
times), `mau_hub` and `mau_top`.

![The segment after detailed routing, run top_route_02: the notch at lower left, the top's own logic above it, S0 to S2 along the top, the hub and S3 below](runs/img/mau_top_route.png)

**Status: not signed off.** Every level has been taken through the whole
flow to GDS and through a full `signoff run` in both modes (`func`,
`shift`), and the assembly has been timed flat on their extracted
parasitics. No level passes yet. Every miss stands in `signoff/pending` with
its figure and cause, and the list below repeats them. The figures come from
the runs named in each row (`runs/runs.csv`, `runs/*.rst`,
`runs/signoff_*.txt`).

The stage and the hub in this landing are the routed databases of
partition_route_02 and partition_route_03 with the ECO of partition_eco_02,
built with the scripts of commit 20dead1 and signed off in signoff_stage_03
and signoff_hub_04. The top was run again on them with this landing's tree
step (commit 20dead1) and stopped at detailed route with two shorts against
S0's edge (top_route_03, top_route_04). The landed route script's fix for
them was tried only by hand, so `make` has not yet been seen to get through
the top. The top's figures, the flat timing and the
assembly's own checks therefore still come from the top of top_route_02
(scripts of commit 64504f1), which carries the stage before this ECO and the
hub of partition_route_01.

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, no violation | stage and hub met; top -11.4 ps on one scan output in functional mode; flat -184.7 ps, on the first pass's hub under the top | signoff_stage_03, signoff_hub_04, top_signoff_02, flat_timing_02 | missed at the top |
| hold, SS and FF, 10 ps uncertainty | no violation | stage -1.8 ps at FF (one scan path); hub -3.2 ps at FF (2 scan paths); top -23.8 ps at FF (407 PHV inputs into the hub); flat -21.2 ps | same | missed |
| slew | Liberty's 320 ps | stage 14 pins over at SS, hub 79, top 4 | same | missed |
| clock slew at TT | 60 ps | stage met; hub 77.1 ps on 2 pins; top met | same | missed on the hub |
| routing, DRC, LVS trace | clean | router: 0 violations on every level's landed database; signoff routing, DRC and LVS clean on every level (the kit has no LVS deck, so LVS is a trace of the metal to the cells' pins); the top on this landing's partitions stopped at 2 router shorts | partition_route_02, partition_route_03, top_route_02, top_route_03, signoff runs | met on the landed databases |
| cells | about 126,000 | 167,655 after synthesis (4 x 31,986 + 37,959 + 1,752); 207,068 placed cells over the assembly with taps and port buffers | synth_salu_01, own `slvt_share.sh` | above plan with `SALU_COUNT` 2, the lowest accepted value |
| SRAM macros | 22 | 14 (4 x 3 + 2), from `SALU_COUNT` 2 | synth_salu_01 | follows the cell count |
| throughput | 1000 Mpps | 1000 Mpps | bench `workload` | met |
| ring write, last stage's ALU to first stage's bank | at most 8 cycles | 5 | bench `ring_write` | met |
| stale PHV return, queue empty | at most 11 cycles | 4 | bench `stale_return` | met |
| starting utilization per partition | 52% | 51.8% (stage), 51.8% (hub) | own floorplan check | met |
| SLVT share | at most 28% of cells | 4.9% over the assembly | own `slvt_share.sh` on the final databases | met |
| plain channels | at most 12 um | corner channel 16.0 um, right corridor 19.0 um; the bands along the outline 10.1 and 10.4 um | own `channels.sh`, top_channels_01 | missed after three attempts |
| static IR drop per rail | at most 3% (1.0% each partition, 2.0% top) | summed over the levels 2.47% VDD, 2.73% VSS; each level's share: stage 1.03% VSS, hub within 1.0%, top 2.04% VDD and 2.10% VSS | signoff runs, own `ir_sum.sh` (own_checks_02) | sum met, stage and top shares missed |
| clock arrival across levels | 10 ps between levels (plan, "Clocking") | clk means spread 122.6 ps at SS and 69.9 ps at FF | own `clock_tree.sh` on top_route_02 | missed |
| scan chains | at most 300 flops, one domain | 28 chains, longest 271 (stage); 41, longest 279 (hub); every chain shifted through in simulation on each partition's database of this landing, and all 157 through the routed assembly of top_route_02 (41,491 flops) | own `scan_shift.sh` | met |
| four-state reset | no control output unknown after reset | every sampled control output known | own `four_state.sh` | met |
| bench, 12 runs | all pass | 12 of 12 on the RTL and the netlists of every level | signoff `bench`, `gatesim` | met |
| coverage | 90% lines and branches | pass, in CI | signoff `coverage` | met |
| mutants | 85% of 30, 70% of 20 | top 28 of 30; hub 27 of 30 and 20 of 20; stage pass | signoff `mutants` (signoff_hub_02, top_signoff_02) | met |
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

A partition takes about 50 minutes (stage, 7 threads) to 90 minutes (hub,
6 threads) from RTL to GDS, most of it in detailed routing, and the top about
an hour on 14 threads once the partitions' views exist. Those thread counts
are the Makefile's defaults, since detailed routing repeats exactly only at a
fixed count, and `THREADS=n` on the command line overrides them. A full sign-off run
takes 20 to 30 minutes for a partition and about an hour for the top, most
of it in DRC. Build products go to `build/`, which may be a link to a cache
folder.

## Open items

Each is also in `signoff/pending`, with its figure.

What is closed: the specification and interface (`doc/`), the review table,
both Murphi models, the reference model and bench (12 runs), coverage and
mutants on every level, the four-state and scan shift simulations, the SLVT
share, the summed IR drop, the floorplan and placement checks of CI, every
landed level's database routed without a router violation, and, on every
level, DRC, LVS, equivalence, gate-level simulation, crossings and
structure.

What is open:

- Top: `make` stopped at the top's detailed route in both runs on this
  landing's partitions and tree step. The router reached one corner-channel
  pin of S0 (`ft_i_side[5]`) from M7 through a via on the pin, ran the net
  along the M7 track just inside S0's edge and left it by an M6 jog whose
  line end reached 0.05 um into S0's obstruction (top_route_03,
  top_route_04). `flow/top_route.tcl` now blocks M7 over such an edge for
  the second pass. That routed to 0 violations as a second pass run by hand
  on the failed database, and has not been rebuilt by make. The top's new
  ECO stage, which balances the partitions' clock feeds on extracted
  parasitics by flavour swaps of their delay stages, has therefore not run
  on a routed top; it was run only on the routed top of top_route_02 to try
  its measurement and choice of swaps.
- Top (figures of top_route_02, top_signoff_02): hold -23.8 ps at FF on
  the PHV inputs into the hub and setup -11.4 ps on one scan output, both
  from the clock balance between the top's flops and the partitions, which
  drifted by up to 156 ps between the tree step and the routed top; the
  levels' mean clock arrivals spread 123 ps at SS against 10 ps. The top's
  own grid drops 2.04% (VDD) and 2.10% (VSS) against 2.0%, at the clock root
  and feed buffers beside the clock ports, which the tree step now builds in
  the smaller BUFx4f.
- Flat timing of the assembly (flat_timing_02) fails on the first pass's
  hub, on hold at the configuration ring's input and on the hub's PHV input.
  It has to be run again once the top is rebuilt on this landing's hub.
- Stage (signoff_stage_03): hold -1.8 ps at FF on one scan path, 14 slew
  pins on long wires, and a drop of 1.03% on VSS against its 1.0% share. The
  stale `mau_stage:clocks` row fails this run: the stage's clock slew now
  passes, and the row is taken out.
- Hub (signoff_hub_04): hold -3.2 ps at FF on two scan paths, clock slew
  77.1 ps at TT on two pins and 79 slew pins. An ECO that added buffers and
  routed them incrementally made both partitions worse and was dropped
  (partition_eco_01), so the partitions keep no hold margin for flat timing.
- The top's corner channel and right corridor are 16 and 19 um, above the
  12 um limit for plain channels. Wires must turn onto partition pins on M4
  and M6 inside the channel, and three attempts at 12 um overflowed
  (top_channels_01).
- The segment is 167,655 cells after synthesis against the planned 126,000,
  with `SALU_COUNT` at its lowest accepted value, so 14 SRAM macros instead of
  22. The hub alone is about 38,000 cells against 18,000.
- The 12-bit arrival number wraps after 4,096 new packets, and a
  configuration write to an entry that stays reserved is retried without
  bound. Both are stated in the plan and not covered by a test. Three of the
  hub's mutants survive because nothing at the ports or registers tells them
  apart (test plan).
- RTL freeze: the partitions at commit 598b8d2, the top at 9c82940 (plan,
  "RTL freeze").
