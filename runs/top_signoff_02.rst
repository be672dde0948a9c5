top_signoff_02: sign-off of this landing's top
==============================================

``signoff run signoff/mau_top.toml -j 6 --record`` ran on the top of
top_route_02 with the stage of partition_route_02 (after its ECO) and the hub
of partition_route_01, in both modes, in 46 minutes (DRC 29 of them). The
verdict lines are in ``runs/signoff_top_02.txt``. Against
top_signoff_01:

============  =============================  ==================================
check         top_signoff_01                 top_signoff_02
============  =============================  ==================================
drc           44,660 V6 spacing errors       pass
crossings     679 without an entry           pass
clocks        cfg_clk slew 168 ps at TT      pass
electrical    45 slew pins, 1,215 ports      4 slew pins (worst 408 ps at S3's
              without a buffer               ``cfg_rst_n``), every port buffered
slack         hold -5.7 ps at FF (1 path)    hold -23.8 ps at FF (407 PHV
                                             inputs into the hub), setup
                                             -11.4 ps on one scan output
ir            within 2.0%                    2.04% VDD, 2.10% VSS
levels        partitions' GDS not judged     both partitions' own runs fail
faults        not judged                     SLVT fault caught; channel fault
                                             cannot be judged
============  =============================  ==================================

The other checks pass, among them LVS (traced), routing, gatesim (24 of 24),
equivalence, the RTL check, bench (16 of 16), coverage, mutants, structure,
grid, macros, power, sdc, constrained and exceptions.

The hold misses come from the clock balance (top_route_02). The drop now
peaks at the clock root and feed buffers that stand together beside the
clock ports on the top edge (430.5, 273.0 um), which the tree step places
there in one row: 13 root stages and the heads of ten feeds. Spreading them
along the feeds, or an M7 strap pair over them, is the next fix.
