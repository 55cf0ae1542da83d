Register reset beside a core reset
==================================

The register port's handshakes must be cleared only by a register reset
that overlaps a core reset, as at power-up. Commits 487779d (RTL and
constraints), 9fe7831 (top bench) and caab5e3 (interface, integration
notes, specification) make the RTL and the interface agree on it.

Cause
-----

The clear was ``!rst_csr_n && !rst_core_csr_n`` in ``lsc_csr``, where both
inputs were the outputs of two-stage synchronizers on ``clk_csr``. The
register reset's copy stays low for four ``clk_csr`` edges after the pin
rises. The core reset's copy fell two edges after the core reset reached it
and rose about four edges after the restart, and ``clk_csr`` stops in
between. So the clear came where the two delayed copies met at a clock
edge. It took in register resets that had ended up to about 2.5 ns before
``rst_core_n`` fell, left out those that fell after the second edge of the
restart, and came only after the restart. The interface counted an overlap
up to the fourth edge after the restart, which a fabric cannot tell from
the pins, and gave no release for the fabric after one.

Mend
----

An OR2 cell takes ``rst_csr_n`` and ``rst_core_n`` themselves, and its
output clears the handshakes through one ``lsc_reset_sync`` on ``clk_csr``
that asserts at once and releases two edges after the overlap ends. The
core reset's two ``clk_csr`` synchronizers are gone. Every overlap lies
within a core reset, so the clear has acted by the first edge of the
restart, and it ends before the ready signals rise, four edges after
``rst_csr_n``. The interface now says that the two resets overlap when both
pins are low at once, that the fabric is reset from then through the first
``clk_csr`` edge after both pins rise, and that opposite edges of the two
pins are at least 0.3 ns apart. The func constraints bound each pin's path
through the gate to the synchronizer's clears to 200 ps, so a 0.3 ns gap
keeps its order at the gate.

A first version kept a second synchronizer without asynchronous assertion
behind the first, as the register reset has, and gave the fabric three
edges after both pins rise. On the RTL before the mend, overlaps whose
register reset rises while ``clk_csr`` is stopped were then already clear
in time, so no bench test of that kind could fail there. With the clear
asserted at once, the release comes two edges sooner and those tests can
tell the two RTLs apart. The clear can now meet a handshake register
inside its setup window while ``clk_csr`` still runs, but only at the start
of an overlap, with the fabric in reset, and the next edge clears it.

Bench
-----

The top bench follows an overlap on the pins and relaxes the response rules
only from its start through the fabric's release. Its write and read
servers drop the transfer in flight then, and at the next edge no response
may show. The new cases run in ``+test=reset_csr``. Each takes a read and a
write at one ``clk_csr`` edge with both responses held, or with the write's
data held back (a split write).

=============================================  ==========================================
Case                                           RTL before the mend (8018e31)
=============================================  ==========================================
register reset ending 0.3, 0.36 (both kinds),  fails: "read response changed before
1.0 or 2.0 ns before ``rst_core_n`` falls      rready" or "bvalid fell before bready"
register reset ending 2.5 ns before            passes
register reset falling before the restart      fails: "read response changed before
                                               rready"
register reset falling after the restart's     fails: "bvalid fell before bready"
first edge
after its second or third edge                 passes
``rst_csr_n`` rising, or falling, while        passes
``clk_csr`` is stopped
``rst_csr_n`` falling into a core reset while  fails: "bvalid 1 rvalid 1 at the second
``clk_csr`` runs                               rising clk_csr edge after both resets rose"
=============================================  ==========================================

Every case passes on the RTL after the mend (487779d).

Each case on the old RTL was run alone, with a copy of the bench that picks
one case by a plusarg, because a failing case leaves the port stuck and the
rest of the run times out. The copy was not committed. On the new RTL the
reset_csr run passes at seeds 1 and 2, at CORES = 2 and in the four-state
simulator, and reset_min, reset_core, scan_mode, registers and log_lost
pass as before. reset_csr went from 6 to 8.2 us of simulated time, about
1.3 s more in Verilator on a quiet machine.

Layouts
-------

T26 was the first version above, laid out in the work tree. Its placement
and clock trees were clean, with the new bound met at 79 ps after the
trees, but the router left eight markers after eleven rounds: seven pin
accesses of the host egress stream at the south edge near x = 330 um
(``m_axis_tdata[0]`` and ``[1]``, ``m_axis_tdest``, ``m_axis_tlast``,
``m_axis_tready``, ``m_axis_tvalid``) and one open on ``m_axis_tdest[0]``.
It was not taken further, since the RTL changed again.

T27 is the mended RTL, 27 minutes for the top on 8 threads. The
partition's netlist did not change, so the flow kept P14's layout.

=====================  ==========  =========  =========  ==========
Stage                  Setup (ps)  TNS (ps)   Hold (ps)  Area (um2)
=====================  ==========  =========  =========  ==========
placement              -55.4       -907.5     23.0       24,253
clock trees            +6.5        0.0        8.7        25,468
global route           +26.9       0.0        14.8       26,311
routed                 +19.0       0.0        3.0        26,311
routed, ECO            +5.2        0.0        27.4       26,409
=====================  ==========  =========  =========  ==========

The global route had no edge over the reserve, and the router ended with
no marker. The ECO stage repaired hold at FF from +1.5 to +12.4 ps, which
took setup at SS from +19.0 to +5.2 ps. It trimmed five ``clk_csr`` stages
and none of ``clk_core``, which ended at 656.4 ps (``clk_csr`` 775.3 ps, the
stage's own measure). The placed miss is on column 1's counter registers,
fed from the column's registered counter reset through five small slew
buffers (``signoff/pending``). Placement wire length rose from 1,299,000 to
1,376,000 um (HPWL, against T25) and the routed wire from 1,514,000 to
1,608,000 um, and the new
exception adds to the exception counts, so sign-off's record check needed
new figures before the release run (run TR1, ``signoff_top.rst``).

Sign-off
--------

PS13 passed the partition and TS10 the top, each with the release bars
(``signoff_port.rst``, ``signoff_top.rst``). TS10 gives setup +8.1 ps at SS
and hold +12.3 ps at FF, and the new bound has 116.4 ps of recovery slack
at SS. A mutant of the new gate was drawn in TS10 and caught. Scan,
utilization, reset, equivalence, capture and flat timing (H10,
``hierarchy_timing.rst``) pass on T27. These ran one by one in the work
tree, not as one ``make signoff`` from a clean checkout, and the top's
mutant check was not run again alone.
