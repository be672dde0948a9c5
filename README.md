# Assent-MAU

Assent-MAU is one segment of a switch pipeline: four stateful match-action
stages with a write-back ring, built in ASAP7 at 1.0 GHz. A 512-bit packet
header vector (PHV) enters from the parser under credit flow control, one per
cycle, and leaves for the next segment at a fixed latency. Each stage reads
its state banks speculatively; writes to earlier stages return on the ring,
and a packet that read an entry too early is marked stale, queued in the ring
hub and replayed. The design has three levels: `mau_stage` (placed four
times), `mau_hub` and `mau_top`.

![The segment after detailed routing, run top_route_06: the notch at lower left, the top's own logic above it, S0 to S2 along the top, the hub and S3 below](runs/img/mau_top_route.png)

**Status: not signed off.** `make` takes every level from an empty build
folder through the whole flow to GDS and the hand-off abstracts, and every
level has had a full `signoff run` in both modes (`func`, `shift`) on that
build, with the assembly timed flat on their extracted parasitics. No level
passes yet. Every miss stands in `signoff/pending` with its figure and
cause, and the list below repeats them.

The figures come from one build with the scripts of commit 5c01e36: the
stage in signoff_stage_04, the hub in signoff_hub_05 (both repeat
signoff_stage_03 and signoff_hub_04 to the figure), the top in top_route_06
and top_signoff_03, the assembly in flat_timing_03 and own_checks_03
(`runs/runs.csv`, `runs/*.rst`, `runs/signoff_*.txt`, `runs/own_checks_03.txt`).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, no violation | stage and hub met; top -11.2 ps on one scan input in functional mode; flat -105.1 ps on the same input | signoff_stage_04, signoff_hub_05, top_signoff_03, flat_timing_03 | missed at the top |
| hold, SS and FF, 10 ps uncertainty | no violation | stage -1.8 ps at FF (one scan path); hub -3.2 ps at FF (2 scan paths); top met (+7.6 ps); flat -68.3 ps at the configuration ring input | same | missed |
| slew | Liberty's 320 ps | stage 14 pins over at SS, hub 79, top 7 | same | missed |
| clock slew at TT | 60 ps | stage met; hub 77.1 ps on 2 pins; top met | same | missed on the hub |
| routing, DRC, LVS trace | clean | router: 0 violations on every level; signoff routing, DRC and LVS clean on every level (the kit has no LVS deck, so LVS is a trace of the metal to the cells' pins) | top_route_06, signoff runs | met |
| cells | about 126,000 | 167,655 after synthesis (4 x 31,986 + 37,959 + 1,752); 207,068 placed cells over the assembly with taps and port buffers | synth_salu_01, own `slvt_share.sh` | above plan with `SALU_COUNT` 2, the lowest accepted value |
| SRAM macros | 22 | 14 (4 x 3 + 2), from `SALU_COUNT` 2 | synth_salu_01 | follows the cell count |
| throughput | 1000 Mpps | 1000 Mpps | bench `workload` | met |
| ring write, last stage's ALU to first stage's bank | at most 8 cycles | 5 | bench `ring_write` | met |
| stale PHV return, queue empty | at most 11 cycles | 4 | bench `stale_return` | met |
| starting utilization per partition | 52% | 51.8% (stage), 51.8% (hub) | own floorplan check | met |
| SLVT share | at most 28% of cells | 5.1% over the assembly | own `slvt_share.sh` (own_checks_03) | met |
| plain channels | at most 12 um | right corridor 19.0 um beside S2 and S3 | own `channels.sh` (own_checks_03), top_channels_01 | missed after three attempts |
| static IR drop per rail | at most 3% (1.0% each partition, 2.0% top) | summed over the levels 2.47% VDD, 2.72% VSS; each level's share: stage 1.03% VSS, hub within 1.0%, top 2.12% VDD | signoff runs, own `ir_sum.sh` (own_checks_03) | sum met, stage and top shares missed |
| clock arrival across levels | 10 ps between levels (plan, "Clocking") | clk means spread 30.3 ps at SS and 25.0 ps at FF, cfg_clk 85.3 and 93.3 ps | own `clock_tree.sh` (own_checks_03) | missed |
| scan chains | at most 300 flops, one domain | 28 chains, longest 271 (stage); 41, longest 279 (hub); all 156 chains of the routed assembly (41,491 flops) shifted through in simulation | own `scan_shift.sh` (own_checks_03) | met |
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

- Top (top_signoff_03): setup -11.2 ps at SS in functional mode on
  `scan_in[145]` into the hub. The path is the 400 ps input budget, an SLVT
  port buffer and 103 ps of unbuffered wire, so the ECO's flavour swaps
  cannot reach it. It needs a repeater, or a written reason for not timing
  the scan inputs in functional mode; neither is done. The top's grid drops
  2.12% on VDD against its 2.0% share, at a clk feed buffer on the top edge,
  and 7 pins miss the slew limit. The top's levels check fails because
  neither partition's run passes.
- Flat timing (flat_timing_03): the same scan input misses by 105.1 ps flat,
  so the hub's abstract is about 94 ps optimistic there, which is not yet
  explained. Hold misses by 68.3 ps at FF at the configuration ring input
  (`cfg_in_data` into `u_config.ring_data`) while the top's own run passes
  hold, and by 8.2 ps on the PHV inputs into the hub.
- Clock balance (own_checks_03): the levels' mean clk arrivals spread 30.3 ps
  at SS and 25.0 ps at FF, against 10 ps, and the cfg_clk feeds come 17 to
  102 ps before the top's own cfg_clk flops.
- Stage (signoff_stage_04): hold -1.8 ps at FF on one scan path, 14 slew
  pins on long wires, and a drop of 1.03% on VSS against its 1.0% share.
- Hub (signoff_hub_05): hold -3.2 ps at FF on two scan paths, clock slew
  77.1 ps at TT on two pins and 79 slew pins. An ECO that added buffers and
  routed them incrementally made both partitions worse and was dropped
  (partition_eco_01), so the partitions keep no hold margin for flat timing.
- The top's right corridor is 19 um, above the 12 um limit for plain
  channels. Wires must turn onto partition pins on M4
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
