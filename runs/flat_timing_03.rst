flat_timing_03: the rebuilt assembly timed flat
===============================================

``make flat-timing`` ran on the netlists and extracted parasitics that
sign-off exported for the levels rebuilt by make at commit 5c01e36: the
stage of signoff_stage_04, the hub of signoff_hub_05 and the top of
top_route_06 (top_signoff_03). Every driver was annotated
(``unannotated_drivers 0``). This is the first flat run in which all three
levels come from one build.

========================  ================  ================
figure                    flat_timing_02    flat_timing_03
========================  ================  ================
func SS setup WNS         -184.7 ps         -105.1 ps
func SS hold WNS          -3.9 ps           -16.9 ps
func FF hold WNS          -21.2 ps          -61.7 ps
shift SS hold WNS         n/a               -16.6 ps
shift FF hold WNS         -23.5 ps          -68.3 ps
worst crossing, setup SS  -41.3 ps          -105.1 ps
worst crossing, hold FF   -13.3 ps          -8.2 ps (func), -6.7 ps (shift)
========================  ================  ================

The worst paths of each kind::

   WORST func SS setup   -105.1 ps scan_in[145] -> u_hub/u_queue.head_side[19]_reg/SI
   CROSSING func SS setup  2    -14.2 ps mau_top -> u_hub  scan_in[143] u_hub/u_queue.head_side[16]_reg/SI
   WORST func SS hold    -16.9 ps scan_in[83] -> u_stage2/cfg_in_data[4]_reg/SI
   WORST func FF hold    -61.7 ps cfg_in_data[5] -> u_config.ring_data[5]_reg/D
   CROSSING func FF hold  1     -8.2 ps mau_top -> u_hub  in_phv_data[400] u_hub/input_data[400]_reg/D
   WORST shift FF hold   -68.3 ps cfg_in_data[5] -> u_config.ring_data[5]_reg/D

The hub's own setup miss of flat_timing_02 (tag_select into the tag hash) is
gone with the new hub, and no path inside a partition is the worst of its
kind any more. Every setup miss left is a scan input timed in functional
mode. ``scan_in[145]`` reaches the hub's pin after 400 ps of input budget
and 103 ps of unbuffered wire, and then runs on inside the hub to a queue
flop's scan input. The top's sign-off sees only -11.2 ps there, because it
times the hub by its abstract. So the hub's abstract is about 94 ps too
optimistic on this input, which we have not explained yet.

The worst hold misses are the top's configuration ring input
(``cfg_in_data`` into ``u_config.ring_data``). Their flat figure is 40 ps
worse than in flat_timing_02, while the top's own run passes hold at +7.6 ps.
The top's cfg_clk flops now come 93 ps after the partitions' (own
``clock_tree.sh``), and the two runs read the cfg_clk latency at that
register differently. We have not traced which one is right. The PHV inputs
into the hub miss hold by 8.2 ps flat, against 13.3 ps before.

Not run: a check of the abstracts against the flat figures, path by path.
