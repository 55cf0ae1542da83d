Partition placement and its threshold flavour
=============================================

Runs P1 to P3 took lsc_port from synthesis through detailed placement at
full size. The outline is 60.048 um wide, one top column less its channel,
and its height follows from the netlist at 68% utilization with every flop
counted as its scan twin. The rx pins sit at a 0.96 um pitch in the middle
of the south edge, with the 40 capture flops in a fence right above them,
and every other pin spreads over the north edge.

P1: synthesis chose RVT
-----------------------

The first run gave synthesis the LVT, RVT and SLVT libraries. It chose RVT
for 95% of the cells (30,485 of 32,043), since the slower cells cost no
area and leak less, and met the clock by its own estimate with 2 ps to
spare. After placement the compressor's expected-PC adder missed by 6.6 ps::

  Startpoint: u_compressor/last_pc[1][2]$_DFFE_PP_
  Endpoint:   u_compressor/s1_expected_pc[37]$_DFF_P_
    ... 11 OR stages of the carry chain, SDFHx1 and OA22x2 in RVT ...
                                678.9   data required time
                               -685.5   data arrival time
                                 -6.6   slack (VIOLATED)

The plan takes LVT as the main flavour, with a logic stage of about 12 LVT
gates. We barred RVT from synthesis (``FLOW_SYNTH_DONT_USE`` in
``flow/settings.mk``), so that it maps to LVT and uses SLVT only where a
path needs it. Repair in placement may still choose RVT.

P2 to P4
--------

The netlist column gives synthesis's flavours; the other figures are after
placement.

=====  ==========  ==========  ======  =========  ========  ========  ========
Run    Netlist     Cells       SLVT    Util.      WNS (ps)  TNS (ps)  Hold
=====  ==========  ==========  ======  =========  ========  ========  ========
P1     RVT 95%     36,025      0.8%    68%        -6.6      -7.8      47.2
P2     LVT 99%     36,568      1.6%    68%        33.2      0.0       19.6
P3     LVT 99%     38,969      0.9%    68.5%      42.3      0.0       18.5
P4     LVT 99%     35,179      0.8%    68.4%      50.3      0.0       11.1
=====  ==========  ==========  ======  =========  ========  ========  ========

With the same area, P2 met the clock by 33 ps. P3 has the RTL with nine
cores a port and the committed partition constraints. The outline became
60.048 x 151.470 um. Its worst clk_core path is again in the compressor
(``s2_difference_top``, 42.3 ps of slack), and the capture lanes meet the
falling edge with 51.1 ps to spare. The floorplan check passes, and the
early sign-off run on ``build/lsc_port/placed.def`` passes (SIGNOFF
PARTIAL: lock, placement, constrained, sdc and exceptions).

P3's netlist was LVT, but its placed design held 26,839 RVT cells (69%):
the timing-driven placement recovers leakage by moving cells with slack to
RVT. So RVT is now barred in placement too, and P4 keeps 99% LVT. P4 also
has newer RTL (35,179 cells, outline 60.048 x 146.610 um) and met the clock
by 50.3 ps, so the bar costs no slack that we can see. Hold at placement
fell from 18.5 to 11.1 ps, before any hold repair.

Not checked: clock trees (the capture tree and the clk_core tree are not
built yet), hold at FF, routing, and scan stitching (the flops are swapped,
with scan_en on every SE pin, but SI is still open).
