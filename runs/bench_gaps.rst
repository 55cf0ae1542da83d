Bench gaps: sizes, limits, duty, latencies and scan mode
========================================================

The benches had seven known gaps, each a ``bench-`` row of the pending list.
This record gives the runs that now reach them, the bad inputs on which each
new check was seen to fail, and what is still out of reach.

All runs below are on the RTL of commit e12604e, in Verilator with the flags
of ``make sim`` (4 threads), seed 1, ``clk_core`` at 740.7 ps, through
``make sim``, ``make sim-limits`` and ``make -k bench-sizes``. Times are wall
clock on the shared machine.

Runs
----

===========================  ==================================================  =======  =========
Row                          Run                                                 Result   Time
===========================  ==================================================  =======  =========
bench-core-sizes             ``make -k bench-sizes``: model self-checks, both    3 fail   3 min 37 s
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

At 10 cores every run passes in both simulators, and the model's
self-checks pass at 2 and 10. At 2 cores the six top runs pass in Verilator,
and three partition runs fail on the bench itself, not on the RTL: the
partition bench still names fixed cores. ``capture`` sets single bits of the
core field, so cores 2, 4 and 8 drop the lock as out of range (237 records
never reach the window), ``occupancy`` fills core 2 and disables core 3, and
``compress`` sees a flush 19 cycles after its last record where 30 to 80 are
required. The four-state runs at 2 cores did not start, since the target
stops at the first size that fails. These runs stay in the target as misses
until the partition bench picks its cores from ``CORES``.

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
