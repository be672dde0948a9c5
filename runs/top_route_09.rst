top_route_09: slew repaired once more after legalization
========================================================

``make gds-mau_top abstract-mau_top`` ran at the pinned 14 threads from an
empty build folder, on the partitions of partition_route_06, with the top's
scripts of commit 946c476. Its sign-off run is signoff_top_06.

Changes and their cause
-----------------------

- In top_signoff_05 one pin was over the slew limit
  (``u_stage0/ft_i_side[96]``, 347 ps), driven by a global-route repair
  buffer that legalization had put in the gap between S1 and S2, 180 um from
  the corner channel it served. The global-route step now runs
  ``repair_design`` once more after the hold buffers have been moved and
  legalized, inside an incremental route::

     groute: 341 hold buffers moved next to their loads
     groute: total overflow after repair 0
     groute: 38 buffers added by slew repair after legalization
     groute: total overflow after slew repair 0

- The abstract's obstructions are cut to the L. ``write_abstract_lef
  -bloat_occupied_layers`` had obstructed each occupied layer over the whole
  bounding box, the parser's notch with it::

     abstract: 20 obstructions cut to the L

Results
-------

===================================  ==================  ==================
figure                               top_route_08        top_route_09
===================================  ==================  ==================
global-route overflow after repair   0                   0
hold buffers inserted / moved        333 moved           1,260 / 341
router violations                    0                   0
ECO swaps                            17                  18
sign-off setup WNS at SS             +86.3 ps (04)       +3.2 ps
sign-off hold WNS                    passes              +12.1 ps
sign-off slew pins over 320 ps       1                   0
clock slew at TT                     passes              55.0 ps, passes
die area                             150,503 um2         150,503 um2
===================================  ==================  ==================

The setup figure of top_route_08 is from top_signoff_04, the last run of
that build that finished. Setup fell from +86.3 to +3.2 ps, and the worst
path of sign-off was not read for this record. The flow's own final report
read -0.1 ps at SS (``final.slack``) where sign-off reads +3.2 ps.

Not checked here: the flat timing of the assembly, which is flat_timing_06.
