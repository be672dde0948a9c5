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
own sign-off passes all of these (hold +7.3 ps). Two causes are likely, and
neither was traced path by path. First, the input budgets count from the
mean clock arrival, and flat timing takes that mean over every flop of the
assembly, whose levels spread 20.6 to 28.6 ps (own_checks_04). Second, the
partitions' views were written in one session per corner and without port
drivers, so what is left is the difference between a view and the flat
netlist. The top keeps a 6 ps hold margin at its clock tree and 30 ps at
global route, and after routing its own timing read +9.5 ps at FF: that is
not enough for these ports.

Not run: a check of the abstracts against the flat figures, path by path.
