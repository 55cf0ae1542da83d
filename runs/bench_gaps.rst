Bench gaps: sizes, limits, duty, latencies and scan mode
========================================================

The benches had seven known gaps, each a ``bench-`` row of the pending list.
This record gives the runs that now reach them, the bad inputs on which each
new check was seen to fail, and what is still out of reach.

All runs below are on the RTL of commit e12604e, in Verilator with the flags
of ``make sim`` (4 threads), seed 1, ``clk_core`` at 740.7 ps, through
``make sim``, ``make sim-limits`` and ``make bench-sizes``. Times are wall
clock on the shared machine.

Runs
----

===========================  ==================================================  =======  =========
Row                          Run                                                 Result   Time
===========================  ==================================================  =======  =========
bench-core-sizes             ``make bench-sizes``: model self-checks, both       pass     3 min 56 s
                             benches at ``CORES`` = 2 and 10, both simulators
bench-counter-limits         top ``counter_limits``                              pass     30.1 s
bench-rx-duty                every top run; duty 45 to 55% across the ports,     pass     all runs
                             rx clocks high for 1.125 to 1.375 ns
bench-retire-latency         top ``retire_latency``, 48 retires, worst 10.730    pass     4.8 s
                             ns (port 0, allowed 15 cycles, 11.11 ns)
bench-report-slot            top ``mismatch``: 7 back-to-back mismatches on      pass     6.3 s
                             ports 4 and 0, exactly 3 reports each
bench-full-window-retire     partition ``full_window``: 5 retires met the pop,   pass     0.1 s
                             1 came one edge before it
bench-scan-mode              top ``scan_mode``: ready 2 ``clk_csr`` edges after  pass     1.1 s
                             ``rst_csr_n`` in functional mode, 0 in scan mode;
                             ``s_axis_tready`` 7 and 3 ``clk_host`` edges
===========================  ==================================================  =======  =========

Every other top and partition run still passes with the new stimulus (top 19
runs of ``make sim`` in 45.6 s, partition 10 runs in 5.8 s, ``counter_limits``
in 30.1 s). In the four-state simulator
``workload``, ``mismatch``, ``retire_latency`` and ``scan_mode`` pass in 5.8 s,
and ``full_window`` and ``occupancy`` in 0.3 s.

The reference-to-compare figure of the specification comes from the RTL's
stages and is met with no cycle to spare. Ports 3 and 4 reached 8.89 ns
against 12 cycles (8.888 ns), when the accepting ``clk_host`` edge fell just
after a ``clk_core`` edge. The bench allows 5 ps for the clock generator's
rounding to whole picoseconds.

At 2 and 10 cores every run of ``make bench-sizes`` passes in both
simulators, after the model's self-checks at both sizes. The time is for an
empty build folder and is mostly the four Verilator builds. The partition
bench takes its cores from ``CORES``. Where a run named cores 2 and 3 (the
wrap records of ``compress``, the filled and the disabled core of
``occupancy``), it now takes them modulo ``CORES``, which leaves them as they
were at 9 and 10 cores and gives cores 0 and 1 at 2. ``capture`` still sets
each bit of the core field on its own. A bit whose core does not exist at the
size (cores 2, 4 and 8 at 2 cores) goes alone and must drop the lock with
cause 3, and a port reset and a relock follow it. At 2 cores the held retires
of ``occupancy`` outlast the 100 ns wait before its overflow, so the bench now
waits for the window to empty first.

``saturation`` failed on the bench at 10 cores, and at 9 with seed 6. Just
after the first drops a short record can still fit the part-filled beat, as
the interface allows, so the run of drops ended early with a small gap item
(1 to 13 records) and the gap items no longer added up to 65535. The run now
sends 100 records beyond the limit instead of 20 and requires exactly one gap
of 65535 after more than 65535 drops. The scoreboard still matches every gap
item against the records missing before its record.

At 9 cores ``capture``, ``compress`` and ``occupancy`` give the same window
writes, beats and decoded records as before, in both simulators. All ten
partition runs pass at 2, 9 and 10 cores in both simulators with seed 1
(``make sim-port`` in 5.8 s and its four-state runs in 2.9 s at 9 cores).
``full_window`` and ``saturation``, which ``make bench-sizes`` leaves out,
were run at 2 and 10 cores through the same target. In Verilator the other
nine runs also pass with seeds 2 to 5, and ``saturation`` with seeds 2 to 6,
at each of the three sizes.

Bad inputs
----------

Each new check was seen to fail once on a hand-made copy of the RTL or the
bench under the build folder, in Verilator.

=====================================================  ===================  ================================================
Copy                                                   Run                  First error
=====================================================  ===================  ================================================
bench drives the rx clocks from 40% instead of 45%     ``workload``         rx0_clk high for 1.036 ns, outside 45 to 55%
                                                                            (the run then stopped with a crash of the
                                                                            simulator after the 25th error)
comparator slot takes a compare while it is full       ``mismatch``         log entry 1 is not the next report of its port
comparator slot takes a compare while it commits       ``mismatch``         LOG_STATUS holds 4 reports, expected 3
partition input holds the retire one more cycle        ``retire_latency``   port 0 core 7: stop fell 11.170 ns after the
                                                                            reference, 15 cycles allowed
admission lets a same-cycle retire make room           ``full_window``      record admitted at a full window with a retire
                                                                            only 2 edges before its outcome
reset synchronizers without their scan bypass          ``scan_mode``        register port ready 2 ``clk_csr`` edges after
                                                                            ``rst_csr_n``, 2 in functional mode
``clk_csr`` multiplexer held in functional mode        ``scan_mode``        clk_csr 0 with clk_core 1
core range checked on three bits, at 2 cores           ``capture``          record of core 8: 2 losses of lock, cause 3,
                                                                            out of step 00
gap count wraps instead of saturating                  ``saturation``       65629 records missing before a record whose
                                                                            gap items gave 93, then 0 gaps of 65535 after
                                                                            more drops
REF_DISCARDS wraps instead of saturating               ``counter_limits``   REF_DISCARDS past its limit reads 0000000a,
                                                                            expected 0000ffff
old reference model, 8-core window at every size       ``model-sizes``      two port self-checks fail at 2 cores (stop and
                                                                            overflow, queued reference out of step), one
                                                                            at 10 (stop and overflow)
=====================================================  ===================  ================================================

Still out of reach
------------------

Only REF_DISCARDS can reach its saturation in a run of reasonable length,
since the host can send a reference every ``clk_host`` cycle. REC_DROPS,
TRACE_DROPS and MISMATCHES move at most once a record, one every 10 ns a
port, so each needs 655 us of traffic (about 250 s in Verilator), and
LOCK_LOSSES needs a relock between counts. COMPARES wraps only after 2^32
compares, 3.2 s of traffic at one compare a ``clk_core`` cycle. The run is
also too long for sign-off's bench runs, which the command asks to keep under
40 s together, so ``counter_limits`` runs through ``make sim-limits``.
