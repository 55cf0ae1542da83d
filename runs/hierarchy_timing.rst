Timing across the hierarchy
===========================

Sign-off times each level alone, and the top reads the partition through
its Liberty views, so it judges neither flat timing nor the clock skew
between the levels. Four scripts of ours cover that, each with a make
target, a short report and a faulty case that it must reject:

======================  ==============================================  ===========================
Target                  What it judges                                  Report
======================  ==============================================  ===========================
``make flat-timing``    setup at SS, hold at SS and FF, func and shift  ``build/hier/flat_timing.rpt``
``make clock-report``   clk_core skew in each partition (60 ps) and     ``build/hier/clock_report.rpt``
                        across the hierarchy (120 ps), SS and FF
``make capture-top``    the capture budget of every lane of all eight   ``build/hier/capture_top.rst``
                        ports, from the top's pins, SS and FF
``make utilization``    SLVT share of the logic cells (25%), with       ``build/hier/utilization.rpt``
                        utilization as the specification defines it
======================  ==============================================  ===========================

The per-lane table in ``build/hier/capture_top.rst`` is the capture report
that is handed over with the design, once it is made from the routed top.

Flat sessions
-------------

Each session links the top's final netlist with the partition's, instanced
eight times (``u_port0`` to ``u_port7``), reads the top's SPEF and the
partition's SPEF once for each instance (``read_spef -path``), and reads
``constraints/lsc_top.sdc`` with ``SIGNOFF_MODE`` set to the mode, as
sign-off does. Clocks are propagated. The constraints are read before the
parasitics, so that their loads are in place, and again after them, so that
the port budgets count from the clock's mean arrival over the built trees.
A session holds one corner (SS with the WC libraries, FF with the BC ones,
the SRAMs' typical views in both) and one mode. In func it also writes the
rising-edge arrival of every register clock pin and the capture arrivals of
the eight ports, for the other two reports.

By default the sessions read each level's sign-off output folder
(``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` under
``build/signoff/lsc_top`` and ``build/signoff/lsc_port``); ``HIER_TOP_DIR``
and ``HIER_PORT_DIR`` point elsewhere. A missing input stops the target
with its name.

Run H1: first run on a stand-in top
-----------------------------------

The top is not routed yet, so H1 ran on these inputs:

===========  ==============================================================  ====================
Level        Netlist and parasitics                                          What they are
===========  ==============================================================  ====================
lsc_port     ``layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef`` of    final (run P10)
             the partition's sign-off run, copied to
             ``build/hier/port_copy`` since each run empties its folder
lsc_top      ``make hier-stand-in``: the netlist of the placed database of   stand-in, placed
             run T9 and the placement's wire estimates, written to           (no clock tree)
             ``build/hier/stand_in/lsc_top``
===========  ==============================================================  ====================

The kit has one set of wire values, so the SS and FF SPEFs of each level
are the same file. The partition's SPEF joins the top's nets at the
partition pins, and the partition's trees come out as they do alone: its
``clk_core`` skew reads 15.0 ps at SS against 15.6 ps in its own report.
Of the top's nets, 22 had no estimate.

The four sessions ran side by side with one thread each
(``make -j 4``) in 5 minutes 48 seconds and 6 minutes 7 seconds in two
runs, at up to 2.3 GB each, while other jobs loaded the machine. Both runs
gave the same figures. The constraints' second reading takes
much of it: each mean arrival of ``clk_core`` visits its 105,916 register
clock pins in about 16 seconds, and the constraints ask for it several
times.

Command::

    make hier-stand-in
    make -j 4 flat-timing clock-report capture-top \
      HIER_TOP_DIR=build/hier/stand_in/lsc_top HIER_PORT_DIR=build/hier/port_copy

Flat timing
~~~~~~~~~~~

=======  =====  ===========  ==============  ==========  ==============
Corner   Mode   Setup (ps)   Setup TNS       Hold (ps)   Hold TNS
=======  =====  ===========  ==============  ==========  ==============
SS       func   -29,360.1    -444,425,744    -29,074.6   -503,089,698
SS       shift  -21,009.0    -35,665,902     -29,074.6   -498,372,444
FF       func   (-25,728.0)  (-320,797,746)  -25,547.4   -377,309,315
FF       shift  (-16,001.0)  (-15,144,117)   -25,547.4   -377,151,172
=======  =====  ===========  ==============  ==========  ==============

Setup at FF is shown in brackets, since no target asks for it. These
figures say nothing of the design. The placed top has no clock tree, so
``clk_core`` is one unbuffered net from its pin to 41,085 register pins,
the SRAMs' clock gates and the eight partition pins, and the placement's
estimate gives it 8.6 to 25.8 ns of delay. Every path that it clocks is off
by that much.

One finding holds whatever the tree: the worst hold endpoints are the
first stages of the rx FIFO's synchronizers inside the partitions
(``u_port7/u_rx_fifo/u_fifo/u_wr_gray_to_rd/stage1[*]`` and their like).
The partition's constraints bound its crossings between ``rx_clk`` and
``clk_core`` to one ``clk_core`` period and leave hold to the
synchronizers. The top's constraints have no such exception for
``rx0_clk`` to ``rx7_clk``, because the partition's views hold no such
paths, so a flat session times these crossings as synchronous paths. The
constraints need the partition's four exceptions for each port, set only
where the partitions' cells are linked in, since sign-off's top session
would find no path for them. We tried that in a copy of the constraints
(``build/hier/trial``, SS func and FF shift): the synchronizers left the
list of worst hold endpoints, and the worst that remain are clocked by the
unbuffered ``clk_core`` (hold at SS in func -18,644.6 ps against
-29,074.6 ps).

Clocks
~~~~~~

Figures from ``make clock-report``, each sink midway between its early and
late arrival, in ps. The same figures hold for every partition within
0.1 ps.

==============================================  ===============  ===============
Sinks                                           SS               FF
==============================================  ===============  ===============
clk_core in one partition, skew (limit 60)      14.9 to 15.0     15.8 to 16.0
rx clock, rest of the rx domain, from the pin   129.5 to 238.0   79.5 to 143.7
rx clock, 40 capture flops, from the pin        48.7 to 50.2     27.4 to 28.8
clk_core across the hierarchy, skew (120)       17,187 (miss)    14,665 (miss)
==============================================  ===============  ===============

The ``clk_core`` figures at the top and across the hierarchy, and those of
``clk_csr`` and ``clk_host``, are those of unbuffered nets and are not
recorded. The insertion that the trees are built to (650 ps for
``clk_core`` and 765 ps for ``clk_csr``, as means at SS) is printed beside
its figure and not judged, because the specification gives no tolerance.
Macros are listed apart from the registers and are left out of the skew,
as sign-off leaves them out of the mean arrival.

Capture at the top
~~~~~~~~~~~~~~~~~~

``make capture-top`` passes on the stand-in. Measured from the top's
``rx{p}_clk`` and ``rx{p}_data`` pins, all 320 flops at each corner:

======  ==============  ==========  =====================  ==============
Corner  Insertion       Skew        Mismatch, all lanes    Limit
======  ==============  ==========  =====================  ==============
SS      51.5 ps         2.5 ps      -16.4 to -9.9 ps       120, 25, +/-40
FF      28.8 ps         1.3 ps      -8.8 to -6.9 ps        120, 25, +/-40
======  ==============  ==========  =====================  ==============

The eight ports read the same to 0.1 ps, since every partition stands 3 um
from its pins and the top adds that wire alone. The figures are within
1 ps of the partition's own (run P10). The top's share here is an estimate
until the top is routed and extracted.

Utilization
~~~~~~~~~~~

``make utilization`` on the layouts of P10 and T9. Filler and decap cells
are left out, taps count toward utilization but not toward the share of
logic cells:

=========  =========  =======  ===========  =====
Level      Layout     Cells    Utilization  SLVT
=========  =========  =======  ===========  =====
lsc_port   placed     33,509   70.5%        2.6%
lsc_port   final      37,207   74.7%        2.9%
lsc_top    placed     116,250  63.9%        21.5%
lsc_top    final      —        —            —
=========  =========  =======  ===========  =====

The top's share is 21.5% here and 17.8% in the placed report, which counts
its 23,561 taps among the cells. The target fails while the top has no
final layout, as it must.

Runs H2 and H3: the routed top
------------------------------

H2 and H3 ran on the outputs of the whole sign-off runs: the partition's of
run PS3 and the top's of run TS1 (the routed top of run T16), each
``layout/final.v`` with ``parasitics/SS.spef`` and ``FF.spef`` (``make -j 2
flat-timing clock-report capture-top``, four sessions in 9 minutes). H3
differs from H2 only in the clock report, which now counts the clk_csr
divider as a clock source: its output reaches clk_csr only through the
bypass mux, where clk_csr is defined, so the timer sees no clock on it, and
in H2 it stood as the earliest clk_core register (304.7 ps at SS).

==============  ==========  ==========  ==========  ==========
Mode, corner    Setup WNS   Setup TNS   Hold WNS    Hold TNS
==============  ==========  ==========  ==========  ==========
func, SS        +23.5 ps    0           +17.2 ps    0
shift, SS       +1033.6 ps  0           +0.1 ps     0
func, FF        +89.6 ps    —           -1.4 ps     -2.2 ps
shift, FF       +1314.1 ps  —           -16.6 ps    -569.5 ps
==============  ==========  ==========  ==========  ==========

The FF misses in func are three D pins of ``u_column6/u_queue``; in shift
they are paths from the clk_csr registers of ``u_csr`` to its clk_core
ones, which share clk_core through the bypass in that mode. The flow
repaired hold with ``scan_mode`` held low, so it never saw them. The rx
lanes, which the top alone misses in shift by 34.9 ps (run T16, through
the partitions' views), meet hold flat: every rx group holds by 9.9 ps or
more at FF. Flat, the capture flops' D checks fall away in shift, where
``scan_en`` selects the scan input, while the partitions' views, written in
func mode, keep them.

Clocks at SS (H3), rising-edge arrival at each register clock pin:

================================  =======  =======  =======  =======  ======
Sinks                             Count    Mean     Min      Max      Skew
================================  =======  =======  =======  =======  ======
clk_core, each partition          8,076    610-635  602.2    640.6    16.0
clk_core, top registers           41,089   607.0    565.0    681.2    116.2
clk_core, whole hierarchy         105,697  615.3    565.0    681.2    116.2
clk_core, SRAMs and partitions    64       547.2    458.8    582.6    (apart)
clk_csr                           191      672.3    665.5    680.9    15.4
clk_host                          1,625    175.0    172.5    177.6    5.1
rx clock, each port's capture     40       48.7     47.9     49.4     1.5
================================  =======  =======  =======  =======  ======

Setup at FF is reported and not judged. At FF the hierarchy's skew is
95.7 ps. The skew across the hierarchy meets
its 120 ps at both corners, and so does each partition's 60 ps. The mean
insertions fall short of their aims of 650 and 765 ps by 34.7 and 92.7 ps,
which the report prints and does not judge; they stand in the pending list.

The capture report of all eight ports from the top's pins passes at both
corners. The eight ports read alike, since the partitions are copies and
each rx clock and lane runs straight from its pin:

======  ==========  ========  =======================
Corner  Insertion   Skew      Lane mismatch
======  ==========  ========  =======================
SS      50.8 ps     2.6 ps    -16.5 to -9.9 ps
FF      28.4 ps     1.4 ps    -8.8 to -6.9 ps
======  ==========  ========  =======================

The per-lane table of every port and corner is ``build/hier/capture_top.rst``,
which ``make handoff`` hands over.

Run H4: the top after its ECO
-----------------------------

H4 times T17, the routed top after its ECO stage, flat with the partition
of P11: the top's netlist and parasitics come from a sign-off run on T17
(``--only parasitics,slack,electrical``), the partition's from PS3
(``HIER_TOP_DIR`` and ``HIER_PORT_DIR``). Every session meets its checks:

======  =====  ==========  ==========
Corner  Mode   Setup WNS   Hold WNS
======  =====  ==========  ==========
SS      func   +15.1 ps    +27.1 ps
SS      shift  +1032.9 ps  +27.1 ps
FF      func   +89.6 ps    +8.4 ps
FF      shift  +1313.7 ps  +8.4 ps
======  =====  ==========  ==========

The FF hold misses of H2 (-1.4 ps in func, -16.6 ps in shift) are gone, and
the worst hold at FF is now inside the partitions (a compressor dictionary
flop's scan input), as in the partition's own sign-off. clk_core reaches the
hierarchy's 105,697 sinks at a mean of 608.4 ps with 116.3 ps of skew at SS
(371.0 ps and 95.7 ps at FF), and clk_csr at 704.4 ps, 32 ps later than in
H3 for the divider's new buffer. Each partition's skew stays at 16.0 ps.
The capture of all eight ports is as in H2, since the ECO left the lanes
alone: insertion 50.8 ps, skew 2.6 ps and mismatch -16.5 to -9.9 ps at SS,
28.4 ps, 1.4 ps and -8.8 to -6.8 ps at FF.

Run H5: the top at 2.2:1
------------------------

H5 times T20, the routed top of the 2.2:1 outline after its ECO stage,
flat with the partition of P13: the top's netlist and parasitics come from
a sign-off run on T20 (``--only parasitics``), the partition's from PS5.
Every session meets its checks, and the clock report and the capture of
all eight ports pass (``make flat-timing clock-report capture-top``, 4.5
minutes on 4 sessions).

======  =====  ==========  ==========
Corner  Mode   Setup WNS   Hold WNS
======  =====  ==========  ==========
SS      func   +18.0 ps    +25.4 ps
SS      shift  +1065.7 ps  +25.4 ps
FF      func   +88.2 ps    +6.8 ps
FF      shift  +1325.6 ps  +6.8 ps
======  =====  ==========  ==========

The worst hold at FF is still inside the partitions, on a compressor
dictionary flop's scan input (+5.2 ps in PS5 alone). The clocks:

================================  =============  =============  =============
Figure                            H4 (T17)       H5 (T20)       Limit
================================  =============  =============  =============
clk_core mean, hierarchy, SS      608.4 ps       666.9 ps       650 +/-19.5
clk_core skew, hierarchy, SS      116.3 ps       51.4 ps        120 ps
clk_core skew, hierarchy, FF      95.7 ps        40.9 ps        120 ps
clk_core skew in a partition      16.0 ps        13.0 ps        60 ps
clk_csr mean, SS                  704.4 ps       762.5 ps       765 +/-22.9
capture insertion, SS / FF        50.8 / 28.4    68.2 / 37.6    120 ps
capture skew, SS / FF             2.6 / 1.4      3.9 / 1.2      25 ps
lane mismatch, worst, SS / FF     -16.5 / -8.8   -18.5 / -9.1   +/-40 ps
================================  =============  =============  =============

The skew across the hierarchy fell by more than half once the tree's
wires were bounded to 60 um (T19): the partitions' flops now span 659.9 to
682.7 ps in mean, the top's registers 645.6 to 697.0 ps. The insertion
trim of the ECO stage put clk_core 16.9 ps over its aim, 2.6 ps inside the
tolerance: the stage measures on the flow's extraction, which reads
6.5 ps shorter than sign-off's parasitics here (660.4 ps against 666.9 ps;
602.3 against 608.4 ps in T17), and a whole stage is about 24 ps, so the
nearer of the two choices was the later one. The port buffers add about
17 ps to the capture's insertion at SS and the same to the lanes, which
stay matched (``capture_lanes.rst``).

Run H6: the final top
---------------------

H6 times T21, the top's final layout, flat with the partition of P13. T21
differs from T20 only by five host port buffers, which the ECO stage adds
on ports that meet a gate. The top's netlist and parasitics come from a
sign-off run on T21 (TE6), the partition's from PS5, with the constraints
of commit 57069e6 (``make flat-timing clock-report capture-top
HIER_TOP_DIR=build/signoff/TE6``, 5.2 minutes on 4 sessions). Every
session meets its checks, and the clock report and the capture of all
eight ports pass. Every figure of the two tables above is as in H5 to the
0.1 ps: setup +18.0 ps at SS, hold +25.4 ps at SS and +6.8 ps at FF in
both modes; clk_core 666.9 ps across the hierarchy with 51.4 ps of skew at
SS and 40.9 ps at FF, 12.9 to 13.0 ps in each partition; clk_csr 762.5 ps;
capture insertion 68.2 and 37.6 ps, skew 3.9 and 1.2 ps, worst mismatch
-18.5 and -9.1 ps at SS and FF. The host port buffers sit on paths that
have room, and none is on a clock.

Run H7: the mended RTL's layouts
--------------------------------

H7 times T23 flat with the partition of P14, from the netlists and
parasitics of the sign-off runs TS7 and PS10 (``make flat-timing
clock-report capture-port capture-top``, with the constraints of commit
f8dac25, on 2 sessions beside those runs). Flat timing passes: setup
+18.3 ps at SS, at ``u_csr/port_word[7]``, and hold +26.9 ps at SS and
+8.3 ps at FF in both modes. The capture of all eight ports passes.
The clock report fails on one figure:

================================  =============  =============  =============
Figure                            H6 (T21)       H7 (T23)       Limit
================================  =============  =============  =============
clk_core mean, hierarchy, SS      666.9 ps       674.7 ps       650 +/-19.5
clk_core skew, hierarchy, SS      51.4 ps        89.3 ps        120 ps
clk_core skew, hierarchy, FF      40.9 ps        53.7 ps        120 ps
clk_core skew in a partition      13.0 ps        14.5 ps        60 ps
clk_csr mean, SS                  762.5 ps       757.6 ps       765 +/-22.9
capture insertion, SS / FF        68.2 / 37.6    68.3 / 37.6    120 ps
capture skew, SS / FF             3.9 / 1.2      4.7 / 1.4      25 ps
lane mismatch, worst, SS / FF     -18.5 / -9.1   -18.5 / -9.0   +/-40 ps
================================  =============  =============  =============

``MISS SS clk_core insertion 674.7 ps is outside 650 +/-19.5 ps``: the
ECO stage measured 666.3 ps on the flow's extraction, inside its window,
and trimmed no clk_core stage. Sign-off's parasitics read 8.4 ps longer
here (6.5 ps in T20), and a whole stage is about 24 ps, so one stage
trimmed would have given about 651 ps. The top's registers now span 634.5
to 723.8 ps, against 645.6 to 697.0 ps in T21, which also accounts for the
larger skew. The miss stands in ``signoff/pending`` under
``clk-core-insertion``. The mend is an ECO aim that adds the offset
between the two extractions before it chooses the stages, and it needs
the ECO stage, the final stage and the top's sign-off again.

Run H8: T24
-----------

H8 times T24 flat with the partition of P14, from the netlists and
parasitics of TS8 and PS10 (the same targets, with the constraints of
commit e1629e4). Flat timing passes: setup +31.7 ps at SS, at column 6's
comparator mismatch flag, and hold +27.7 ps at SS and +8.3 ps at FF in both
modes. The capture of all eight ports passes, and the clock report fails on
clk_core's insertion again:

================================  =============  =============  =============
Figure                            H7 (T23)       H8 (T24)       Limit
================================  =============  =============  =============
clk_core mean, hierarchy, SS      674.7 ps       677.8 ps       650 +/-19.5
clk_core skew, hierarchy, SS      89.3 ps        64.6 ps        120 ps
clk_core skew, hierarchy, FF      53.7 ps        47.8 ps        120 ps
clk_core skew in a partition      14.5 ps        14.5 ps        60 ps
clk_csr mean, SS                  757.6 ps       773.7 ps       765 +/-22.9
capture insertion, SS / FF        68.3 / 37.6    68.3 / 37.6    120 ps
capture skew, SS / FF             4.7 / 1.4      4.7 / 1.4      25 ps
lane mismatch, worst, SS / FF     -18.5 / -9.0   -18.5 / -9.0   +/-40 ps
================================  =============  =============  =============

The ECO stage measured clk_core at 649.6 ps before its trim and 674.0 ps
when it ended, and trimmed no stage of it, so by its own measure too the
clock ends outside the window. The partitions' flops span 660.6 to 700.5 ps
in mean, east over west.

Run H9: T25, in make signoff
----------------------------

H9 is the flat timing and clock report step of ``make signoff`` run MS4,
on T25 (rebuilt from a clean checkout of commit df7b86f, its final DEF
equal to T25's) with the partition of P14, from the netlists and
parasitics of TS9 and PS12. It took 563 s. Flat timing passes: setup
+31.6 ps at SS, at column 6's comparator mismatch flag, and hold +27.7 ps
at SS and +8.3 ps at FF in both modes. The capture of all eight ports
passes with H8's figures, and the clock report passes, clk_core's
insertion among them:

================================  =============  =============  =============
Figure                            H8 (T24)       H9 (T25)       Limit
================================  =============  =============  =============
clk_core mean, hierarchy, SS      677.8 ps       653.4 ps       650 +/-19.5
clk_core skew, hierarchy, SS      64.6 ps        64.7 ps        120 ps
clk_core skew, hierarchy, FF      47.8 ps        47.8 ps        120 ps
clk_core skew in a partition      14.5 ps        14.5 ps        60 ps
clk_csr mean, SS                  773.7 ps       774.0 ps       765 +/-22.9
capture insertion, SS / FF        68.3 / 37.6    68.3 / 37.6    120 ps
capture skew, SS / FF             4.7 / 1.4      4.7 / 1.4      25 ps
lane mismatch, worst, SS / FF     -18.5 / -9.0   -18.5 / -9.0   +/-40 ps
================================  =============  =============  =============

T24's ECO had left its trial clk_core stage in (``top_route.rst``, run
T25). Without it the ECO stage measured 649.6 ps on the flow's extraction,
and sign-off's parasitics read 3.8 ps longer. The partitions' flops span
636.3 to 676.1 ps in mean, east over west.

Faulty cases
------------

``make check-hierarchy-bad`` runs each report on a faulty case in
``tests/cases`` and passes only if each one fails:

===============================  ============================================================
Case                             Misses that the report must find
===============================  ============================================================
``flat_timing_bad``              setup -18.3 ps at SS in func, hold -4.2 ps at FF in shift,
                                 and an SS shift summary without its hold TNS
``clock_bad``                    clk_core skew of 72 ps inside ``u_port1`` at SS, clk_csr at
                                 720 ps at SS (outside 765 +/-3%), 140 ps across the
                                 hierarchy at FF, and no timer's skew for clk_core at FF
``capture_top_bad``              H1's arrivals at SS with port 5's lane 9 clocked 30 ps late
                                 and port 2's lane 14 data 60 ps late
``utilization_bad``              a partition with two of its four logic cells in SLVT
===============================  ============================================================

All four fail as they must.

Not run
-------

Flat timing judges setup at SS only, as sign-off's corners do. The flat
sessions have not run in shift at the typical corner.

H10: T27, after the register port's mend
----------------------------------------

H10 is ``make capture-port capture-top check-capture-bad`` and ``make
flat-timing clock-report`` on T27 with the partition of P14, from the
netlists and parasitics of TS10 and PS13, in the work tree at commit
9804e0d (640 s and 598 s). Flat timing passes: setup +8.8 ps at SS, at
``u_csr``'s ``clk_core`` copy of FIELD_MASK, and hold +27.7 ps at SS and
+8.3 ps at FF in both modes. The capture of all eight ports passes with
H9's figures (SS 68.3, 4.7 and -18.5 ps; FF 37.6, 1.4 and -9.0 ps). The
clock report passes: clk_core 664.3 ps over the hierarchy at SS (650
+/-19.5), skew 43.2 ps at SS and 36.5 ps at FF, 14.5 ps in each
partition, and clk_csr 773.3 ps. ``make handoff
HANDOFF_RUN_lsc_port=P14@df7b86f HANDOFF_RUN_lsc_top=T27@487779d`` then
passed both levels' view checks (602 s), and ``make handoff-compare``
found the top's view within 2.4 ps of flat timing (43 s).


H11: T28, after the readies' mend
----------------------------------

H11 is ``make capture-port capture-top check-capture-bad`` and ``make
flat-timing clock-report`` on T28 with the partition of P14, from the
netlists and parasitics of TS11 and PS14, in the work tree at commit
da1b3f7 (740 s and 851 s, beside TS11). Flat timing passes: setup
+19.2 ps at SS and hold +27.7 ps at SS and +8.3 ps at FF in both modes.
The capture of all eight ports passes with H10's figures (SS 68.3, 4.7 and
-18.5 ps; FF 37.6, 1.4 and -9.0 ps). The clock report fails on the
clk_core insertion over the hierarchy at SS, 670.2 ps against 650
+/-19.5 ps, listed in ``signoff/pending`` (``overlap_readies.rst`` gives
the cause). Its other figures pass: skew 54.9 ps at SS and 35.0 ps at FF,
14.5 ps in each partition, and clk_csr 765.1 ps. ``make handoff
HANDOFF_RUN_lsc_port=P14@df7b86f HANDOFF_RUN_lsc_top=T28@da1b3f7`` then
passed both levels' view checks (796 s), with the top's views written one
corner a session, and ``make handoff-compare`` found the top's view within
2.2 ps of flat timing (57 s).

