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
markers and routed to 0, does not carry over. The net's route in the failed
database, read from its DEF, shows why::

   NEW M6 ( 303888 204880 ) ( 304144 * )
   NEW M7 ( 303888 204880 ) ( * 240528 )
   NEW M6 ( 303888 240528 ) VIA67

The router reaches ``ft_i_side[5]`` (an M6 pin at the edge, x = 303.712 to
303.912 um) from M7 through a via on the pin itself, runs the net down the
M7 track at x = 303.888 um, which lies over S0 just inside its edge, and
leaves that track at y = 204.88 um by an M6 jog whose line end reaches
0.05 um into S0's M6 obstruction, the second marker. The strip of 20 um
around the first marker did not reach this track. No shape of the net
stands at the first marker (y = 164.4 um) in the final route, although the
report still lists it; that was not explained. The step stopped with ``route: 2 violations after the
second detailed route``. (The same log then shows a Tcl error at the end of
the step, because the script file was edited while the step was still
running; the routing figures above come before it.)

``make`` therefore stops at the top's detailed route with these scripts. The
strip now covers the partition's whole edge, so that the pins on it are
reached on M6 from outside; see the end of this record for its trial.

With M7 blocked 0.3 um to each side of S0's right edge over its whole height
(and M5 in the 0.3 um outside it), the second pass run by hand on this run's
failed database routed to 0 violations, in 11 iterations::

   1113 1104 1104 682 378 259 125 122 122 120 0

This is the version of ``flow/top_route.tcl`` that lands. It has been run
only in that form, as a second pass by hand on a failed database, not as a
rebuild by make, and the top after it (ECO balance, final files, sign-off)
has not been run.
