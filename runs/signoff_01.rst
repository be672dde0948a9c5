signoff_01: first full sign-off runs of the routed partitions
=============================================================

``signoff run signoff/LEVEL.toml -j 4 --record`` ran on each partition's
routed database of partition_route_01 (``build/LEVEL/final.odb`` and
``final.gds``), in both modes. The verdict lines are in
``runs/signoff_stage_01.txt`` and ``runs/signoff_hub_01.txt``. The figures
went into ``runs/signoff.csv``.

Both runs said ``SIGNOFF FAIL``. Most of the failed checks failed only
because ``signoff/pending`` still listed them as open from the placement
stage ("nothing fails under the pending row"). With those rows left out, the
real misses are:

============  ==========================================  ===========================================
check         mau_stage                                   mau_hub
============  ==========================================  ===========================================
slack         setup -64 ps (113 endpoints), ft -28 ps,    setup -189 ps (257), out_o -53 ps, hold
              hold -4 ps at FF (7)                        -18 ps at FF (21 scan paths)
electrical    142 pins over 320 ps slew at SS             284 pins over, worst 641 ps
clocks        clock slew 68 ps at TT on 23 pins           4 port registers up to 86 ps from the
                                                          mean (50 allowed), clock slew 70 ps
ir            1.06% on VDD (1.0% allowed)                 within 1.0%
mutants       pass                                        22 of 30 (73%, 85% needed)
structure     pass                                        84 constant and 85 unread sideband bits
crossings     pass with the new [[crossing]] entries      2,755 crossings without an entry
faults        the scan fault's build stopped              no faults at this level
============  ==========================================  ===========================================

Everything else passed on both partitions: lock, size, design, bench,
coverage, gatesim, equivalence with the synthesized netlist, the RTL check,
placement, macros, grid, routing (the technology LEF's rules, no open or
short), antennas, power, DRC, LVS (the kit has no LVS deck, so signoff traces
the GDS's metal to the cells' pins), corners, parasitics, sdc, constrained and
exceptions.

An earlier attempt of each run, on a database written after extraction,
failed routing with 12,432 M2 minimum-area errors and thousands of corner
spacing errors, and LVS found 8 (stage) and 11 (hub) M2 jogs missing from the
GDS. signoff's note said why: ``extract_parasitics`` drops the router's patch
wires. ``flow/final.tcl`` now writes the database, DEF and netlist before
extraction, and KLayout's warnings about short path segments went away with
the LVS misses.

Fixes after the runs, not yet judged by a run:

- ``signoff/mau_hub.toml`` names the bank model (the bench runs the whole
  top), has ``[[crossing]]`` entries for the configuration node as the stage
  has, and ``[[allow]]`` entries for the sideband bits that the hub never
  drives (a new packet's empty write slot, hold-mask bits of absent banks) or
  never reads (a stale packet's write slot, which left on the ring at S3).
- ``tests/faults/scan_chain_swap.tcl`` follows hold buffers and inverters on
  the scan path of the routed database.

The hub's mutant survivors change the flow-tag hash, the key select, one
clock gate's clock, the memory-write readback, a sent-stale reset value and
the bubble request. The bench checks packets end to end and never looks at a
flow tag, so a different hash that keeps flows apart passes. They need
better tests, and the design stays as it is.
