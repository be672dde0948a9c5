top_signoff_01: first full sign-off run of the top
==================================================

``signoff run signoff/mau_top.toml -j 3 --record`` ran on the top of
top_route_01 (``build/mau_top/final.odb`` and its merged GDS), with the
routed views and GDS of the partitions of partition_route_01, in both modes.
It took 89 minutes, 80 of them in DRC over 308 windows of the die. The
verdict lines are in ``runs/signoff_top_01.txt``.

The run said ``SIGNOFF FAIL``. As in signoff_01, most failed checks only had
a stale row in ``signoff/pending``. The real misses:

============  =================================================================
check         figure and cause
============  =================================================================
drc           44,660 V6 spacing errors (45 nm) in the supply via stacks from
              the rails to M7, which pdngen cut at its default pitch
slack         hold -5.7 ps at FF on one path, ``cfg_in_valid`` into the
              ring head's valid register; setup met (+49.5 ps)
electrical    45 pins over the 320 ps slew limit at SS, worst 449 ps at S0's
              ``ft_i_side[99]``; 1,215 ports wired to a partition pin with no
              buffer in the top
clocks        clock slew 168 ps at TT (60 allowed) on ten ``cfg_clk`` flops
              of the ring head, behind a long-wire buffer 80 um away
crossings     679 crossings of the top's configuration node without a
              ``[[crossing]]`` entry
levels        neither partition's GDS was judged by a run of its own
faults        the own checks' faults could not be judged, because the own
              checks fail on the design itself (channels) or missed a file
              in the scratch folder the run used (SLVT share)
============  =================================================================

Everything else passed: lock, size, design, bench (16 of 16), coverage,
mutants, gatesim, equivalence, the RTL check, structure, placement, macros,
grid, routing, power, static IR drop (within the top's 2.0% on ideal
supplies at the M9 pins), LVS (traced, the kit has no deck), corners,
parasitics, sdc, constrained, exceptions and goals. The bench figures are
the same as on the partitions: 1000 Mpps, ring write 5 cycles, stale return
4 cycles.

Fixes that followed, for the top's next run:

- ``flow/top_pdn.tcl`` gives the rail-to-M7 stacks a V6 cut pitch of 78 nm,
  as the M6 to M7 and M7 to M8 connections already had.
- ``flow/top_place.tcl`` buffers every port, including those wired straight
  to a partition pin.
- ``flow/top_cts.tcl`` cuts the top's clock wires at 50 um and builds its
  leaf clusters of 16 flops over 30 um, as the partitions now do.
- ``flow/top_groute.tcl`` repairs slew with 20 ps to spare.
- ``signoff/mau_top.toml`` lists the configuration node's crossings as the
  partitions' files do.

Not run here: the own checks on this set other than flat timing
(flat_timing_01) and channels.
