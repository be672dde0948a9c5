top_route_07: the top on partitions that take their scan inputs at the top's arrival
======================================================================================

``make gds-mau_top abstract-mau_top`` ran at the pinned 14 threads on the
partitions of partition_route_04, whose timing views were written without
port drivers and whose scan inputs are timed at the top's arrival in
functional mode (hub 500 ps, stage 450 ps). The top's scripts are those of
commit 6afad5b; the figures below are the flow's own
reports in build/mau_top, read after the run.

Floorplan
---------

The hub's 82 scan ports now end at the mouth of the middle channel, in the
order of their pins along the hub's top edge. ``scan_in[145]`` stands at
x = 272.6 um, 138 um from the hub's ``scan_in[33]`` at x = 410.3 um; before,
the ports were centred under S0 with inputs and outputs in two groups.

Clock tree
----------

- The first run of the step stopped with "feeds still off the top's mean
  after 5 rounds": with the delay stages padded by four sites, the roots took
  two rounds of stages (10 and 2 for clk) and S3's reset register still wanted
  one more stage at -10.7 ps in the last round. The loop now allows 8 rounds;
  it settled in round 5.
- The cfg_clk register tree's root was fed over a 104.4 um wire from a
  long-wire buffer that the placer had moved out of S0's area::

     clock tree: clkbuf_regs_1_cfg_clk input wire 104.4 um, 2 buffers

- 13 root stages, 16.8 ps a stage at SS on placement estimates.

Global route
------------

No overflow before or after repair. ``repair_design -slew_margin 50`` put 935
buffers on 719 nets; setup repair took the worst path, the reset pipeline
into S3's reset register, from -359.6 ps to -57.1 ps, and hold repair added
1,218 buffers::

   figure (global-route parasitics)   before repair   after repair
   setup WNS at SS                    -632.4 ps       -57.3 ps
   hold WNS at SS / FF                -18.3 / -43.3   +30.6 / +12.7 ps

Route and ECO
-------------

Detailed route converged to no violation in 18 iterations, in one pass::

   7709 561 346 30 16 16 1 1 1 1 1 1 1 2 1 1 1 0
   route: 0 nets violate the antenna rules

The ECO swapped 37 delay stages between flavours. Every feed now lies within
-20.4 and +25.8 ps (clk) and -26.1 and +13.0 ps (cfg_clk) of the top's mean
flop arrival at SS and FF; in top_route_06 the cfg_clk feeds were 17 to 102
ps early::

   eco: u_stage0/cfg_clk from the top's mean -18.3/-23.5 ps, after the swaps -18.3/-23.5 ps (SS/FF)
   eco: u_stage2/cfg_clk from the top's mean -13.6/-34.9 ps, after the swaps +13.0/-26.1 ps (SS/FF)
   eco: u_stage3/clk from the top's mean +2.4/+29.4 ps, after the swaps -8.8/+25.8 ps (SS/FF)

Figures
-------

=====================================  ================  ================
figure (flow's own timing, extracted)  top_route_06      top_route_07
=====================================  ================  ================
setup WNS at SS                        -11.9 ps          +85.3 ps
hold WNS at SS                         +28.2 ps          +1.8 ps
hold WNS at FF                         +19.0 ps          +9.5 ps
setup WNS at FF                        +227.6 ps         +239.8 ps
scan_in[145] into the hub, setup SS    -11.9 ps          +138.0 ps
router violations, antenna nets        0, 0              0, 0
=====================================  ================  ================

The flow's final report still lists slew over 320 ps on two hold buffers
that drive S0's feedthrough inputs over long wires (``hold4314``, 354 ps, and
``hold4707``, 339 ps). Sign-off of this database is top_signoff_04.
