Top clock trees and global routing
==================================

Runs T10 and T11 take the top from the placement of T9 through clock trees
and global routing, as a trial for the next stage (``make cts-top`` and
``make grt-top``, 8 threads). The stage settings are in
``flow/lsc_top/route_config.mk`` and the hooks beside it. Neither run
reached a global route without overflow, so neither went on to detailed
routing.

Partition views
---------------

The top reads timing views of the routed partition (run P10), written by
``make port-views-routed`` from its final layout with extracted wires and
propagated clocks, one corner a session, from constraints without
``set_driving_cell``. They carry the partition's clk_core tree as
clock-tree paths and in every port arc. Seen from its pin with no driver in
front, the tree reaches the partition's 8,076 sinks at 144.8 ps mean and
152.3 ps at most at SS (90.3 and 98.1 at FF), with 15.7 ps of skew. The
figure of 165 ps in ``port_route.rst`` counts the input driver of the
partition's own constraints as well. The views take 36 seconds.

Clock trees
-----------

The tree builder builds every clock of the top, with skew bounded to 40 ps
and slew to 60 ps. A script after it does three things before repair:

* It moves the clock gate of each SRAM up its branch, one buffer at a time,
  until the macro is clocked at least 30 ps before the mean of the
  registers, so that hold into the SRAMs is met by the clock arrival. All
  32 gates moved one to three buffers, and at that step the macros led by
  31 to 115 ps.
* It puts a chain of BUFx4 cells between the clk_core pin and the tree's
  root, as long as it takes to bring the mean insertion over every clk_core
  sink of the hierarchy to 650 ps. A partition's sinks count at its pin's
  arrival plus its own mean insertion.
* It moves the clk_csr divider up the clk_core tree until the clk_csr
  registers reach 765 ps.

The builder's own tree reached 434.5 ps over the hierarchy. Nine chain
stages added 217.6 ps, and the divider went up six buffers, which gave
clk_csr 749.5 ps.

Clock figures at SS in sign-off's func mode, the same in both runs after
the tree. The divider itself is the earliest clk_core register of the top,
at 346 ps at the tree and 330 at global route, and sets the top's skew:

==================================  ==============  ==============
Figure                              clock trees     global route
==================================  ==============  ==============
clk_core, top registers, mean       701.9 ps        696.4 ps
clk_core, top registers, latest     748.7 ps        772.3 ps
clk_core, partition pins            503 to 551 ps   496 to 529 ps
clk_core, SRAM clock pins           573 to 713 ps   546 to 702 ps
clk_core, hierarchy mean            681.1 ps        671.3 ps
clk_core, hierarchy skew            402.4 ps        442.8 ps
clk_csr, mean (191 registers)       751.2 ps        709.9 ps
clk_csr, skew                       21.0 ps         24.6 ps
clk_host, mean and skew             185.3, 4.1 ps   189.6, 5.6 ps
==================================  ==============  ==============

Leaving the divider aside, the partitions' sinks arrive at about 633 to
681 ps at global route (each pin plus its own 137 to 152 ps) and the
latest top register at 772 ps, so the skew across the hierarchy is at
least 139 ps, over the 120 ps allowed. The hierarchy mean came out 21 to
31 ps over its aim of 650 ps. The chain was sized on the timer's figure at
that point (652 ps); after the clk_csr step the same tree gave 679.5 ps.
Most likely the divider, which then hangs on a trunk net, loads that net
with a long wire and delays every sink behind it; the chain should be sized
after that step. The same shift leaves the SRAMs' lead uneven: in the final
tree their pins arrive at 546 to 702 ps against the top registers' mean of
696 ps. The clk_csr pin's buffer hangs on a leaf net of the clk_csr tree.

Runs
----

T10 repaired hold with a margin of 10 ps, as the partition does. T11 took
the margin to 0 and stopped the router's repair from buffering nets that
enter or cross a partition or SRAM against crosstalk, which no limit of
ours asks for: in T10 that alone put 18,941 buffers on 16,274 nets at
global route.

Figures at SS with 5% derates. The clock tree rows and T11's global route
are in sign-off's func mode; T10's global route is the flow's own view,
with the test pins free, which also counts the clk_csr bypass. The setup
misses are the four scan exits described below; functional paths are
given after the table.

=====  ============  ========  ==========  =========  ==========  ========  ============  ==========
Run    Stage         WNS (ps)  TNS (ps)    Hold (ps)  Hold TNS    Overflow  Hold buffers  Area (um2)
=====  ============  ========  ==========  =========  ==========  ========  ============  ==========
T10    clock trees   -566.9    -1,963.3    -371.1     -2,660.4    —         28,455        27,024
T10    global route  -328.0    -3,729.0    -360.3     -33,672.2   341       31,903        30,528
T11    clock trees   -566.9    -1,963.3    -371.1     -372.7      —         28,455        27,024
T11    global route  -323.3    -1,263.6    -357.9     -357.9      352       12,855        28,042
=====  ============  ========  ==========  =========  ==========  ========  ============  ==========

Hold buffers are those that the stage's own repair put in. In T11 at global
route, the worst functional setup path has +2.0 ps, from
``u_csr_clock/running`` to the CSR read mux, and every hold check but the
divider link below meets, the next at +5.7 ps.

Stage times of T11: 36 seconds for the partition's views, 6 minutes for the
tree and its repair, 1 minute 18 seconds for global routing and its
repairs, and about a minute for each stage report. Both runs stopped at the
overflow check, as they must.

What went wrong
---------------

Hold on scan links
~~~~~~~~~~~~~~~~~~

With both corners loaded, 26,939 endpoints missed hold after the tree in
T10 and 9,629 in T11. In both runs repair stopped at its buffer limit
after 28,455 hold buffers. Of the 2,859 ends still missing at FF after
T10's repair, 2,472 were SI pins of the top's chains and 344 D pins. At
global route the wire estimates widened the tree's skew by 25 to 35 ps, and
repair padded again. The chains are stitched by location after placement,
so neighbouring flops under different leaves of the tree are linked by a
few microns of wire. At the partition the same cause cost 2,742 buffers.
A third try at the tree, with scan_en also held low during repair, still
found 9,628 ends, since a held scan enable leaves the SI checks in place,
and we stopped it there.

Divider link
~~~~~~~~~~~~

The worst hold miss, -358 to -371 ps, is the scan link from the clk_csr
divider to ``u_column3/u_hold/state[0]``. The divider now sits six buffers
up the tree, and its output is a clock net, which repair does not touch.
The link needs a delay at the SI pin or a chain order that keeps the
divider at a chain's end.

Scan exits of port 7
~~~~~~~~~~~~~~~~~~~~

The worst setup paths, -567 ps at the tree and -323 at global route, run
from ``u_port7`` to ``scan_out[0]`` to ``[3]``. The constraints bound them
with ``set_max_delay 740.7`` to the pins, which counts the whole clock
insertion of about 650 ps once clocks are propagated.

Congestion
~~~~~~~~~~

Global routing used 16.2% of the resources, but some 330 gcell edges on
M2, M4 and M6 went over their capacity by 341 (T10) and 352 (T11) tracks,
nearly all horizontal, in the distribution strip and the south end of the
SRAM row (y from 120 to 200 um), most of it above ports 5 and 6 and above
port 1. The top has no horizontal layer over the partitions, so the strip
carries every east-west wire.

Global routes alone, with no repair after them, tell the causes apart. They
keep back 25% of every layer, as the platform does:

=========================================  ==========  =================
Database                                   Kept back   Tracks over
=========================================  ==========  =================
T9's placement, no tree                    25%         60 on 59 edges
the tree of the scan_en try (as T11)       25%         248 on 241 edges
the tree of the scan_en try (as T11)       10%         2 on 2 edges
=========================================  ==========  =================

The placement alone leaves too little room in the strip, and the tree with
its 28,455 hold buffers raises that fourfold. Every edge that is over has free
tracks of its own, so a smaller reserve there, or fewer hold buffers, may
pass, at some risk to detailed routing.

Next steps
----------

* Order each chain by the leaves of the tree once it is built, or give the
  SI links a delay cell at stitching, so that hold repair stops padding
  scan links.
* Take the divider out of the chains or end a chain on it.
* Budget the scan exits of port 7 against the clock's mean arrival, or
  bound them with ``-ignore_clock_latency``.
* Give the distribution strip more rows, or a lower density there, before
  the tree, then judge again at global route; a reserve of 10 to 15% on the
  strip's layers is the other lever.
* Bring the top's latest registers in, and balance the partitions' pins
  against them, so that the skew across the hierarchy comes within 120 ps.
