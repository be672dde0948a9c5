top_route_05: the full-edge strip in a second pass, stopped again
=================================================================

``make gds-mau_top abstract-mau_top`` ran from the global route of
top_route_03 with ``flow/top_route.tcl`` of commit 3fa2908, at 14 threads.
The first detailed route pass repeated top_route_04 exactly and ended with
the one short at y = 164.4 um::

   2792 479 281 59 11 11 7 4 4 4 4 2 2 2 2 2 4 3 3 3 2 2 2 2 2 2 1 1 1 1 1 1 2 1 ...

The second pass blocked M7 0.3 um to each side of S0's right edge over the
whole height (and M5 in the 0.3 um outside it), removed the net's wire and
routed again in the same session. It ended with the two shorts of
top_route_03 and top_route_04::

   12 3 3 3 3 3 3 3 3 3 3 2 2 2 2 2 4 3 3 2 2 2 2 2 3 2 2 2 2 2 2 2 3 2 ...
   route: 2 violations after the second detailed route
   violation type: Short
       srcs: inst:u_stage0 net:link_side\[5\]
       bbox = (303.8610, 204.8640) - (303.9120, 204.8960) on Layer M6

The net's route in the failed database runs M7 at x = 303.888 um from
y = 204.88 to 240.53 um and at x = 304.144 um below it, both inside the
strip::

   NEW M6 ( 303888 204880 ) ( 304144 * )
   NEW M7 ( 303888 204880 ) ( * 240528 )
   NEW M7 ( 304144 199824 ) ( * 204880 )
   NEW M6 ( 303888 240528 ) VIA67

So the router ignored the strips. It reads the obstructions, and finds its
pin access points, when it first runs in a session, and a second
``detailed_route`` in that session keeps them. The hand-run pass that routed
to 0 on top_route_04's database was the first in its session, which is
why it saw the strip. This also explains why the 20 um strips of
top_route_04 had no effect.

The fix: the strips are made before the first detailed route, on both
vertical edges of every partition, so that the first pass already reaches
the edge pins on M6 from outside. The global route keeps signals off M7 over
the partitions anyway. The second pass keeps only its removal of the marked
nets' wires. See top_route_06 for the rebuild.
