flat_timing_02: the assembly of this landing timed flat
=======================================================

``scripts/flat_timing.sh`` ran on the netlists and extracted parasitics that
sign-off exported for this landing's levels: the stage of partition_route_02
after its ECO (signoff_stage_02), the hub of partition_route_01
(signoff_hub_02) and the top of top_route_02 (top_signoff_02). Every driver
was annotated. Figures against flat_timing_01, the first routed set:

========================  ================  ================
figure                    flat_timing_01    flat_timing_02
========================  ================  ================
func SS setup WNS         -184.7 ps         -184.7 ps
func SS hold WNS          -64.2 ps          -3.9 ps
func FF hold WNS          -107.9 ps         -21.2 ps
shift FF hold WNS         -117.7 ps         -23.5 ps
worst crossing, setup SS  -32.4 ps          -41.3 ps
worst crossing, hold FF   -47.2 ps          -13.3 ps
========================  ================  ================

The worst paths of each kind::

   WORST func SS setup   -184.7 ps u_hub/tag_select[35]_reg/QN -> u_hub/u_intake.partial_tag[94]_reg/D
   WORST func FF hold    -21.2 ps cfg_in_data[0] -> u_config.ring_data[0]_reg/D
   CROSSING func SS setup  1    -41.3 ps mau_top -> u_hub  scan_in[145] u_hub/u_queue.head_side[19]_reg/SI
   CROSSING func FF hold  1    -13.3 ps mau_top -> u_hub  in_phv_data[466] u_hub/input_data[466]_reg/D

The setup miss is the hub's own, unchanged because the hub is the one of the
first pass. The stage's paths, which its own run closed after the ECO, are
met here too. The top's cfg_clk tree no longer has its long-wire buffer, and
the worst hold miss went from -107.9 to -21.2 ps. It is still the
configuration ring's input into the ring head, whose registers the top's
tree clocks about 45 ps after the segment's mean ``cfg_clk`` arrival at FF.
The PHV inputs into the hub miss hold by up to 13.3 ps at FF, because the
hub's clock arrives late against the top's (the tree step moved the hub's
feed by four stages for setup, top_cts_01).
