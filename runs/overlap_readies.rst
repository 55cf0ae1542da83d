Register port readies during the handshake clear
================================================

After an overlap of the register and core resets, the register port must
take no transfer at a ``clk_csr`` edge at which its handshake clear still
acts. Commits 331cefc (RTL), 1c873e2 (top bench), 3482bde (interface,
integration notes, specification), d97fa0a and da1b3f7 (constraints) make
it so.

Cause
-----

The ready signals were gated by ``port_open = rst_csr_n && csr_notice`` in
``lsc_csr``, and the clear was not part of it. When an overlap ends while
``clk_csr`` is stopped, ``csr_notice`` rises at the first edge of the
restart. The port's copy of the register reset comes from a synchronizer
without asynchronous assertion, which was not clocked while ``clk_csr`` was
stopped, so it was still high at the second edge. The overlap
synchronizer releases only after the second edge. So at the second edge
the readies were high while the clear reset ``aw_held``, ``w_held`` and
``read_issued``, and a write half or a read address taken there was lost.
The other write half was taken at the fifth edge, after the register
reset had closed the port for two edges, and the write then waited for
data that it had already been given. Neither transfer was answered.

Mend
----

``port_open`` now also needs the overlap synchronizer's output
(``rst_overlap_n``), so the readies are low at every edge at which the
clear acts and open just after the second edge. They now fall at once when
both pins are low together, through the synchronizer's clear, while the
fabric is in reset with the block. That is the one change of the port's
outputs between clock edges, and the interface, the integration notes and
the specification say so.

Commit 331cefc first gave the path from ``rst_csr_n`` and ``rst_core_n``
through the overlap gate to the three ready pins a bound of one
``clk_core`` period inside the block (``set_max_delay 1490.7`` with the
pins' 750 ps output budget). T28 was laid out with it, and at T28's
placement the flow found 232.6 ps to spare on ``s_axil_awready``. Sign-off's
early constraint run on T28's placed DEF then failed its exceptions check:

::

    FAIL  exceptions   2 of 3 items passed, 1022 s
          fail paths: 1 of 20 exceptions match no path in any mode:
          set_max_delay at constraints/lsc_top.sdc:260

Sign-off's timer does not follow a register's asynchronous clear to its
output, and in func ``scan_mode`` holds the synchronizer's bypass input
off, so no path reaches the ready pins there. The flow leaves the test
pins free and so saw the path through the bypass gate. Commit d97fa0a
removed the bound. The flow then placed the top differently (run T29,
below), so commit da1b3f7 sets the bound again only while the test pins
are free, as in the flow, and the constraints say that the fall is untimed
with them held. That is safe because the fabric is in reset from the time
that both pins are low, and the readies' rise, which the fabric does take,
comes from the synchronizer's clock and is timed. Sign-off sees 19
exceptions again, as on T27.

A registered gate was also considered, with ``csr_notice`` taking the
overlap synchronizer's output, which keeps the outputs on clock edges. It
closes the port one edge later but leaves the readies high at the first
edge of an overlap that begins while ``clk_csr`` runs, where the clear
already acts. Only a fabric that breaks the reset rule could lose a
transfer there, but the gate on the synchronizer's output leaves no such
edge at all.

Bench
-----

Two reset shapes join ``+test=reset_csr``. In the first, ``rst_csr_n``
falls 9.8 to 16.2 ns into a core reset of 32.2 to 34.1 ns, stays low 16.0
to 16.9 ns and rises 0.4 to 5.5 ns before ``rst_core_n``. In the second,
it falls 6.5 to 10.4 ns into the core reset and rises 0.4 to 2.9 ns after
``rst_core_n``, before ``clk_csr`` restarts. After each, a FIELD_MASK write
(address first or data first) and a read of ID are offered right after the
first ``clk_csr`` edge that follows the later rise. Both must be answered
OKAY within 200 ``clk_core`` cycles, the write must land at its own
address with every other setting at its reset value, and the read must
return ID. Four trials run, each shape once with each half of the write
first. The fabric monitor also wants all three readies low at the second
edge after both pins rise, and the off-edge monitor lets a ready fall
between edges only while both pins are low.

================================  ========================================================
Case                              RTL before the mend (b6f9ba8)
================================  ========================================================
register reset wholly inside a    fails: "register port ready (aw 1 w 1 ar 1) at the
core reset                        second rising clk_csr edge after both resets rose", then
                                  the write (address and read taken at edge 2, data at
                                  edge 5) and the read are never answered, and FIELD_MASK
                                  reads 0
register reset rising between     fails the same way
``rst_core_n`` and the restart
either half of the write first    fails in both shapes
================================  ========================================================

On the old RTL reset_csr fails at seeds 1 and 2, in Verilator and in the
four-state simulator. On 331cefc it passes at seeds 1 to 10, at CORES = 2
and 10, and in the four-state simulator at seeds 1 and 2, and registers,
reset_core, reset_min, log_lost and scan_mode pass as before. The bench
from before these tests failed on the mended RTL in reset_csr and
reset_min, on the readies' fall between edges at the start of an overlap,
which is why the off-edge monitor changed with the interface. The readies
are low at edges 2 to 4 after such an overlap, since the register reset's
own synchronizers close them at edges 3 and 4, and the transfers are taken
at edge 5. reset_csr then discards runs 10% longer in simulated time (8,404
to 9,252 ns at seed 1).

One weakness of the bench was found and is left as it is. Verilator's
``--x-assign unique`` turns the servers' unknown responses into random
two-state values, so a check on a response's value alone would pass a lost
transfer about one time in four. The new tests go by the handshakes that
they see, and the older ones also check when the response comes.

Layout
------

T28 is the top laid out again from the mended RTL, 31 minutes on 8
threads. The partition's netlist did not change, so the flow kept P14's
layout and wrote its views again, one corner a session.

=====================  ==========  =========  =========  ==========
Stage                  Setup (ps)  TNS (ps)   Hold (ps)  Area (um2)
=====================  ==========  =========  =========  ==========
placement              -65.2       -171.6     20.9       24,198
clock trees            +5.1        0.0        12.4       25,286
global route           +24.0       0.0        23.8       25,933
routed                 +27.3       0.0        15.5       25,933
routed, ECO            +5.8        0.0        32.4       26,019
=====================  ==========  =========  =========  ==========

The placed miss is on the comparator mismatch flags of columns 1 and 6,
behind a weakly buffered wire from the window bank's read select
(``signoff/pending``). Global routing ended with 2 tracks over the reserve
on 2 edges and no edge short of tracks, and the router left no marker.
The ECO stage took hold at FF from +1.8 to +13.0 ps, which took setup at
SS from +27.3 to +5.8 ps, and trimmed one ``clk_core`` and two ``clk_csr``
stages (``clk_core`` 662.1 ps, ``clk_csr`` 755.9 ps, the stage's own
measure). No ECO script or metal patch was made for this mend, since the
top was laid out again.

T28 was laid out with the constraints of 331cefc. T29 and T30 ran the flow
from the committed files in a clone of the repository, seen at the work
tree's path in a mount namespace of their own so that the flow's keys
match, beside the top's sign-off. T29, at d97fa0a, laid out the partition
again, equal to P14 in its final DEF and its three timing views byte for
byte, but placed the top differently without the bound (setup -110.5 ps,
TNS -306.5 ps, against T28's -65.2 ps). After its clock trees (+2.0 ps) its
global route stopped at the flow's congestion check, which found no word
on free tracks in the router's report. T30, at da1b3f7, rebuilt the top in
42 minutes with 8 threads at low priority, and its final DEF equals T28's
byte for byte.

Checks on T28
-------------

Scan shift through all 14 chains and both levels' bad cases, utilization
(top placed 63.8%, routed 64.7%, SLVT 2.7%), the floorplan rules, the port
buffers, the four-state reset run, equivalence at both levels (the top
4,243 compare points) and the slack rows all pass. The capture of all
eight ports passes with H10's figures. H11, flat timing from TS11's and
PS14's netlists and parasitics, passes: setup +19.2 ps at SS, hold
+27.7 ps at SS and +8.3 ps at FF. The clock report fails on one figure:

::

    clk_core hierarchy   105777   670.2   651.3   706.2   54.9   limit 120  aim 650 +/-19.5, +20.2
    MISS SS clk_core insertion 670.2 ps is outside 650 +/-19.5 ps

The ECO stage measured 637.7 ps before its trim and added one stage of
24.4 ps, to 662.1 ps, nearer to 650 ps than no stage by 0.2 ps. Sign-off's
parasitics read 8.1 ps longer, as they did on T27 (7.9 ps), so the flat
figure ends 0.7 ps over the window. The skew across the hierarchy is
54.9 ps at SS and 35.0 ps at FF (limit 120 ps), and clk_csr is 765.1 ps.
The miss is listed in ``signoff/pending``. Mending it takes another ECO
and sign-off, which did not fit into this session.

Sign-off
--------

PS14 passed the partition with the release bars (``signoff_port.rst``).
TE7, sign-off's early constraint checks on T28's placement, failed on the
bound that 331cefc set, and the record run TR2 was stopped for it
(``signoff_top.rst``). TS11, a whole run of the top with ``--record`` but
without the release bars, passed 28 of 29 checks: setup +19.4 ps at SS,
hold +12.7 ps at FF, IR drop 1.32% and 1.24%, 228.6 mW, coverage 99.8% and
99.8%, mutants 29 of 30 and 20 of 20, DRC clean. Its exceptions check
failed because da1b3f7 changed the constraints file while it ran. TC1 ran
the four constraint checks again on da1b3f7's constraints, and had not
ended when this record was written.
TS12, a whole run with the release bars at da1b3f7, had not ended when
this record was written. These runs were made one by one in the work
tree, not as one ``make signoff`` from a clean checkout, and the top's
mutant check was not run again alone.

