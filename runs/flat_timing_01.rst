flat_timing_01: the assembly timed flat on the first routed set
===============================================================

``scripts/flat_timing.sh`` ran on the final netlists and extracted
parasitics that sign-off exported for each level: the partitions of
partition_route_01 (runs signoff_stage_01 and signoff_hub_01) and the top of
top_route_01 (run top_signoff_01). The script joins each copy's SPEF into the
top's at the partition pins and times the whole segment in OpenSTA, in both
modes at SS and FF. Every driver was annotated::

   joined SS: 190727 inner nets, 12050 crossing nets joined, 1589 port nets on no top net
   unannotated_drivers 0
   partially_annotated_drivers 0

The 1,589 port nets on no top net are the partition pins that the top leaves
open (the feedthroughs of S1 and S2, unread sideband bits).

========================  ==========  ==========  ==========  ==========
figure                    func SS     func FF     shift SS    shift FF
========================  ==========  ==========  ==========  ==========
setup WNS                 -184.7 ps   +173.8 ps   met         met
hold WNS                  -64.2 ps    -107.9 ps   -72.8 ps    -117.7 ps
worst crossing, setup     -32.4 ps    +173.8 ps
worst crossing, hold      -29.2 ps    -47.2 ps                -47.7 ps
========================  ==========  ==========  ==========  ==========

The setup figure at SS is the hub's own worst path (tag select into the tag
hash), which its own sign-off run put at -189 ps. Across the partition edges
the worst setup path is a scan input of the hub in functional mode::

   CROSSING func SS setup  1    -32.4 ps mau_top -> u_hub  scan_in[143] u_hub/u_queue.head_side[16]_reg/SI

The hold misses across the edges are the top's inputs into the partitions at
FF: scan inputs into S3 and the parser's PHV into the hub's input register::

   CROSSING func FF hold  1    -47.2 ps mau_top -> u_stage3  scan_in[84] u_stage3/e0_data[0]_reg/SI
   CROSSING func FF hold  3    -33.3 ps mau_top -> u_hub  in_phv_data[398] u_hub/input_data[398]_reg/D

The top's own timing on the partitions' timing views had the same paths
just met (+1.2 ps at FF, top_route_01). Read flat, they lose another 35 to
50 ps, because the top's tree and the partitions' trees drift apart once
routed (the hub's flops 72 ps after the top's mean at SS, top_cts_01). The
top now buffers every port, which adds a cell to these paths, and its clock
wires are cut at 50 um.

The script reported only the ten worst paths that cross a partition edge
and the overall worst slack. It now also names the overall worst path of each
side (``WORST`` lines), and a second session of func at FF on the same inputs
gave::

   WORST func FF hold   -107.9 ps cfg_in_valid -> u_config.ring_valid_reg/D

That path lies in the top. The input is timed from the register at the
segment's mean ``cfg_clk`` arrival, in S3 (276 ps), while the ring head's
register is clocked at 424 ps, 161 ps of it from one long-wire buffer on the
top's own ``cfg_clk`` tree (``wire1686``, the same cause as the clock slew in
top_signoff_01). The top's own run put this path at -5.7 ps because it takes
the port's budget from the top's own registers.
