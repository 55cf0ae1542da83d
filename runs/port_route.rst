Partition clock trees and routing
=================================

Runs P8 to P10 take the partition from the placement of P6 through clock
trees, global and detailed routing to the final DEF and GDS
(``make route-port``, 4 threads). The stages and their settings are in
``flow/lsc_port/route_config.mk`` and the hooks beside it. A whole run from
the placed database takes about 3.5 minutes:

==========================================  ==========
Step                                        Time
==========================================  ==========
clock trees, capture tree and repair        53 s
global route and its repair                 21 s
detailed route                              15 s
filler cells, final report, GDS             24 s
stage reports (seven sessions)              about 2 min
==========================================  ==========

Clock trees
-----------

The capture tree is built by a script before the tree builder runs. A root
buffer stands right above the ``rx_clk`` pin and drives one leaf buffer for
the 20 rising-edge and one for the 20 falling-edge capture flops, each leaf
at the centre of its flops. Every lane passes an input buffer at its pin and
a delay beside its two flops, all of the same cell (BUFx6f, LVT) as the
tree, so data and clock scale alike between corners. The input buffers that
placement had put on the lanes are removed. All of these cells join the
capture fence, are legalized once and then held, and repair may not touch
them or their nets. A branch buffer on the root, just above the fence,
carries the other 1,468 rx_clk sinks.

The tree builder then builds only the nets that we name: ``clk_core``, the
rx branch and the eight gated nets of the rx FIFO. Its skew is bounded to
45 ps and its slew to 60 ps, and clock wires are estimated on M5 instead of
the platform's single clock value. Repair runs after the constraints have
been read again against the built tree.

Capture figures of P10 on the final layout, from ``make capture-port``
(mismatch is data arrival less clock arrival, pin to flop, over both flops
and both data edges of each lane):

======  ==============  ==========  =====================  ==============
Corner  Insertion       Skew        Mismatch, all lanes    Limit
======  ==============  ==========  =====================  ==============
SS      50.7 ps         2.6 ps      -16.9 to -10.2 ps      120, 25, +/-40
FF      28.3 ps         1.4 ps      -9.0 to -7.0 ps        120, 25, +/-40
======  ==============  ==========  =====================  ==============

Every lane reads negative because each leaf drives 20 clock pins and about
10 um of wire, while a lane's delay drives two data pins. The figures leave
23 ps of the budget at SS.

The ``clk_core`` tree has 127 leaf buffers in three levels for 8,076 sinks.
On the final layout its insertion is 165.0 ps mean and 172.5 ps at most at
SS (98.2 and 106.0 at FF), with 15.6 ps of skew (15.8 at FF), each sink
taken midway between its early and late arrival. Early against late, with
the 5% derates, the spread is 43.8 ps at SS, within the 60 ps limit. The rx branch
reaches its ungated sinks at about 110 ps and the gated FIFO words at about
250 ps.

Routing
-------

Global routing uses 30% of the resources, with no overflow after the route
or after any of the repairs' incremental routes. The tightest spot is 96%
full, at the north-east corner. The router cleared its markers in five
iterations (3,472, 649, 213, 190, 80, then 0), and the antenna check finds
nothing. The platform has no metal fill rules, so the fill step only copies
the routed layout.

Single corner against two
-------------------------

P8 repaired at SS alone, as placement does. Its fast-corner hold came out
at +0.9 ps. P9 loads SS and FF in every stage, and hold at FF rose to
+8.6 ps. The post-tree repair then put 2,742 hold buffers in, nearly all
on scan links (the worst endpoints were SI pins throughout), which cost
114 um2 of cells. In P10 the repairs added 2,738 hold buffers after the
tree and 670 more at global route.

Figures at SS with 5% derates, in sign-off's func mode unless noted:

=====  ===============  =========  =========  ==========  ==========  ===========
Run    Stage            WNS (ps)   Hold (ps)  Hold FF     clk_core    Area (um2)
                                                          skew (ps)
=====  ===============  =========  =========  ==========  ==========  ===========
P8     clock trees      -27.9      10.6       —           10.9        6,065.6
P8     routed           11.0       8.2        0.9         13.2        6,138.5
P9     clock trees      -16.0      24.0       —           11.7        6,178.3
P9     global route     -4.3       27.2       —           18.1        6,252.5
P9     routed           22.5       27.6       8.6         15.5        6,252.5
P10    routed           22.9       27.4       8.6         15.6        6,236.1
=====  ===============  =========  =========  ==========  ==========  ===========

The clock tree and global route rows are the flow's own view, with placement
or global-route estimates. Their one miss is the same path in every run,
from ``scan_in[4]`` at the north-west corner to the first flop of the rx
chain, ``capture_fall[0]``, at the south edge::

  750.0 1011.2 v input external delay
   12.9 1024.1 v scan_in[4] (in)
  ...
        1077.5 v u_trace_rx/capture_fall[0]$_DFF_N_/SI (SDFLx1_ASAP7_75t_L)
   47.6 1297.6   clock network delay (propagated)
 -200.0 1097.6   inter-clock uncertainty
                  -4.3   slack (VIOLATED)

Its input delay counts from the rx domain's mean arrival (about 260 ps),
while the capture flop is clocked at 48 ps, and the duty-cycle allowance of
200 ps applies from the rising to the falling edge. It meets once routed
(+22.9 ps).

Sign-off
--------

``signoff run signoff/lsc_port.toml --only slack,clocks,electrical,routing``
on P9's final DEF (8 minutes):

=============  ======  ==================================================
Check          Result  Detail
=============  ======  ==================================================
slack          pass    36 of 36, setup +46.9 ps, hold +8.1 ps
routing        pass    5 of 5, 187,470 um of wire
electrical     fail    ``scan_out[0]`` to ``[3]`` leave a flop with no buffer
clocks         fail    port_skew/func/SS/rx_clk 141.8 ps against 125
=============  ======  ==================================================

The chains are stitched after placement has buffered the ports, so four
chain exits went straight from their last flop to the pin. From P10 on, the
clock tree step puts a buffer at every output pin that its driver reaches
unbuffered (five, ``scan_out[4]`` included). The same checks on P10's final
DEF (7 minutes):

=============  ======  ==================================================
Check          Result  Detail
=============  ======  ==================================================
slack          pass    36 of 36, setup +47.5 ps, hold +8.4 ps
electrical     pass    13 of 13
clocks         fail    port_skew/func/SS/rx_clk 141.7 ps against 125
=============  ======  ==================================================

The clocks miss is the capture tree itself::

  fail port_skew/func/SS/rx_clk: 0.14183 ns (at most 0.125),
    u_trace_rx/capture_rise[9]$_DFF_P_/CLK at 0.044, mean 0.1858;
    40 of 41 port registers over

The check holds every register on a port path to within 5% of the period of
the clock's mean arrival. The 40 capture flops are clocked about 140 ps
ahead of the rest of the rx domain on purpose, and their lanes are timed
against the pin. This needs a ``[[timing.offset]]`` entry for the capture
flops in the partition's sign-off configuration, and is not a layout fault.
With this entry in a scratch copy of the configuration, the clocks check
passed on P10 (16 of 16, "40 listed registers are not held to the mean
arrival")::

  [[timing.offset]]
  name = ["u_trace_rx/capture_*"]
  reason = "capture flops on their own tree from the rx_clk pin, timed against the pin"

What was not checked
--------------------

No complete sign-off run was made. DRC and LVS on the GDS, antenna, power
and IR, and the equivalence of the routed netlist are still open.
