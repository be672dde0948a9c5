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
delayed at its root by whole BUFx12 stages (22.2 ps each at SS, measured on
the first stages added). Every feed then gets stages at its head until its
partition lands within about half a stage of the top's mean. The SDC is read
again with ``::clock_tree_built`` set, so the port budgets count from the top's
register nearest the mean, and setup and hold are repaired at SS and FF in one
session with ``scan_en`` free.

The present abstracts were written from the placed partitions, before their
trees, and give the hub's clock pin a 1,657 ps unbuffered tree path. Balancing
against that would delay the whole top by 1.6 ns. For this run we wrote views in
a scratch session from the partitions' clock-tree databases (``5_cts.odb`` of
the runs in progress, estimated parasitics, one corner a session, LEF
unchanged). Their clock pins read 243.8 ps (stage) and 336.5 ps (hub) at SS.
The partitions' own reports give their flops 245.7 and 339.3 ps, so the view's
figure is within 4 ps for ``clk``. For ``cfg_clk`` it reads 23 to 31 ps below
the partitions' own mean, and at FF 12 to 16 ps above it for ``clk``.

Two changes came out of the first runs. With ``clk`` on the top edge above the
corner channel, the feed to S3 ran 480 um and the top's flops had to wait for
it: mean insertion 670 ps at SS. ``flow/top_floorplan.tcl`` now puts each clock
port on the free M5 track of the top edge with the shortest worst run to its
partitions' clock pins (x = 434.7 um, 316 um to the farthest pin), which took
the insertion to 560 ps. The worst path of that run was the core reset to S3::

   603.40 ^ core_rst_n_reg/CLK (SDFHx4_ASAP7_75t_SL)
  1098.46 v u_stage3/rst_n (mau_stage)
    43.04   slack (MET)

so each partition now has a reset register of its own next to its pin
(``top_reset_01``). Those five registers stand far from the other top
registers, and the tree builder left the top's flops with 115 ps of skew; they
now take feeds of their own like the partition pins, balanced to the top's mean
with no insertion of their own.

=====================================  ================  ==============  ===============
figure (SS unless noted)               clk port above    clk port by     with the reset
                                       the corner        worst run       registers fed
                                       channel
=====================================  ================  ==============  ===============
clk flops of the top, mean insertion   670.2 ps          559.7 ps        597.2 ps
clk flops of the top, skew             30.4 ps           23.9 ps         30.0 ps
cfg_clk flops of the top, skew         99.4 ps           58.6 ps         76.0 ps
root delay stages (clk, cfg_clk)       18, 16            11, 5           12, 5
partitions' flops from the top's mean  -3.3 to +4.1 ps   -11.0 to +3.8   -11.1 to +3.9
(clk, SS)
same at FF, from the views             -10.4 to +1.2     -20.2 to -5.7   -20.8 to -4.3
setup WNS after repair                 not read          +43.0 ps        +107.4 ps
hold WNS after repair, FF              not read          +6.0 ps         +6.3 ps
hold buffers                           129               67              93
=====================================  ================  ==============  ===============

The last column is the checkpoint that went on to routing (``5_cts.clock``)::

   flops clk SS count 678 insertion_min_ps 587.2 mean_ps 597.2 max_ps 617.2 skew_ps 30.0
   partition u_hub/clk clk SS pin_ps 264.6 view_insertion_ps 336.5 flops_ps 601.1 from_top_mean_ps +3.9
   partition u_stage3/clk clk SS pin_ps 343.4 view_insertion_ps 243.8 flops_ps 587.2 from_top_mean_ps -10.0

OpenROAD's ``report_clock_skew`` counts the partition pins without their own
trees, so its figures (400 ps and more) say nothing here. ``5_cts.clock`` is
the report to read.

Not settled here: the final views will move every partition figure, so the
tree is built again once they land. The FF column rests on the views' FF
figures, which read above the partitions' own means, so the partitions are
probably 10 to 20 ps earlier than shown. The insertion of about 600 ps is set
by the 316 um feed to S0 and S3 plus their 244 ps trees; it costs each path
between the top and a partition about 60 ps of derate pessimism at 5% OCV. The
shift mode was not timed.
