flat_timing_04: the assembly timed flat after the constraint and clock fixes
============================================================================

``make flat-timing`` ran on the netlists and extracted parasitics that
sign-off exported for the levels of this build: the stage of signoff_stage_05,
the hub of signoff_hub_06 (its first run's folder, same database) and the top
of top_route_07 (top_signoff_04), scripts of commit 6afad5b. Every driver was
annotated (``unannotated_drivers 0``).

========================  ================  ================
figure                    flat_timing_03    flat_timing_04
========================  ================  ================
func SS setup WNS         -105.1 ps         +5.6 ps
func SS hold WNS          -16.9 ps          -10.2 ps
func FF hold WNS          -61.7 ps          -15.0 ps (TNS -307.5 ps)
shift SS hold WNS         -16.6 ps          -5.6 ps
shift FF hold WNS         -68.3 ps          -13.6 ps (TNS -220.0 ps)
worst crossing, setup SS  -105.1 ps         +62.9 ps
worst crossing, hold FF   -8.2 ps           -15.0 ps (func), -13.6 ps (shift)
========================  ================  ================

The worst paths of each kind::

   WORST func SS setup     +5.6 ps u_hub/input_data[385]_reg/QN -> u_hub/u_intake.partial_tag[37]_reg/D
   WORST func SS hold    -10.2 ps rst_n -> u_reset.core_first_reg/D
   WORST func FF hold    -15.0 ps in_phv_data[86] -> u_hub/input_data[86]_reg/D
   CROSSING func FF hold  4     -8.5 ps mau_top -> u_stage3  scan_in[85] u_stage3/e0_data[137]_reg/SI
   WORST shift SS hold     -5.6 ps rst_n -> u_reset.core_first_reg/D
   WORST shift FF hold   -13.6 ps in_phv_data[86] -> u_hub/input_data[86]_reg/D

Setup now passes flat in both modes and at both corners. The scan inputs
into the hub, which missed by 105.1 ps, are no longer among the worst paths:
the hub takes them at 500 ps, the top's ports stand at the middle channel's
mouth, and the top's repair buffered the wire. The hold misses at the
configuration ring input (-68.3 ps) are gone, with the cfg_clk feeds within
26 ps of the top's mean instead of 102 ps early.

Hold still misses by 5.6 to 15.0 ps. The worst misses are the top's reset
input into its first reset register (a path inside the top), the PHV inputs
into the hub's input registers at FF, and two scan inputs into S3. The top's
own sign-off passes all of these (hold +7.3 ps). The two worst paths were
read in ``build/own_checks/flat_timing/func.*.worst``; in both, the input's
clock reference is the flop that the constraints' mean-arrival helper picks,
and flat timing picks it among every flop of the assembly:

- func FF, ``in_phv_data[86]`` into the hub: the reference is a flop of S0
  whose clock arrives at 326.7 ps, and the hub's capturing flop at 373.8 ps,
  47 ps later. The data path is the top's port buffer and the hub's input
  buffer (43 ps), with no hold buffer.
- func SS, ``rst_n`` into the top's ``u_reset.core_first_reg``: the
  reference is a hub flop at 528.0 ps, and the top's register at 694.5 ps,
  166 ps later; a hold buffer and two buffers give 154 ps of data path.

So the misses come from capturing flops that sit well after the assembly's
mean arrival, which the top's own run, with its reference among the top's
own flops, does not see. The levels' mean arrivals spread 20.6 to 28.6 ps
(own_checks_04), and single flops more. The other misses were not read path
by path.

Not run: a check of the abstracts against the flat figures, path by path.
