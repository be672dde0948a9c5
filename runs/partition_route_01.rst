partition_route_01: detailed route, extraction and GDS of both partitions
=========================================================================

Both partitions went from their global-route checkpoints
(partition_groute_02) through ``flow/route.tcl`` (detailed route on M2 to
M6, antenna check, filler cells), ``flow/final.tcl`` (OpenRCX extraction with
the kit's rules, timing at SS and FF on the extracted SPEF, final DEF, netlist
and database), ``flow/gds.sh`` (KLayout stream with the kit's cell GDS) and
``flow/abstract.tcl`` (LEF and one timing view a corner, each in its own
session, from the routed database and its SPEF), at 7 threads each, side by
side.

Detailed route
--------------

Both converged to zero violations. The stage took 58 minutes and the hub 60
(15 and 20 GB at their peaks), with the counts after each iteration:

==========  =================================================================
partition   violations after iterations 0, 1, 2, ...
==========  =================================================================
mau_stage   16,991  5,036  4,902  533  197  67  45  25  19  11  9  9  0
mau_hub     21,053  5,313  4,597  291  47  1  1  0
==========  =================================================================

``check_antennas`` found no violation in either partition. The kit's LEF
carries no antenna rules, so that figure says little.

Timing on extracted parasitics
------------------------------

Figures from ``build/LEVEL/reports/final_slack.txt`` and
``final_clock_arrival.txt``, functional mode with ``scan_en`` low.

==================================  ===============  ===============
figure                              mau_stage        mau_hub
==================================  ===============  ===============
setup WNS / TNS at SS               -64 ps / -3.50   -189 ps / -8.18
hold WNS at SS / FF                 +1 / -4 ps       -4 / -18 ps
flop insertion at SS (mean)         257 ps           351 ps
flop skew at SS / FF                56 / 52 ps       133 / 111 ps
port registers beyond 30 ps         48 of 1,375      4 of 2,187
of the mean (worst)                 (36.8 ps)        (86.3 ps)
max slew violations (320 ps)        142 pins         309 pins
logic cells / fill / taps           36,596 / 38,002  50,780 / 48,132
                                    / 2,266          / 2,074
==================================  ===============  ===============

Setup at SS came out where global route left it (stage -69 ps, hub -187
ps). The slew violations sit on the long nets of the configuration select
registers and their buffers, which ``repair_design`` passed at placement
estimates.

The ECO round
-------------

``flow/eco.tcl`` reads the routed database, extracts it, repairs slew with a
30% margin and then setup and hold, legalizes, routes the changed nets again
and places fill. On the stage it found 375 slew violations and put in 204
buffers and 93 hold buffers. Its detailed route then started with 660,000
violations. Removing the routed wires of every net whose pins changed or
moved (4,037 nets in the stage, 5,652 in the hub) did not help: the stage's
first iteration still stood at 375,000 violations half way, and both runs
were stopped. Those runs extracted the database in the same session, which
drops the router's patch wires (see signoff_01). A third run on the stage
started from the final database, which keeps its patches, and read the final
SPEF instead. It made the same repair and began its detailed route with no
violations, but ended the first iteration at 71,857 (the full route had
16,991 there), and it was stopped. The cause was not found, so the ECO round
is not in the make chain, and the final files come from the detailed route.

GDS
---

KLayout streams each partition from its DEF with absolute LEF paths. The
SRAM macros have no layout in the kit and stay empty cells
(``GDS_ALLOW_EMPTY=fake.*``). KLayout warns nine times in the stage and
eleven in the hub about joining paths with short end segments, and signoff's
LVS trace then finds 8 M2 wires of the stage's database missing from its GDS.
Each is a 3 nm M2 jog with a zero end extension after a VIA23
(``NEW M3 ( 43641 73863 ) VIA23 ( 43890 * ) ( 43893 * 0 )``), which the DEF
reader drops. This is open.

Not done
--------

Neither partition meets setup, slew or the 30 ps port-register rule, and the
stage's GDS lacks eight small M2 shapes. No ECO landed.
