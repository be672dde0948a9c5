top_route_04: the top rebuilt by make with the edge strip, stopped again
========================================================================

``make gds-mau_top abstract-mau_top`` ran from the global route of
top_route_03 with ``flow/top_route.tcl`` of commit be0aabe, at 14 threads
(top_route_03 ran at 8). The first detailed route pass converged exactly as
in top_route_03, to the one short of ``link_side[5]`` against S0's M6
obstruction at y = 164.4 um::

   2792 479 281 59 11 11 7 4 4 4 4 2 2 2 2 2 4 3 3 3 2 2 2 2 2 2 1 1 1 1 1 1 2 1 1 1 1 1 1 1 2 1 1 1 1

The second pass blocked M7 0.3 um to each side of S0's right edge and M5
0.3 um outside it, 10 um above and below the marker, removed the net's wire
and routed again. It ended with the same two shorts as top_route_03, the one
inside the strip included::

   violation type: Short
       srcs: inst:u_stage0 net:link_side\[5\]
       bbox = (303.8610, 164.4160) - (303.9120, 164.4480) on Layer M6
   violation type: Short
       srcs: inst:u_stage0 net:link_side\[5\]
       bbox = (303.8610, 204.8640) - (303.9120, 204.8960) on Layer M6

So the hand-run second pass of top_route_03, which had strips around both
markers and routed to 0, does not carry over, and the short does not come
from an M7 via alone. The shapes of the net next to the markers were not
read: the wire decoder crashed the session on the failed database. The step
stopped with ``route: 2 violations after the second detailed route``, and
the run ended there. (The same log then shows a Tcl error at the end of the
step, because the script file was edited while the step was still running;
the routing figures above come before it.)

``make`` therefore stops at the top's detailed route with the landed scripts.
The next step is to read the net's shapes at both markers on the failed
database kept from this run, and to compare S0's M6 obstruction and pin
shapes there with the abstract's LEF.
