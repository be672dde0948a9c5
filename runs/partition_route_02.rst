partition_route_02: second pass of both partitions, with the ECO stage
======================================================================

Both partitions were run again from synthesis with the changes that the
misses of signoff_01 and CI's floorplan check called for. The stage ran from
its floorplan, the hub from its clock tree (its placement inputs had not
changed), at 7 threads each.

Changes
-------

- Stage floorplan: a lone bank faces east (MY) on either edge. Of the top
  bank's signal pins about 100 of 120 (read data, write data) run to the
  operand and write-back registers right of it, and with its pins facing west
  83 of its connected cells stood in front and 85 behind. The floorplan check
  now reads 66% in front.
- Stage grid: M5 straps at 1.8 um over the two banks, where the drop had
  peaked (1.06% of VDD).
- Stage feedthroughs: the buffer that drives each 100 um feedthrough run is a
  BUFx12. As a BUFx2 it left 700 to 800 ps of slew at ``ft_o`` and missed the
  budget by 82 to 112 ps at global route, and repair did not touch it.
- Clock trees: leaf clusters of 16 flops over 30 um instead of 24 over 40 um,
  for the 68 to 70 ps clock slews at TT (60 allowed).
- Global route: repair with 20 ps of slew margin, 10 ps of setup margin and
  10 ps of hold margin. A first try with 20 ps of hold margin added about
  5,000 hold buffers in each partition, mostly on scan paths, and the hub's
  route then overflowed by 15,286, so it was stopped and the margin lowered.
- ECO stage (``flow/eco.tcl``, new in the chain between detailed route and
  the final files): on parasitics extracted from the routed database, the
  resizer may only swap cells between the kit's threshold-voltage flavours,
  which share outline and pins, and a hold miss between flops may give its
  launching flop a slower flavour. The swaps are applied to a fresh copy of
  the routed database, so every wire stays as routed and nothing is routed
  again.

Stage
-----

=====================================  ===================  ===================
figure                                 partition_route_01   partition_route_02
=====================================  ===================  ===================
global route overflow after repair     0                    6
setup WNS at SS, global route          -69 ps               -24 ps
detailed route violations, last        0                    0
detailed route time                    58 min               34 min
setup WNS at SS, routed and extracted  -64 ps               -66 ps
same after the ECO (212 swaps)         (no ECO)             +6 ps
hold WNS at FF, after the ECO          -4 ps                -2 ps (one path)
pins over the slew limit at SS         142                  51 (flow report)
=====================================  ===================  ===================

The detailed router's counts were 16,953, 5,072, 5,680, 758, 218, 33, 14,
13, 13 and 0. The key select paths lost about 40 ps between global route and
the extracted route, as in the first pass::

   -66.2 key_select[20]_reg g_hash[1].u_hash.partial_e1[22]_reg

and the ECO took them to +5.5 ps with 211 swaps and no change of width::

   [INFO RSZ-0051] Resized 211 instances: 0 up, 0 up match, 0 down, 211 VT
   eco: 0 swaps that changed a width taken back
   eco: 1 flops swapped to a slower flavour for hold

The one hold miss left at FF (-2.5 ps) is a scan path between two flops of
the hash, which a slower launching flop did not mend. Slew on the
configuration select nets was not repaired, because the ECO changes no wire.

Hub
---

The hub ran from its clock tree with the same changes. Its global route had
50 overflows before repair and 970 after (121 in partition_route_01), and
the detailed route did not converge::

   24391 7841 7296 2315 1652 1585 1585 1574 1471 1149 962 673 544 463 307
   307 214 231 107 70 62 62 54 54 54 54 54

It was stopped after 27 iterations and 40 minutes with 54 violations, so the
hub has no database from this pass. Setup at SS had improved from -239 ps
before repair to -84 ps at global route (-187 ps in the first pass), with
``out_o_data`` outputs (-84 ps) and the tag select paths (-74 ps) worst. The
extra overflow comes from the repair at global route, where the first pass
had 121. Which of the three new margins caused it was not found here. The
hub in every figure of this landing, the top's included, is the one of
partition_route_01, built with the scripts of commit 598b8d2 and without the
ECO stage.
