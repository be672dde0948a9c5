# Assent-MAU

Assent-MAU is one segment of a switch pipeline: four stateful match-action
stages with a write-back ring, built in ASAP7 at 1.0 GHz. A 512-bit packet
header vector (PHV) enters from the parser under credit flow control, one per
cycle, and leaves for the next segment at a fixed latency. Each stage reads
its state banks speculatively; writes to earlier stages return on the ring,
and a packet that read an entry too early is marked stale, queued in the ring
hub and replayed. The design has three levels: `mau_stage` (placed four
times), `mau_hub` and `mau_top`.

![The segment after detailed routing, run release_signoff_03: the notch at lower left, the top's own logic above it, S0 to S2 along the top, the hub and S3 below](runs/img/mau_top_route.png)

**Status: the RTL was repaired after release 1.2. On the repaired RTL
`mau_stage` is signed off (SIGNOFF PASS, signoff_stage_14, flow of commit
5fd8dc0); `mau_hub` is not, since its routed ECO did not converge, and the
top, the views, the flat timing and the own checks have not been run; the
segment is not signed off.** Commits ee02a08, 3c7e53a and 4f09e9a repaired three faults: every
node now takes one power-on decision from the top, made from the overlap
of the two resets at the ports and passed to the partitions on a new pin,
`config_rst_n`; the held table keeps a waiting flag for every bank entry,
so a HOLD is never lost; and a ring reset that cuts a `MEM_WRITE` stops its
tries, so the cut write is done whole or not at all and the next frame is
answered only by its own bubble. The bench has a test for each, which fails
on the RTL before the repair.

The stage of the repaired RTL (partition_route_13) is 33,321 cells after
synthesis on a 105.84 x 120.96 um die (12,802 um2), and signs off with
+4.4 ps of setup at SS, +4.6 ps of hold at FF, 47.6 ps of port skew and
no slew or capacitance pin over (signoff_stage_14,
`runs/signoff_stage_14.txt`). Its routed ECO now gives the nets it does
not touch the guides of their route back, mends every net over 290 ps,
and routes the level again in full; a last swap stage mends the few
picoseconds of setup that the new route moves. The hub's first routed ECO
on the repaired RTL signed off as SIGNOFF FAIL (setup -208.4 ps, 25 slew
pins, port skew 54.2 ps, signoff_hub_15), from detours that its
incremental global route gave nets and one clock branch. Its run with the
same repairs (partition_route_14) changed 79 cells, and its full detailed
route did not converge: 461 router violations after 16 iterations and
2 h 35 min, when it was stopped, where the hub's first route reached 0 after
33. The hub, and with it the top, the views, the flat timing and the own
checks, are therefore not run on the repaired RTL. Each open item stands in
`signoff/pending`.

The table below therefore gives the figures of release 1.2 (commit cf007ed,
run release_signoff_04), whose RTL is the one before the repair. That
release repeated release 1.1 exactly, so the table keeps the run names of
release 1.1. There `mau_stage` and `mau_hub` gave SIGNOFF PASS
(signoff_stage_11, signoff_hub_13, and under `--release`), the top SIGNOFF
OPEN on the outline goal and the channel check's fault (signoff_top_12),
the flat timing passed (+5.8 ps setup at SS, +0.4 ps hold at FF), and the
own checks passed except the plain channels. The repaired RTL adds 1,217
cells to each stage (33,324), which widens the stage by 2.6 um at the same
52% utilization, so the box of the repaired design will be wider than the
one below (an estimate from the stage's floorplan; the top was not built).

The figures of release 1.2 come from release_signoff_03's runs. See `runs/release_signoff_03.rst`,
`runs/runs.csv`, `runs/signoff_*.txt` and `runs/own_checks_09.txt`. The bench
gained rider rounds in `queue_threshold` after the release (commit 57c5552),
so the bench, gate-level and mutant checks were run again on the same build,
and the mutants row comes from those runs (`runs/bench_mutants_15.txt`).
The rider rounds gained a second pair in commit cf007ed, and commit 90ce9b7
raised the guest and rider rounds so that the hub's match and order check
each decide in all 64 queue rows. Commit 0c5440c added a reader at every
distance behind a writer in every window of every bank, so that each of the
240 window positions compares a live reservation. Commit f93aa7b reads
every register at its reset value and sends flows whose different keys give
one tag. Those checks were run again after each
(`runs/bench_mutants_16.txt` to `runs/bench_mutants_19.txt`), with the same
draws and survivors.

## Targets and results

Release 1.2, the RTL before the repair (see the status above). On the
repaired RTL all twelve bench runs pass, and `signoff run --only
bench,mutants` catches 29 of 30 and 19 of 20 in the stage, 27 of 30 and 20
of 20 in the hub and 29 of 30 and 18 of 20 in the top (mutants_repaired_01
in `runs/runs.csv`), with the survivors of release 1.2.

| target | specification | measured | run | status |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, no violation | stage +5.1 ps, hub +5.1 ps, top +72.9 ps; flat +5.8 ps (S1's action SRAM into its operand register) | signoff_stage_11, signoff_hub_13, signoff_top_12, own `flat_timing.sh` (own_checks_09) | met |
| hold, SS and FF, 10 ps uncertainty | no violation | stage +2.4 ps, hub +0.4 ps, top +0.2 ps (each at FF); flat +0.4 ps at FF inside the hub, every level boundary passes | signoff_stage_11, signoff_hub_13, signoff_top_12, own_checks_09 | met |
| slew | Liberty's 320 ps | no pin over on any level, after the routed ECO's driver repair | signoff_stage_11, signoff_hub_13, signoff_top_12 | met |
| clock slew at TT | 60 ps | stage 47.0 ps, hub 48.2 ps, top 53.6 ps | signoff_stage_11, signoff_hub_13, signoff_top_12 | met |
| routing, DRC, LVS trace | clean | router: 0 violations on every level; sign-off routing, DRC and LVS clean on every level (the kit has no LVS deck, so LVS is a trace of the metal to the cells' pins) | release_signoff_03 (flow logs), signoff_stage_11, signoff_hub_13, signoff_top_12 | met |
| cells | about 126,000 | 168,148 after synthesis (4 x 32,107 + 37,968 + 1,752); 208,974 placed cells over the assembly with taps and buffers | signoff runs, own `slvt_share.sh` (own_checks_09) | above plan with `SALU_COUNT` 2, the lowest accepted value |
| SRAM macros | 22 | 14 (4 x 3 + 2), from `SALU_COUNT` 2 | synth_salu_01 | follows the cell count |
| die area (outline goal) | at most 143,000 um2 | 150,503 um2 (548.6 x 274.3 um box) | signoff_top_12 | missed with the channels |
| throughput | 1000 Mpps | 1000 Mpps | bench `workload` | met |
| ring write, last stage's ALU to first stage's bank | at most 8 cycles | 5 | bench `ring_write` | met |
| stale PHV return, queue empty | at most 11 cycles | 4 | bench `stale_return` | met |
| starting utilization per partition | 52% | 51.7% (stage), 51.9% (hub) | own floorplan check (own_checks_09) | met |
| SLVT share | at most 28% of cells | 5.07% over the assembly | own `slvt_share.sh` (own_checks_09) | met |
| plain channels | at most 12 um | corner channel between S0 and S1 16.0 um, right corridor beside S2 and S3 19.0 um | own `channels.sh` (own_checks_09), top_channels_01, top_channels_02, top_channels_03 | missed after three attempts |
| static IR drop per rail | at most 3% (1.0% each partition, 2.0% top) | each level within its share (stage 0.96%, hub 0.51%, top 1.71%); summed over the levels 2.67% VDD, 2.14% VSS | signoff_stage_11, signoff_hub_13, signoff_top_12, own `ir_sum.sh` (own_checks_09) | met |
| clock balance across levels | each boundary's offset within its hold budget less 5 ps (plan, "Clocking") | 52 of 52 boundaries, tightest budget 14.7 ps (top into S2, receiver 23.1 ps earlier, 37.7 ps of hold slack); spread of mean `clk` arrivals 24.9 ps (SS) and 29.7 ps (FF), reported only | own `clock_tree.sh` (own_checks_09) | met |
| scan chains | at most 300 flops, one domain | all 157 chains of the routed assembly (41,551 flops) shifted through in simulation; longest 279 | own `scan_shift.sh` (own_checks_09), `make views` chain table | met |
| four-state reset | no control output unknown after reset | every sampled control output known | own `four_state.sh` (own_checks_09) | met |
| bench | all runs pass | 12 runs, 16 of 16 items on the RTL and 24 of 24 gate-level items on every level | signoff `bench`, `gatesim` (signoff_stage_11, signoff_hub_13, signoff_top_12; again after the bench changes of commits 57c5552, cf007ed, 90ce9b7, 0c5440c and f93aa7b in bench_*_15 to bench_*_19 of every level) | met |
| coverage | 90% lines and branches | pass on every level | signoff `coverage` (same runs) | met |
| mutants | 85% of 30, 70% of 20 | stage 29 of 30 and 19 of 20; hub 27 of 30 and 20 of 20; top 29 of 30 and 18 of 20 | signoff `mutants` (bench_stage_19, bench_hub_19, bench_top_19, on the build of release_signoff_03 with the bench of commit f93aa7b) | met; every survivor of these draws has a written reason why no test can catch it (test plan). A second draw of the top (`--seed 2`, not the sign-off's) catches only 24 of 30 and 17 of 20 (bench_top_seed2b); its survivors are listed as open in the test plan |
| consistency models | pass | 8 of 9 configurations pass and 14 counterexample runs fail as intended; `message_protocol` exceeds its replay bound of five and is a listed miss (`message_protocol_seven` passes at seven) | `make model` (at commit bbf7645, after release_signoff_03) | one listed miss |
| power, workload at TT | none stated | 185.0 mW summed over the levels' own runs (4 x 39.4 + 23.7 + 3.5, the top's own logic) | signoff `power` (signoff_stage_11, signoff_hub_13, signoff_top_12) | estimate (typical-only SRAM views) |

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
| `doc/` | specification (`plan.rst`), interface, design review, test plan, model checking, integration notes, port budgets, bus plan, pin orders |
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
    make views     # every level's hand-off views and a manifest in build/handoff
    make pin-orders  # the pin order table of the documents, from the routed top
    make port-slack  # flat slack of every partition port group, after make flat-timing
    make signoff   # views, then signoff on every level and the own checks
    make model     # Murphi models, outside CI (about 20 minutes)
    make cases     # regenerate the bench cases from the reference model
    make bench     # signoff's design and bench checks at the top

The routed ECO now routes each partition again in full: 83 minutes on the
stage in partition_route_13 (7 threads), on top of its first detailed route
of about 75 minutes, so a partition takes about three hours from RTL to its
abstract (from the steps' logs; no build from an empty folder has been
timed with this flow), and the top about 25 minutes on 14 threads once the
partitions' views exist. Those thread counts are the Makefile's defaults,
since detailed routing repeats exactly only at a fixed count, and
`THREADS=n` on the command line overrides them. Before the routed ECO
routed in full, `SIGNOFF_JOBS=7 make -j2 signoff` from an empty build folder
took 4 h 4 min on 15 cores (release_signoff_03): the partitions side by
side, the top, the views in 18 minutes, the partitions' sign-off side by
side in 17 minutes, the top's in 42 minutes (most of it in DRC), then the
own checks in 28 minutes. Build products go to
`build/`, which may be a link to a cache folder.

## Open items

Each is also in `signoff/pending`, with its figure.

What is closed on the repaired RTL: the specification and interface
(`doc/`), the review table (R23 to R26 from a review of the repair), the
reference model and bench (12 runs, with the tests of the three repairs),
mutants on every level at the RTL, the four-state simulation, CI (commit
c242ca3) and `mau_stage`, signed off (signoff_stage_14). What was
closed on release 1.2, the RTL before the repair, is in the table above:
`mau_stage` and `mau_hub` signed off, the top passing every check but the
outline goal and the channel check's fault, the flat timing, and the own
checks but the channels. The hand-off views and pin orders in `doc/` are
those of release 1.2 and lack the new `config_rst_n` pins.

What is open:

- The repaired RTL is not signed off as a segment. `mau_stage` passes
  (signoff_stage_14). The hub's routed ECO of signoff_hub_15 missed setup by
  208.4 ps with 25 slew pins and 54.2 ps of port skew; the repaired routed
  ECO (commit 1276d68) changed 79 cells in the hub (partition_route_14), and
  its full detailed route did not converge (461 violations after 16
  iterations). The hub's routing is near its limit: its first route took
  33 iterations to reach 0, and its congestion map after global routing
  shows most of the die at 80 to 100% of its routing resources
  (release_signoff_05, `runs/img/mau_hub_congestion_release05.png`). The top, views, flat timing, own checks, pin
  orders and port slack wait for the hub. A scratch run that mended only
  the nets over the 320 ps limit (49 cells, hub_eco_trial_01, not the
  flow) routed to 0 violations in 33 iterations; its timing was not read.

- Top (signoff_top_12): the outline goal fails with the channels, and the
  channel check's fault cannot be judged while the channel check fails on
  the design.
- Channels and die area: the corner channel between S0 and S1 is 16.0 um and
  the right corridor 19.0 um, above the 12 um limit for plain channels, so
  the box is 548.6 x 274.3 um (150,503 um2) against the outline goal of
  143,000 um2. Wires must turn onto partition pins on M4 and M6 inside these
  vertical channels. Two routing attempts overflowed at 12 um
  (top_channels_01), and a floorplan with straight hops (the hub's link into
  S0's bottom edge, S2 into S3 across the middle channel) met 12 um and timing
  at global route (top_channels_02) but was not adopted: a fresh review of the
  changed plan showed that the stage's second pin sets need 1,372 muxes and
  726 port buffers, which widen the box past the outline goal (design review
  R17), and that one set lands beside and under the stage's SRAMs (R18). A
  second pin shape of the same port, without logic, was probed on the
  stage's database: the router joins a net to only one shape of a port, so
  the flow would have to draw 2,098 joins across the stage, about 88% of the
  free M5 at its bottom edge by estimate (top_channels_03). It was not
  adopted.
- The segment is 168,148 cells after synthesis against the planned 126,000,
  with `SALU_COUNT` at its lowest accepted value, so 14 SRAM macros instead of
  22. The hub alone is about 38,000 cells against 18,000.
- Bench: a second mutant draw of the top (`--seed 2`, not the sign-off's
  draw) catches 25 of 30 and 18 of 20 on the repaired RTL
  (bench_top_seed2c, `runs/bench_top_seed2c.txt`), below the 85% bar of
  the first group; it caught 24 and 17 before the repair
  (bench_top_seed2b). One survivor cannot be seen at the ports, and the
  others are open (test plan, "A second draw").
- Models: `message_protocol` needs seven replays under the configuration mark
  against its bound of five (model checking, case 11).
- A configuration reset stops the tries of a `MEM_WRITE`: a try already on
  its way may still land whole, so the cut write is done whole or not at
  all, and it is never acknowledged (interface, "Reset pulses").
- Hold margins at FF are thin: +0.4 ps in the hub and +0.2 ps in the top
  (signoff_hub_13, signoff_top_12), +0.4 ps flat. They pass, but a small
  change of extraction or library would turn them.
- RTL freeze: every level at commit 4f09e9a (plan, "RTL freeze", which lists
  each change after the first freeze at 598b8d2 and 9c82940).

## Release 1.2

Release 1.2 is commit cf007ed. `SIGNOFF_JOBS=7 make -j2 signoff` ran in a
clean checkout of that commit with an empty build folder (run
release_signoff_04, `runs/release_signoff_04.rst`), with the release runs
beside it. No flow input changed after release 1.1, and the flow repeated
it exactly: the final DEF of every level is the same byte for byte, every
sign-off figure is the same, and the own checks print the same lines. Only
the top's mutant share rose, from 28 to 29 of 30, with the rider rounds of
`queue_threshold`. The later bench parts (commits 90ce9b7 to f93aa7b) ran on
the same netlists (bench_*_17 to bench_*_19).

| level | run | verdict |
|---|---|---|
| `mau_stage` | signoff_stage_12, release_stage_05 | SIGNOFF PASS in both |
| `mau_hub` | signoff_hub_14, release_hub_06 | SIGNOFF PASS in both |
| `mau_top` | signoff_top_13 | SIGNOFF OPEN: 29 checks pass; open: goals, faults |
| `mau_top` | release_top_05 | SIGNOFF FAIL: 29 checks pass; goals and faults, both pending, fail under the release bars |

The own checks (own_checks_10) pass but for the plain channels, and the
pending items are those of release 1.1 below.

## Release 1.1

Release 1.1 is commit bbf7645. Its figures come from `SIGNOFF_JOBS=7 make
-j2 signoff` in a clean checkout of that commit with an empty build folder
(run release_signoff_03, `runs/release_signoff_03.rst`), followed by `make
port-slack`. It replaces release 1.0 (commit 83086c8, run
release_signoff_02): the clock tree step now splits wide branches and the
routed ECO sizes the far feeder of a copied driver (partition_route_07), so
the hub and the top changed, and the flat setup miss of release 1.0
(-12.9 ps on one scan input) is gone. The stage's databases are the same as
in release 1.0. The commits after bbf7645 change records, documents and
`signoff/pending`, and no flow input.

The partitions are signed off, the segment is not. `signoff run --release`
on the same build says:

| level | run | verdict |
|---|---|---|
| `mau_stage` | release_stage_04 | SIGNOFF PASS: 29 checks pass |
| `mau_hub` | release_hub_05 | SIGNOFF PASS: 28 checks pass |
| `mau_top` | release_top_04 | SIGNOFF FAIL: 29 checks pass; goals and faults, both pending, fail under the release bars |

The runs inside `make signoff` say SIGNOFF PASS for the stage and the hub
(signoff_stage_11, signoff_hub_13) and SIGNOFF OPEN for the top
(signoff_top_12: 29 checks pass; open: goals, faults). Every level's
`record` check passed, since `runs/signoff.csv` already held this flow's
figures. The own checks pass but for the plain channels (own_checks_09).

Pending, with figure and cause (`signoff/pending`):

| item | figure | cause |
|---|---|---|
| top goals | die area 150,503 um2 against 143,000 | the two channels over 12 um |
| top faults | channel fault not judged | the channel check fails on the design |
| channels | 16.0 and 19.0 um against 12 um | wires turn onto edge pins inside vertical channels; three attempts recorded |
