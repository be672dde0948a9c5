top_groute_01: width of the corner channel and the right corridor
==================================================================

The plan routes the S2 to S3 PHV and the ring (about 770 wires with the
configuration ring, scan and tie-offs) down a 12 um right corridor, with M7
over the edges of S2 and S3 taking what the corridor can't. The entry link
(651 wires) goes up the 12 um corner channel to S0's right edge. Global
routing of the placed top (``make groute-mau_top``, layers M2 to M7, 20%
adjustment) showed that M7 over a partition gives these wires nothing. Their
pins are on M4 and M6 at the partition edges, and the top has no horizontal
signal layer above M7, so each wire must turn onto its pin inside the channel.
The routes that the router put on M7 over S2 and S3 needed horizontal jogs
where the partitions leave no capacity::

    violation type: Horizontal congestion
        srcs: net:phv_data\[1055\] net:phv_data\[1066\] ...
        comment: capacity:0 usage:5 overflow:5
        bbox = (499.3200, 119.7000) - (499.8900, 120.2700)

We widened both channels. With 18 and 20 um, M5 was still full where all
corridor wires pass the middle channel. At 22 um (corner channel) and 26 um
(corridor) one global route had no overflow on any layer. The runs after it,
with the same widths but the hub's scan ports moved and the redundant port
buffers dropped, again overflowed on M5, M6 and M7, and so did a corridor of
30 um. In those runs the overflow sits within 20 um of the S2 and S3 edges,
between 100 and 200 um up, where the corridor passes the middle channel, while
the outer half of the corridor stays empty and M3 carries almost nothing
(21,000 of 1.9 million tracks). Keeping the router off M7 over the partitions
(``set_global_routing_region_adjustment``, now in the script) moved none of
it. We keep 22 and 26 um, and the outline grew from 559.4 x 279.7 um to
572.4 x 286.2 um.

========================  =============  ============  ==============  ============
channels (corner,         11.5 and 11.5  18 and 20 um  22 and 26 um    22 and 30 um
corridor)
========================  =============  ============  ==============  ============
overflow M5               64,775         30,868        0 (first run),  10,728
                                                       10,732 (last)
overflow M6               19,760         3,625         0 / 5,715       5,464
overflow M7               22,063         14,636        0 / 11,638      11,038
worst setup at global     not read       -268.9 ps     +57.4 ps /      +60.4 ps
route (views as written)                               +60.2 ps
route guides in notch     0              0             0               0
========================  =============  ============  ==============  ============

The first column ran on earlier, smaller partition abstracts (stage 98.9 um,
hub 130.5 um wide), the others on the placed ones of 103.2 and 146.0 um.

Both channels are now over the specification's 12 um for plain channels, and
the corridor still overflows at global route. The alternatives within the
limit change what is fixed elsewhere: a station in the corridor adds a cycle
to the ring and to the forward path, and M8 for signals takes a power layer.
Why the router leaves M3 and the outer half of the corridor unused was not
found. Detailed routing was not run, so the channels are judged at global
route only.
