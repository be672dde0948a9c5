top_cts_01: clock tree of the top, balanced against the partitions' trees
=========================================================================

``make cts-mau_top`` (``flow/top_cts.tcl``) builds the top's tree after
placement. The tree builder would put the five partition clock pins of each
clock on a macro tree of their own and balance it coarsely against the
registers, so those pins are disconnected first and the builder sees the top's
own registers alone. Each partition clock pin then gets a feed: a chain of
BUFx12 from the clock port, one every 60 um along a free path through the
channels (a breadth-first search over the cells covered by the top's rows). The
partitions' flops arrive at the pin's arrival plus the partition's own tree,
which we take from its timing view (``max_clock_tree_path``, rise, SS). Where
that sum is later than the mean of the top's registers, the top's tree is
delayed at its root by whole BUFx12 stages (20 to 22 ps each at SS, measured on
the first stages added). Every feed then gets stages at its head until its
partition lands within about half a stage of the top's mean. The SDC is read
again with ``::clock_tree_built`` set, so the port budgets count from the top's
register nearest the mean, and setup and hold are repaired at SS and FF in one
session with ``scan_en`` free.

The abstracts present at the start were written from the placed partitions and
gave the hub's clock pin a 1,657 ps unbuffered tree path, so the first runs
used views written in a scratch session from the partitions' clock-tree
databases (estimated parasitics, one corner a session, same LEF). The last run
used the routed views (``abstract/``, written from ``final.odb`` with its SPEF),
copied once so that a partition run could not change them between the top's
steps.

Three changes came out of the runs:

* With ``clk`` on the top edge above the corner channel, the feed to S3 ran
  480 um and the top's flops had to wait for it (mean insertion 670 ps).
  ``flow/top_floorplan.tcl`` now puts each clock port on the free M5 track of
  the top edge with the shortest worst run to its partitions' clock pins
  (316 um at 22 and 26 um channels, 310 um at 16 and 19 um).
* The worst path was then the core reset from one register to S3
  (+43.0 ps), so each partition has a reset register of its own next to its pin
  (``top_reset_01``). Those five stand far from the other top registers, and
  the tree builder left the top's flops with 115 ps of skew; they now take feeds
  of their own, balanced to the top's mean.
* The routed hub view reads 431 ps, 80 ps above the mean of the hub's flops
  (351 ps) and near its latest port register. Balanced to it, the hub's scan
  inputs missed setup (-1.0 ps after the tree, -58.2 ps at global route) while
  its outputs had 160 ps to spare. Where the worse side of a partition has less
  than 100 ps, its feed now moves by whole stages, at most four, towards equal
  setup slack on both sides::

    clock tree: u_hub/clk setup -7.6 ps in, 175.0 ps out, +4 stages

====================================  ============  =============  =============  =============
figure (SS unless noted)              scratch       scratch        scratch        routed views,
                                      views, clk    views, clk     views, reset   hub moved,
                                      above corner  by worst run   registers      16/19 um
                                      channel                      fed            channels
====================================  ============  =============  =============  =============
clk flops of the top, mean insertion  670.2 ps      559.7 ps       597.2 ps       675.0 ps
clk flops of the top, skew            30.4 ps       23.9 ps        30.0 ps        24.6 ps
cfg_clk flops of the top, skew        99.4 ps       58.6 ps        76.0 ps        81.0 ps
stages from the mean, clk, SS         -3.3 to +2.7  -11.0 to -0.5  -11.1 to +1.4  -8.7 to +11.4
hub from the mean, clk, SS            +4.1          +3.8           +3.9           +86.4
setup WNS after repair                not read      +43.0 ps       +107.4 ps      +76.4 ps
hold WNS after repair, FF             not read      +6.0 ps        +6.3 ps        +6.0 ps
hold buffers                          129           67             93             76
====================================  ============  =============  =============  =============

The last column is the checkpoint that went on to routing (``5_cts.clock``)::

   flops clk SS count 678 insertion_min_ps 665.3 mean_ps 675.0 max_ps 690.0 skew_ps 24.6
   partition u_hub/clk clk SS pin_ps 330.4 view_insertion_ps 431.0 flops_ps 761.4 from_top_mean_ps +86.4
   partition u_stage3/clk clk SS pin_ps 431.4 view_insertion_ps 255.1 flops_ps 686.5 from_top_mean_ps +11.4

After routing and extraction the same report (``final.clock``) reads the top's
flops at 695.2 ps mean with 54.9 ps of skew, S0 61 ps early, S1 and S2 11 and 15
ps early, S3 9 ps late, the hub 72 ps late, and every partition's ``cfg_clk``
80 to 126 ps early, because the top's own ``cfg_clk`` tree came out 104 ps
slower than estimated. The balance is made on placement estimates (clock wires
on M5), and the routed feeds and trees drift from it by up to 60 ps on ``clk``.
Timing still closes after extraction (``top_route_01``).

OpenROAD's ``report_clock_skew`` counts the partition pins without their own
trees, so its figures (400 ps and more) say nothing here. ``5_cts.clock`` and
``final.clock`` are the reports to read.

Not settled: a second balance on global-route parasitics, which would take out
most of the drift; the FF figures rest on the views' FF values; ``cfg_clk`` at
the top's own flops keeps 74 to 81 ps of skew; an insertion of about 700 ps
costs each path between the top and a partition about 70 ps of derate
pessimism at 5% OCV; the shift mode was not timed.
