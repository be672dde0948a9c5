release_signoff_05: the repaired RTL built again from an empty build folder
===========================================================================

Three faults of the RTL were repaired after release 1.2: the power-on
decision (one decision in the top from the overlap of the two resets at the
ports, passed to every node on the new ``config_rst_n`` pin, with the
partitions held in core reset until it is known), the held table's waiting
marks (one flag for every bank entry, so a HOLD always finds room) and a
``MEM_WRITE`` cut by a ring reset (no further try, the cut write done whole
or not at all, the next frame answered only by its own bubble). Every level
had to be built again, and signed off again.

We cloned commit 0a3b457 into a fresh checkout, linked ``build/`` to an
empty cache folder and ran ``make -j2 views`` at the Makefile's thread
counts (stage 7, hub 6, top 14). The top's RTL changed twice more while the
partitions were being built (commits 3c7e53a and 4f09e9a, both in
``mau_top_reset.sv`` alone), and the checkout was moved to each before the
top's synthesis was repeated, so the top and the partitions come from the
RTL of commit 4f09e9a. Two routed-ECO changes followed the partitions'
routes (below), and each partition's ECO was run again from its swap ECO's
database with ``make abstract-mau_stage`` and ``make abstract-mau_hub``.
Tests, the reference model's cases and documents changed after that, and
the checkout was moved to the last of those commits before the sign-off
runs. No flow input changed after commit c242ca3.

The run did not reach sign-off in this session. Its state at the commit
that records it: both partitions routed to 0 router violations, the stage's
routed ECO still routing, the hub's routed ECO finished and signed off as
SIGNOFF FAIL, the top not started.

Times
-----

===============================================  ===========  ===========
step                                             start        end
===============================================  ===========  ===========
synthesis, both partitions                       04:03        04:04
stage, floorplan to detailed route (7 threads)   04:04        05:51
hub, floorplan to detailed route (6 threads)     04:04        06:25
stage and hub swap ECO                           05:47        06:30
routed ECO, first try (both)                     05:51        06:46
routed ECO, again from the swap ECO (both)       06:50        open
hub sign-off (signoff_hub_15)                    07:47        08:05
===============================================  ===========  ===========

Partitions
----------

The held table's waiting flags add 128 flops and their decoders to every
bank, so the stage grew from 32,107 to 33,324 cells after synthesis, and at
the same 52% its die from 103.25 to 105.84 um wide (12,802 um2). The hub
holds 37,932 cells (37,968 before) on the same die. Both floorplans came to
51.9% utilization.

========================  ================  ================
figure                    ``mau_stage``     ``mau_hub``
========================  ================  ================
setup after placement     +5 ps             +39 ps
setup at global route     -64 ps            -82 ps
global route overflow     32                121
detailed route            0 violations      0 violations
setup after swap ECO      -21.4 ps          +5 ps
hold at FF after swap     +5 ps             -3 ps
========================  ================  ================

The stage's swap ECO left one failing endpoint, ``ft_o_data[180]``, at
-21.4 ps. Its run from the BUFx12 at ``ft_i`` to the pin came out with 53 fF
and 208 ps of wire delay and 625 ps of slew, where its neighbour
``ft_o_data[181]`` has 27 fF and 24 ps, and 645 of the 646 feedthrough bits
pass. No size of the driver mends a resistive wire, so the routed ECO now
puts a repeater of the driver's size half way along any feedthrough run that
misses setup (commit ca9baee)::

   eco_route: ft_o_data[180] misses setup by 21.4 ps, repeated half way by BUFx12_ASAP7_75t_SL
   eco_route: 1 feedthrough runs repeated

The hub's routed ECO repeated 14 long wires and copied 4 drivers for slew
(96 slew or capacitance violators at SS before it), and its detailed route
then stopped::

   [ERROR DRT-1231] Pin candidate_tag\[1253\]_reg/SI does not have access point

The legalizer had put a new cell beside that scan flop. With one free site on
each side of every new or resized cell while it is legalized (commit
c242ca3) the route passed pin access and ended with 0 violations, but the
hub's final timing is far worse than before the step::

   final_setup_wns_ns_SS -0.208
   final_setup_tns_ns_SS -8.578

The worst path runs from ``input_data[56]_reg`` through ``place6117``, a
BUFx5 that now drives 75.8 fF, to an OA222 input at 700 ps of slew. The
cause is not found yet: either the padding moved the new repeaters and
copies away from their intended places (largest displacement 14.2 um), or
the second detailed route detoured the nets it took up. The stage's routed
ECO took the same change and was still in its ninth routing iteration
(about 4,800 violations) at this commit.

Sign-off of the hub
-------------------

``signoff run signoff/mau_hub.toml -j 6 --record`` on this build
(signoff_hub_15, excerpt in ``runs/signoff_hub_15.txt``)::

   SIGNOFF FAIL mau_hub (not signed off): 22 passed; failed: drc, lvs, slack, clocks, electrical

Setup misses by 208.4 ps (71 endpoints), 25 pins are over the slew limit
(worst 934 ps), one over capacitance, and 64 of 2,185 port registers are
more than 50 ps from the mean clock arrival (worst 54.2 ps). DRC and LVS
could not run, because the run started before the hub's GDS was written.
The bench, gate-level simulation, coverage, equivalence, crossings, power
(23.7 mW) and IR checks pass. The mutant check passes with the same three
survivors as before the repair (27 of 30 and 20 of 20). The record check
wrote this build's figures into the checkout's ``runs/signoff.csv``; that
file was not committed, so the committed figures stay those of release 1.2.

Checks on the repaired RTL that did not wait for the layout
-----------------------------------------------------------

``signoff run --only bench,mutants`` ran on each level's configuration with
the RTL of commit 4f09e9a: the stage catches 29 of 30 and 19 of 20 and the
hub 27 of 30 and 20 of 20, with the survivors of release 1.2. The top caught
29 of 30 and 18 of 20 with the bench of commit 6e57b96; its control survivor
in stage 3's configuration mark is caught by the part that commit ec8c95a
added, which was shown on a hand-made copy of the mutation, and that draw
was not run again. CI (``.ci/run`` with an empty HOME, fresh clone) passed
on commit c242ca3.

What was not run
----------------

The top, the hand-off views, the top's sign-off, the flat timing and the
own checks of the layout were not run on the repaired RTL, and neither was
``make model``, whose files did not change. The figures of release 1.2 in
the README are those of the RTL before the repair.
