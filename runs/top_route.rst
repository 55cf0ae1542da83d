Top clock trees and routing
===========================

Runs T10 and T11 take the top from the placement of T9 through clock trees
and global routing, as a trial for the next stage (``make cts-top`` and
``make grt-top``, 8 threads). The stage settings are in
``flow/lsc_top/route_config.mk`` and the hooks beside it. Neither run
reached a global route without overflow, so neither went on to detailed
routing. Runs T12 to T14 fix what they found, and T15 and T16 are routed
to GDS (``make route-top``).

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

Runs T12 to T14
---------------

The fixes listed below went in one run at a time, each judged after the
tree and at global route. Figures at SS in sign-off's func mode, with 5%
derates; hold buffers are those of the stage's own repair.

======  ====================================================  ============  ===============  ========  ============
Run     Change                                                Stage         WNS / hold (ps)  Overflow  Hold buffers
======  ====================================================  ============  ===============  ========  ============
T12     views from the routed partition; chains reordered      clock trees   -45.1 / -310.1   —         16,514
        by leaf within each chain; partitions balanced;
        divider moved first, then the chain; 10% reserve
        above M3
T12                                                           global route  -77.6 / -338.8   31        9,008
T13     leaves dealt whole across the four core chains;       clock trees   +2.6 / -272.3    —         3,601
        divider out of the chains (name with its escape)
T14     clk_core logic reads a copy of the clk_csr phase;     clock trees   +0.9 / +17.8     —         10,053
        host reset gated for 15 cycles after a core reset;
        SRAMs on the M4 track grid
T14                                                           global route  +16.8 / +20.2    41        7,389
T14c    15% reserve on M2, none above M3                      global route  +20.1 / +21.8    0         7,359
======  ====================================================  ============  ===============  ========  ============

T12's setup misses are paths from the reset pins through the synchronizers'
scan bypass, which carry nothing in func mode; they now keep the shift
bound. Its worst hold miss was still the divider's scan link: the swap
script matched the divider by a name without the escape that the database
puts before each hierarchy separator, so the divider stayed a scan flop.
T13 stopped at the global route's pin access: the taller strip moved the
SRAM row by one row, 0.27 um, off the M4 track grid (DRT-0073 on all 5,472
SRAM pins). Its tree showed the other divider hazard: its output also fed
the CSR's clk_core logic, which missed hold by 272 ps once the divider sat
seven buffers up the tree. The RTL now gives that logic a copy of the phase
on the normal tree.

Dealing leaves whole across the four chains left 1,735 links between
leaves (T13), against 8,850 when each chain took a share of every leaf
(T12). The hold buffers of the tree stage still vary from run to run with
the tree itself (3,601 in T13, 10,053 in T14), most of them at FF.

The clock figures of T14c at global route, at SS:

==================================  ==================
Figure                              T14c global route
==================================  ==================
clk_core, hierarchy mean            668.3 ps
clk_core, partition pins            507.2 to 532.4 ps
clk_core, SRAM clock pins           579.4 to 657.1 ps
clk_core, top registers, latest     747.4 ps
clk_core, divider                   466.7 ps
clk_csr, mean and skew              760.4, 28.9 ps
clk_host, mean                      208.7 ps
==================================  ==================

The divider is clocked early on purpose, as the root of clk_csr, and
launches no clk_core data, so it is reported apart. The stage report of
T14c still counted the SRAMs' clock pins among the top's registers; that is
mended for the routed reports.

Global route reserve
~~~~~~~~~~~~~~~~~~~~

With the platform's 25% on every layer the strip overflowed on M2 and M4
by one or two tracks an edge, and the router reported free tracks on every
one of them. T14b (20% on M2, 5% above) left 23, mostly at the mouths of the
bank channels in columns 2, 3 and 6. T14c keeps 15% on M2 for pin access
and nothing above M3, and its global route has no overflow. After the
repairs' incremental routes two edges stand at their adjusted capacity with
free tracks, which the route stage now accepts; the main route itself must
still end with none.

Runs T15 and T16: routed
------------------------

T15 took the floorplan with partition origins on the M5 track pitch through
detailed routing. The router's pin access had found no access to the M5
pins of every other partition in T14, whose column pitch of 68.04 um is an
odd number of half M5 pitches (DRT-0073 on 2,020 pins of four partitions);
with channels of 152 sites (8.208 um) the pitch is 68.256 um and every
partition sits on its tracks. Detailed routing then converged in six
iterations with no violation left, and the final stage merged the
partitions' GDS into the top's.

T16 takes the tree builder's root buffer off each rx clock, which T15's
reports showed in front of every partition's rx_clk pin (40 ps at SS), so
that the clock reaches the partition as straight as its lanes do. Figures of
T16's final layout, from the flow's own extraction, one corner a session:

=================  ==========  =========  ==========  =========
Mode, corner       Setup WNS   Setup TNS  Hold WNS    Hold TNS
=================  ==========  =========  ==========  =========
func, SS           +15.9 ps    0          +17.1 ps    0
shift, SS          +1272.7 ps  0          -34.9 ps    -5485.3 ps
func, FF           +27.4 ps    0          -9.5 ps     -35.4 ps
shift, FF          +1456.3 ps  0          -34.4 ps    -5855.0 ps
=================  ==========  =========  ==========  =========

Clocks of T16 at SS: clk_core reaches the top's registers at 561.3 to
677.8 ps (mean 603.0 ps), the partitions' pins at 457.2 to 485.0 ps, and
the whole hierarchy at a mean of 609.2 ps with 116.5 ps of skew (132.6 ps
at FF). clk_csr reaches 664.3 ps with 13.3 ps of skew. The chain and the
divider were sized on the tree's placement estimates, which gave 657.3 and
750.9 ps; the extracted wires are faster, so both insertions came out
short. The next tree should size them against the routed figures of this
run, or an ECO should lengthen the chain and move the divider.

The shift-mode hold misses are the rx lanes into the partitions. The
tester's minimum input delay of 0 counts from the rx clock pin, and each
partition's timing view asks the lane to hold about 26 ps after the clock
reaches the partition's pin, since inside the partition the lanes reach the
capture flops 10 to 17 ps ahead of their clock. In T15 the root buffer made
it 72.4 ps. In shift every capture flop takes its scan input, so the lanes
carry nothing, but a partition's view has no mode. The FF misses in func
mode are the top's column registers into partition inputs (ret_core,
egr_ready), up to 9.5 ps, which the repair, seeing both corners with
estimated wires and no hold margin, left. Both stand in the pending list.

Run T17: ECO on the routed top
------------------------------

T17 adds a stage after detailed routing (``make route-top``, its ECO step
in the tools' folder). It reads T16's routed database, extracts it, and
times it in four scenes at once: func and shift, each at SS and FF, with
the constraints as sign-off reads them in that mode. Hold is repaired with
a margin of 10 ps in all four, setup is kept in func, and the new cells are
placed, routed and extracted again in the same session, which takes a
round back when it loses more than it gains. The rx lanes and clocks at the
top stay as they are, so that the capture's matching from pin to flop does
not change. In shift the lanes' hold is left out of the repair's scope
for this session only (see the shift misses below). The clk_csr divider
gets a BUFx8 of its own beside the trunk buffer that feeds it, since its
clock pin hung at the end of a 100 um trunk wire and reached 70.2 ps of
slew at TT in run TS2, over the 60 ps limit.

The repair added 2,451 hold buffers and resized 385 cells in one round,
which it kept, and the router left no marker (167,807 cells before, 170,259
after, fillers aside; 26,592 um2 of cells against T16's 26,453). In the
four-scene session, with the rx lanes out of the shift scope:

=============  =======================  =======================
Scene          Setup WNS, before/after  Hold WNS, before/after
=============  =======================  =======================
func, SS       +15.9 / +13.8 ps         +17.1 / +28.0 ps
func, FF       +89.8 / +89.8 ps         +0.1 / +12.8 ps
shift, SS      +1272.7 / +1271.9 ps     +4.1 / +28.0 ps
shift, FF      +1456.2 / +1455.8 ps     -16.0 / +12.8 ps
=============  =======================  =======================

The final reports, one mode and corner a session with the rx lanes in:

=================  ==========  =========  ==========  =========
Mode, corner       Setup WNS   Setup TNS  Hold WNS    Hold TNS
=================  ==========  =========  ==========  =========
func, SS           +13.8 ps    0          +28.0 ps    0
shift, SS          +1271.9 ps  0          -34.9 ps    -5485.3 ps
func, FF           +89.8 ps    0          +12.8 ps    0
shift, FF          +1455.8 ps  0          -26.5 ps    -4150.9 ps
=================  ==========  =========  ==========  =========

The divider's clock pin has 55.3 ps of slew at SS after its buffer. That
buffer also brings clk_csr to 698.0 ps at SS (664.3 ps in T16); clk_core
reaches the hierarchy at a mean of 602.3 ps with 116.5 ps of skew. The
stage takes about 15 minutes with the final report and GDS.

T16's FF report showed -9.5 ps of hold at the partitions' inputs (ret_core,
egr_ready). That figure was the report's, not the layout's: a report at one
corner takes the flow's single library list, which held the partitions'
slow view, so the partitions asked their slow hold times at FF. The FF
reports now name the fast view, and the same T16 layout holds there by
+0.1 ps, as the four-scene session and sign-off found (TS1 and TS2: -1.3 ps
on two D pins inside the top, now mended).

The shift misses on the rx lanes remain in the top's own reports. At the
top the rx clocks reach no register of the top's own, so the shift budget
of the lanes, a minimum input delay of 0, counts from the rx clock pin,
while a flat run counts it from the mean arrival at the partitions' rx
registers, as the port budgets are defined. Each partition's view asks a
lane to hold about 26 ps after its clock reaches the partition's pin, so
the top alone finds the lanes 34.9 ps short at SS. Flat timing, which sees
the registers, finds them met. T16's record put this down to the views
having no mode, which is wrong: the kit's scan flops keep an unconditioned
hold check on D with scan_en high, so flat timing checks the lanes in shift
too, and the views rightly keep those checks.

Run T17a: insertion targets raised, not kept
--------------------------------------------

T17a aimed the tree at the plan's insertion plus the excess of the
placement estimate over the extracted wires that T16 showed (692 ps for
clk_core, 844 ps for clk_csr). At the tree stage the chain came to ten
stages (241.6 ps) and the hierarchy's estimated mean to 707.7 ps, with
clk_csr at 801.1 ps, since the divider moves in whole buffers. The global
route then left one gcell edge one track over the layer reserve, and the
detailed router ended with 23 markers in a knot below
the SRAM row in column 5 (458 um, 195 um), which the router's new
starts did not open. The targets went back to 650 and 765 ps, which route
clean (T16, T17). The insertion delays stay in the pending list.

Runs T18 to T20: the outline at 2.2:1
-------------------------------------

T18 derives the floorplan again for an outline of about 2.2:1. The
partition is 65.232 um wide (151 steps of 0.432 um, so that every origin
stays on the sites and the M5 tracks), and its height at 68% comes to
134.46 um (P12). The top's columns widen with it, the partitions stand
8 rows above the core edge, and the lower 4 of those rows hold one BUFx6f
on each of the 240 trace pins, straight above its pin
(``flow/lsc_top/port_buffers.tcl``). The outline step gives 658.8 x
299.97 um (2.196:1) with a distribution strip of 36.45 um. The same runs
carry the column reset registered once per unit, beside the unit (RTL,
from T16's placed miss of -202.3 ps), and the rx lanes' shift exception in
the constraints.

T18's placed top missed setup by 125.9 ps on a new path: the CSR's read
select ran from the north strip out to the far columns' counters and back
(``core_read_word`` to ``port_word``). The tree stage left the east
partitions' ``clk_core`` pins 110 ps late: the tree builder drove them
through a 150 um branch with 310 ps of slew. The routed top had no
overflow and no router marker, but the ECO stage failed: the legaliser
shifted cells under the north pins when the clock cells went in, and the
router left ``s_axil_araddr[2]`` open there.

T19 registers the port words' select beside each port (RTL), bounds tree
wires to 60 um (``-distance_between_buffers``), lets the clk_csr divider
climb into the insertion chain where the tree alone leaves clk_csr late,
moves the chain 12 um below the core edge, and locks standing cells while
the ECO's clock cells are legalised. T20 reruns only the ECO stage, with
the divider's buffer halfway along its 117 um wire (75.9 ps of slew at SS
in T19) and routed before the insertion trim measures.

=================  ==========  =========  ==========  ===============  ===================
Stage              Setup       Hold       Overflow    Hierarchy skew   Insertion, SS
=================  ==========  =========  ==========  ===============  ===================
T18 placed         -125.9 ps   +20.2 ps   —           —                —
T18 tree           +2.2 ps     +17.3 ps   —           158.2 ps         662.6 / 819.2 ps
T18 routed         +8.0 ps     +11.0 ps   0           154.8 ps         630.9 / 723.6 ps
T19 placed         -8.6 ps     +24.4 ps   —           —                —
T19 tree           +10.1 ps    +14.2 ps   —           78.4 ps          657.7 / 751.6 ps
T19 global route   +8.3 ps     +21.6 ps   0           70.0 ps          690.6 / 752.3 ps
T19 routed         -0.6 ps     +21.6 ps   0, 0 DRC    50.9 ps          637.1 / 695.7 ps
T19 ECO            +7.8 ps     +31.0 ps   0 markers   —                659.0 / 781.2 ps
T20 ECO            +7.9 ps     +31.0 ps   0 markers   —                660.4 / 764.1 ps
=================  ==========  =========  ==========  ===============  ===================

Timing is at SS in func with the flow's extraction; insertion is clk_core
over the hierarchy and clk_csr, as the stage reports and the ECO stage
measure them. In T20 hold is +12.5 ps at FF in both modes, and in shift
the rx lanes, now bounded as asynchronous, no longer miss. The ECO stage
adds one BUFx4 at the head of the clk_core chain (636.1 to 660.4 ps) and
one after the clk_csr bypass gate (748.0 to 764.1 ps), 1,340 hold buffers,
and leaves 23.5 ps of slew on the divider's clock pin. The router ended
T20 with no marker. T18's global route takes at most 62.6% of the strip's
M4 tracks at a column boundary (``route_capacity.rst``). The
whole flow from RTL to the routed top took 25.5 minutes (T18), and the ECO
stage alone about 13 minutes.

Run T21: port buffers on host ports
-----------------------------------

TS3 found one host input, ``s_axil_wvalid``, meeting an AND gate straight
from its pin: a repair had taken out placement's buffer on it. T21 reruns
the ECO stage of T20 with a step that gives each port whose net reaches a
gate other than a buffer or a register a BUFx4 beside its pin, and keeps
every buffer at a port from the repair (commit e376769). It added five:
``s_axil_wvalid`` and the four constant response bits (``s_axil_bresp``,
``s_axil_rresp``). The rest is T20's: the same trims (660.4 and 764.1 ps
by the stage's measure), 23.5 ps of slew on the divider's clock pin, no
router marker, setup +7.0 ps and hold +31.0 ps at SS, hold +12.5 ps at FF
in both modes (flow's extraction).

Runs T22 and T23: the register reset and idle pattern mends
------------------------------------------------------------

T22 is the first layout of the RTL that takes both edges of ``rst_csr_n``
and ``rst_host_n`` through synchronizers, keeps the register port's
handshakes through the register reset, and uses the new idle pattern
(commit 9b6b1c6; the partition's layout P14 took 3 min 51 s, routed setup
+19.6 ps and hold +9.2 ps at SS, +1.4 ps at FF). The constraints no longer
cut the reset paths to the outputs, which are now timed. The placed top
missed setup by 442.3 ps at ``u_csr/port_read_hit[7]``: the port block hit
was decoded from ``read_word`` in the north strip and then ran 290 um to
port 7 through 20 buffers that the placement had put deep in three
channels between partitions, while the word select's copies, plain
register-to-register wires of the same length, met timing. Column 7's
bank read data into its comparator's mismatch flag missed by 331.3 ps on
the same kind of detour. The tree stage mended both (+11.2 ps), but the
global route left 3 M2 edges one track over the layer reserve, two at the
west mouth of column 2's B bank channel, and the flow stopped there.

T23 decodes the hit with the read address in ``clk_csr`` (commit
056d96d), so the copy beside each port is a plain wire. Placed, the top
misses by 210.5 ps, now at column 0's comparator mismatch flag (bank read
data, a buffer chain through the channel and the field compare's OR
tree), and by 74.1 ps at column 7's. The tree stage mends them (+1.6 ps),
and the global route gives +17.5 ps with one M2 edge one track over the
reserve at clock leaves in the strip (472.5, 164.2 um), with free tracks
on it. The detailed router ended with no marker, so the flow's gate now
lets at most 3 edges stand over the reserve after the first route where
the router reports free tracks on each (commit c96c353). The ECO stage
added 1,542 cells, trimmed three stages after the ``clk_csr`` bypass and
none of ``clk_core``, and buffered four ports.

=================  ==========  =========  ==========  ===================
Stage              Setup       Hold       Overflow    Insertion, SS
=================  ==========  =========  ==========  ===================
T22 placed         -442.3 ps   +21.5 ps   —           —
T22 tree           +11.2 ps    +12.4 ps   —           662.6 / 736.0 ps
T22 global route   —           —          3 edges     —
T23 placed         -210.5 ps   +24.0 ps   —           —
T23 tree           +1.6 ps     +14.7 ps   —           —
T23 global route   +17.5 ps    +16.3 ps   1 edge      —
T23 routed, ECO    +6.3 ps     +24.9 ps   0 markers   666.3 / 758.8 ps
=================  ==========  =========  ==========  ===================

In T23 hold is +11.1 ps at FF in both modes, and the final stage puts the
clk_core skew across the hierarchy at 84.1 ps at SS and 105.0 ps at FF
(its own estimate, within the 120 ps target; the tree stage gave 123.2 ps
before the repairs). The placed top stays past
the 5% of the period that it is held to, and the pending row gives
T23's figure. The placement's buffers that end up in the channels are the
common cause of both placed misses, and the next step for them is below.

Run T24: the host reset's assertion immediate again
---------------------------------------------------

T24 is T23's design with the host reset back to one synchronizer of
immediate assertion in the ``clk_host`` logic (commit e6d0efc), after the
top's gate simulation in TS7 saw the host take beats from the start state
at power-up. Placed, the top misses by 92.0 ps on port 7's scan exit
``scan_out[1]``, which the func constraints bound to one period, through 17
small buffers on its 400 um to the pin, and by 32.1 ps on column 7's
comparator. The tree stage gives +21.8 ps, and the global route has no edge
over the reserve (+15.1 ps). The router ended with no marker, and after the
ECO stage the top has setup +27.0 ps and hold +29.1 ps at SS, +13.4 ps at
FF, in both modes (flow's extraction). The ECO trimmed three stages after
the ``clk_csr`` bypass and none of ``clk_core``; it measured clk_core at
649.6 ps before its trim and 674.0 ps once routed, over the window by its
own measure too, because its trial stage stayed in (run T25 below). The
whole route stage took 28 minutes on 8 threads.

Run T25: the trial clk_core stage taken out
-------------------------------------------

T25 runs T24's ECO and final stages again on T24's routed database, with
the ECO's trim mended (commit df7b86f). In T24 the trim had put one trial
stage on ``clk_core`` after the clock pin, measured 673.6 ps, found that
farther from the 650 ps target than the 649.6 ps without it, and asked the
resizer to take it out again; the resizer kept it, since a clock port
drives it (its warning is quoted in the ECO stage's script under
``tools/``), and the trim went on as if it were gone. So T24's
674.0 ps after the ECO was that stage, not the hold repair. The trim now
moves the stage's loads back to its input net and deletes the buffer and
its net by hand, measures again and stops the stage unless the insertion
comes back within 8 ps: it came back to 649.6 ps. With ``clk_core`` one
stage shorter, ``clk_csr`` started its trim at 677.1 ps and took four stages
to 772.4 ps. The ECO and final stages took 16 minutes on 8 threads.

=================  ==========  =========  ==========  ===================
Stage              Setup       Hold       Overflow    Insertion, SS
=================  ==========  =========  ==========  ===================
T24 routed, ECO    +27.0 ps    +29.1 ps   0 markers   674.0 / 772.0 ps
T25 routed, ECO    +27.1 ps    +29.1 ps   0 markers   649.6 / 772.4 ps
=================  ==========  =========  ==========  ===================

Hold at FF is +13.4 ps in both modes in T25, as in T24 (flow's extraction;
insertion is the ECO stage's mean over every sink across the hierarchy,
clk_core / clk_csr).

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
* Keep placement's buffers on the strip's long nets out of the lower
  channels (a partial blockage there), so that the placed top's comparator
  paths come back within 5% of the period.
