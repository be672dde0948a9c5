# Assent-MAU

Assent-MAU is one segment of a switch pipeline: four stateful match-action
stages with a write-back ring, built in ASAP7 at 1.0 GHz. A 512-bit packet
header vector (PHV) enters from the parser under credit flow control, one per
cycle, and leaves for the next segment at a fixed latency. Each stage reads
its state banks speculatively; writes to earlier stages return on the ring,
and a packet that read an entry too early is marked stale, queued in the ring
hub and replayed. The design has three levels: `mau_stage` (placed four
times), `mau_hub` and `mau_top`.

![Stage partition after detailed routing, run partition_route_01](runs/img/mau_stage_route.png)

**Status: not signed off.** Both partitions are routed without a router
violation, extracted and streamed to GDS, and each has had a full `signoff
run` in both modes (`func`, `shift`); neither passes, and every miss stands in
`signoff/pending` with its figure. The top level is detailed-routed without a
router violation on the routed partitions' views (setup +37 ps at SS, hold
-20 ps at FF in the flow's own timing, run top_route_01), but it has no GDS
or full sign-off run in this landing. CI fails
on one own floorplan check of the stage (open items below). The figures below come from the runs named in each row (`runs/runs.csv`,
`runs/*.rst`, `runs/signoff_*.txt`). The partitions' route and sign-off
figures come from the flow scripts of commit 598b8d2. The pending list, the
hub's `[[crossing]]` and `[[allow]]` entries and the scan fault's tracer
changed after those runs (run signoff_01).

## Targets and results

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, no violation | signoff on the routed partitions: stage -64 ps (113 endpoints, key_select to the hash), hub -189 ps (257 endpoints, tag_select to the tag hash) | signoff_stage_01, signoff_hub_01 | missed |
| hold, SS and FF, 10 ps uncertainty | no violation | signoff: stage -4 ps at FF (7 endpoints), hub -18 ps at FF (21 scan paths) | signoff_stage_01, signoff_hub_01 | missed |
| slew | Liberty's 320 ps | stage 142 pins over at SS, hub 284 pins, worst 641 ps | signoff_stage_01, signoff_hub_01 | missed |
| routing, DRC, LVS trace | clean | router, signoff routing, DRC and LVS: no violation in either partition; the kit has no antenna rules and no LVS deck | partition_route_01, signoff_01 | met on the partitions |
| cells | about 126,000 | 167,655 after synthesis (4 x 31,986 + 37,959 + 1,752); routed partitions 36,596 and 50,780 logic cells | synth_salu_01, partition_route_01 | above plan with `SALU_COUNT` 2, the lowest accepted value |
| SRAM macros | 22 | 14 (4 x 3 + 2), from `SALU_COUNT` 2 | synth_salu_01 | follows the cell count |
| throughput | 1000 Mpps | 1000 Mpps | bench `workload` | met |
| ring write, last stage's ALU to first stage's bank | at most 8 cycles | 5 | bench `ring_write` | met |
| stale PHV return, queue empty | at most 11 cycles | 4 | bench `stale_return` | met |
| starting utilization per partition | 52% | 51.8% (stage), 51.8% (hub) | own floorplan check | met |
| SLVT share | at most 28% of cells | 4.4% over the assembly (clock-tree databases) | own `slvt_share.sh` | met before routing |
| plain channels | at most 12 um | corner channel 22.0 um, right corridor 26.0 um, top and bottom bands 13.5 and 13.6 um | own `channels.sh`, top_groute_01 | missed |
| scan chains | at most 300 flops, one domain | 28 chains, longest 273 (stage); 41, longest 279 (hub); every chain shifted through in simulation on the routed partitions, and all 157 on the placed assembly | own `scan_shift.sh` | met |
| static IR drop per rail | at most 3% (1.0% each partition, 2.0% top) | signoff: stage 1.06% VDD; hub within 1.0%; own estimate summed over the levels 3.96% VDD, 4.11% VSS | signoff runs, own `ir_sum.sh` | missed |
| clock arrival across levels | 10 ps between levels (plan, "Clocking") | hub flops arrive 51 ps after the stage's at FF; top tree not balanced yet | own `clock_tree.sh` | missed |
| four-state reset | no control output unknown after reset | 30 of 30 signals known in all samples | own `four_state.sh` | met |
| bench, 12 runs | all pass | 12 of 12 on the RTL | signoff `bench` | met |
| coverage | 90% lines and branches | pass, in CI | signoff `coverage` | met |
| mutants | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | signoff `mutants` | met |
| consistency models | pass | 7 configurations and 11 counterexample runs pass | `make model` | met |

Cell counts are Yosys and OpenROAD counts of kit cells without taps and
fill. The SRAM views are typical-only abstracts, so every timing and power
figure that rests on them is an estimate.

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

    make ci        # the test command, run by CI (about 18 minutes on 15 cores)
    make           # both partitions to GDS and their views, the top through placement
    make views     # every level's hand-off views in build/handoff (needs the top's route, not in this landing)
    make signoff   # views, then signoff on every level and the own checks
    make model     # Murphi models, outside CI (about 20 minutes)
    make cases     # regenerate the bench cases from the reference model
    make bench     # signoff's design and bench checks at the top

A partition takes about two hours from RTL to GDS on 7 threads, most of it
in detailed routing. Build products go to `build/`, which may be a link to a
cache folder.

## Open items

Each is also in `signoff/pending`, with its figure.

What is closed: the specification and interface (`doc/`), the review table,
both Murphi models, the reference model and bench (12 runs), coverage and
mutants at the top, the four-state and scan shift simulations, both
partitions routed without a router, routing-rule, DRC or LVS error, and CI's other steps.

What is open:

- Timing of the routed partitions: setup -64 ps (stage) and -189 ps (hub) at
  SS, hold -4 and -18 ps at FF, and 142 and 284 pins over the slew limit. The
  worst paths start at the configuration select registers (`key_select`,
  `tag_select`), whose long nets kept slews just under the limit at
  placement. The ECO round (`flow/eco.tcl`) repairs them on the routed
  database, but its detailed route of the changed nets did not converge in
  this landing, so it is not in the make chain (run partition_route_01).
- The hub's port registers of the queue head sit up to 86 ps from the mean
  clock arrival (50 ps allowed), and both partitions have a few clock pins at
  68 to 70 ps of slew at TT (60 ps allowed).
- The stage's own grid drops 1.06% on VDD against its 1.0% share.
- CI fails on the own floorplan check of the stage: since the action SRAM
  moved to 36 um from the left edge, the top bank's connected cells lie 83 in
  front of its west-facing pins and 85 behind (49%, more than 50% asked). The
  bank's orientation or place must change, which means a new run of the
  stage from the floorplan.
- The hub's own mutant draw catches 22 of 30 (85% needed): the bench does not
  observe flow tags, the key select or the memory-write readback.
- The top is routed (run top_route_01) with hold -20 ps at FF, but it has no
  GDS or sign-off run here. Across the levels the hub's flops arrive 51 ps
  after the stage's at FF (10 ps allowed). Flat timing across the levels has
  only had a dry run on estimated parasitics.
- The top's corner channel and right corridor are 22 and 26 um, above the
  12 um limit for plain channels, and the top and bottom bands 13.5 um. Wires
  must turn onto partition pins on M4 and M6 inside the channel, so M7 over
  the partitions gives them no capacity (run top_groute_01).
- The segment is 167,655 cells after synthesis against the planned 126,000,
  with `SALU_COUNT` at its lowest accepted value, so 14 SRAM macros instead of
  22. The hub alone is about 38,000 cells against 18,000.
- The 12-bit arrival number wraps after 4,096 new packets, and a
  configuration write to an entry that stays reserved is retried without
  bound. Both are stated in the plan and not covered by a test.
- RTL freeze is declared for the partitions at commit 598b8d2 (plan, "RTL
  freeze"). The top's RTL now has one reset register for each partition (run
  top_reset_01) and is not frozen yet.
