Routing capacity of the strip and channels
==========================================

The top's east-west wiring (the egress chain, the reference bus and the
top's own logic) crosses each column boundary inside the distribution
strip, on M2, M4 and M6. North-south wiring of the partition row runs in the
channels between partitions on M3, M5 and M7, or over the partitions on M7.
``make route-capacity`` (``scripts/route_capacity.py``) judges both from the
global route guides, before detailed routing. It takes the strip as the
space between the partition row's top and the SRAMs' bottom and the
channels as the gaps between neighbouring columns, all from the floorplan
DEF and the partition's and SRAMs' LEFs.

For the strip, the check cuts through it at each column boundary and counts,
per horizontal layer, the nets whose guides cross the cut within the strip.
For each channel, it cuts across the channel halfway up the partition row
and counts, per vertical layer, the nets whose guides cross it. The
capacity is the strip's height or the channel's width over the layer's
pitch in the technology LEF, and the check fails when any usage is above
70%, the usable share that the specification's strip budget counts. Guides
are whole gcells (0.57 um), so each cut and range edge is moved to the
nearest gcell edge. A cut inside a gcell would also count every net that
only ends in that gcell.

Run on T18
----------

The check read the guides of T18's global route (155,037 nets), T18's
floorplan DEF, the partition's LEF (65.232 x 134.46 um) and the two SRAM
LEFs. The DEF gives a strip from 139.590 to 179.280 um (39.690 um), channels
of 8.208 um, the host column from 296.784 to 362.016 um and the channel cut
at y 72.390 um. The check passes.

The worst strip cut is the boundary between the columns of P2 and P3, cut
at x 223.440 um:

=====  ======  ========  =====
Layer  Nets    Tracks    Usage
=====  ======  ========  =====
M2     307     1,102     27.9%
M4     517     826       62.6%
M6     329     620       53.1%
=====  ======  ========  =====

The next ones are the boundaries P1 to P2 (M4 61.1%) and P4 to P5 (M4
60.7%). The M4 figure depends on where the cut falls within a gcell. At the
gcell edge west of the boundary, at x 222.870 um, it is 534 nets (64.6%),
and a cut inside the boundary's gcell counts 598 (72.4%).

No net crosses any channel at mid-row, on any vertical layer. The first
channel, between P0 and P1, stands for all eight:

=====  ======  ========  =====
Layer  Nets    Tracks    Usage
=====  ======  ========  =====
M3     0       228       0.0%
M5     0       171       0.0%
M7     0       128       0.0%
=====  ======  ========  =====

Every net that crosses the partition row's mid-height does so in the host
column, 294 on M3, 219 on M5 and 187 on M7.

The capacities are whole tracks at the LEF pitch, with no straps or
blockages taken off. On M2 the LEF's horizontal pitch of 0.036 um gives
1,102 tracks, while the DEF lays 7 M2 tracks in each 0.27 um row, 1,029
over the strip.

Faulty case
-----------

``tests/cases/route_capacity_bad`` holds four 10 x 20 um partitions around
a host column, a 0.52 um strip, 0.5 um channels and 0.5 um gcells. One
strip cut carries 8 nets on 10 M4 tracks (80%). Other cuts sit at or just
below 70% beside nets that must not count, each of which would take its cut
over the limit: nets that end or start at the cut, lie just above the strip,
or start at a channel's edge.
``make route-capacity-bad`` requires the check to fail with exactly the one
FAIL line listed in the case.
