top_route_01: the top from its clock tree to GDS
================================================

``make gds-mau_top`` now takes the top from its clock tree
(``top_cts_01``) through global route with repair (``flow/top_groute.tcl``),
detailed route, the antenna check and filler cells (``flow/top_route.tcl``),
the final database, DEF and netlist with extraction and timing at SS and FF
(``flow/top_final.tcl``), and a GDS streamed with KLayout (``flow/top_gds.tcl``,
the flow's ``def2stream.py`` with a .lyt written under ``build/mau_top`` that
names every LEF by its absolute path). The run reported here used the
partitions' routed views and GDS of 16:43 to 16:48, copied once, with the
channels at 16 and 19 um (``top_channels_01``), at 4 threads.

Global route repairs only when the route has no overflow, as in the
partitions. It had none before or after repair (552,480 tracks of demand,
342,829 um of wire). Repair put in 99 buffers on 77 nets with long-wire slews and
1,441 hold buffers. The hold margin there is 30 ps: on the 22 and 26 um
floorplan with a 6 ps margin, the parser's inputs into the hub met hold by 6 ps
at global route and missed it by 20 ps at FF once routed and extracted::

   -20.12 slack (VIOLATED)  scan_in[84] -> u_stage3 (hold, FF)
   -14.96 slack (VIOLATED)  in_phv_data[398] -> u_hub (hold, FF)
   94 endpoints: 88 in_phv_data, 1 in_phv_valid, 5 scan_in to S3

The detailed router took 37 minutes and 11.6 GB at its peak and left no
violation::

   [INFO DRT-0199]   Number of violations = 3076.
   ...
   route: 0 violations after detailed route
   [INFO ANT-0002] Found 0 net violations.

An earlier route, on the scratch views and 22 and 26 um channels, kept one
marker through 57 iterations: an M3 spacing violation between a VSS via stack
of the M2 to M7 connection and a scan-enable net of the entry station, at
(186.73, 232.76) um. Destroying that net's wires and running the router once
more cleared it (in a scratch session, 40 minutes). ``flow/top_route.tcl`` now
does the same whenever the first pass leaves markers, and keeps a database with
markers under ``7_route.failed.odb``, so that make never takes it for done.

=====================================  ===============  ================  ================
figure                                 22/26 um, 6 ps   16/19 um, 30 ps   16/19 um,
                                       hold margin      hold margin,      routed and
                                       (routed views)   global route      extracted
=====================================  ===============  ================  ================
setup WNS SS                           +36.9 ps         +16.3 ps          +41.7 ps
setup WNS FF                           +224.7 ps        +248.6 ps         +267.3 ps
hold WNS SS                            -1.5 ps          +51.9 ps          +34.8 ps
hold WNS FF                            -20.1 ps         +22.3 ps          +1.2 ps
overflow                               0                0                 routed
router violations                      0                routed later      0
antenna nets                           0                not checked       0
=====================================  ===============  ================  ================

The worst setup path after extraction is a scan input of the hub in functional
mode (``scan_in[143]``, +41.7 ps against its 400 ps budget), the worst hold path
S0 to S1 across the corner channel at FF (+1.2 ps). There are no slew,
capacitance or fanout violators. The top holds 5,429 cells (706 um2, 776
sequential cells with the clock gates) besides 8,950 taps and 138,399 fillers.

The merged GDS (187 MB) has every cell but the kit's fakeram7_64x256 and
fakeregfile_128x64, for which the kit has no layout::

   [WARNING] LEF Cell 'fakeregfile_128x64' ignored. Matches GDS_ALLOW_EMPTY.
   [WARNING] LEF Cell 'fakeram7_64x256' ignored. Matches GDS_ALLOW_EMPTY.
   [INFO] No orphan cells in the final layout

Before the partitions' GDS existed, the same script streamed the top with the
partitions as empty cells into a scratch file only.

Not run: signoff on the routed top (``signoff/mau_top.toml`` still names
``6_final.odb`` and ``6_final.gds``), DRC and LVS of the merged GDS, the shift
mode, flat timing across the levels, and the drop on the routed grid. The hold
slack at FF of +1.2 ps leaves nothing for the 4 to 6 ps by which flat timing
reads hold worse, and the clock balance drifted after routing (``top_cts_01``).
The detailed router's peak of 11.6 GB is close to the 12 GB this work was given.
