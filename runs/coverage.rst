Bench coverage
==============

Sign-off's coverage check builds the RTL with line coverage in Verilator and
runs every bench run of a level on it: the design's own bench and the extra
benches that its configuration lists. A level passes when the runs together
reach 90% of its lines and 90% of its branches, where a branch is each arm of
an if or ``?:`` and each case item, and the instances of a module count as
one. At the partition the runs are the top bench's twelve, seen through
``u_port0``, and the partition bench's. At the top they are the top bench's
twelve and, from this record on, three more runs of the same bench.

Both levels already passed, so the new runs go after what was still missed,
each with checks of its own.

Figures
-------

Each figure comes from ``signoff run signoff/LEVEL.toml --only coverage
--out build/signoff/cov_LEVEL -j 4``, before on commit 2370300 and after on
commit 2f99214, whose RTL is the same. The times are sign-off's own, on a
machine shared with other jobs, and vary by about half with its load.

==========  ======  =======================  =====================  ======  ====================================
Level       When    Lines                    Branches               Time    Runs
==========  ======  =======================  =====================  ======  ====================================
lsc_port    before  99.50% (402 of 404)      99.25% (132 of 133)    194 s   12 of the top bench, 7 partition
lsc_port    after   100% (404 of 404)        100% (133 of 133)      301 s   12 of the top bench, 8 partition
lsc_top     before  99.28% (1,103 of 1,111)  98.29% (402 of 409)    200 s   12 of the top bench
lsc_top     after   99.82% (1,109 of 1,111)  99.76% (408 of 409)    508 s   15 of the top bench
==========  ======  =======================  =====================  ======  ====================================

The design's own bench alone gives 99.5% of the lines and 98.5% of the
branches at the partition, and 99.3% and 98.3% at the top, which is what a
release judges.

New runs
--------

Each run checks at the pins what it reaches, from the rules of
Gaillardia-LSC interface. For each one we also built a copy of the RTL with
the reached branch broken and saw the run fail, with the error given below.

========================  =========================================  =================================================
Run                       Reaches                                    Error with that branch broken
========================  =========================================  =================================================
partition ``search``      the lock search starting again on beat 0   records after the two idle records never written
                          of the idle record, after a word that
                          ends in one, two or three of its beats
top ``link_start``        the same at the top; a port whose rx       LOCK_LOSSES 0 and FIRST_ERROR 0 where a badly
                          clock starts only after power-up           framed word after the idle records must count
top ``discards``          a bus-stage discard and a queued discard   REF_DISCARDS 82 where 88 references were
                          of an out-of-step core in one cycle; a     discarded; PORT_STATUS ready while a reference
                          port-reset drain waiting for references    from before the clear waits on the west branch,
                          past the router head on the west branch    and a west-branch beat lost
top ``log_lost``          more than 256 reports lost to a full log,  LOG_STATUS lost 32 where 288 reports were lost
                          so the count carries into its upper byte
========================  =========================================  =================================================

The partition run takes under a second in Verilator, and the three top runs
1.1 to 4.1 seconds each. All four pass in both simulators, on seeds 1 and 2,
and ``discards`` also on every odd seed up to 11.

Before commit 90d32f4 the top bench's traffic runs (``workload``,
``mismatch``, ``idle_core``, ``errors``) failed on even seeds, where the
bench releases ``rst_host_n`` in the same instant as
``rst_core_n`` at power-up, which Gaillardia-LSC interface allows, and every
core of every port came out of power-up out of step (OUT_OF_STEP read
0x1FF). With that commit they pass.

In CI
-----

``make signoff-ci`` now runs ``--only lock,design,bench,coverage`` at each
level. We ran it with ``-j 4`` and ``--out`` into our own folders on the RTL
of commit 90d32f4, which carries two later changes (the clock divider's
phase register and the host reset's age gate). All four checks passed at both
levels. The target took 22 minutes 10 seconds, 9 minutes for the partition
and 13 for the top, with the machine's load between 5 and 13 on its 15
cores. The bench and coverage checks build and run side by side and take
nearly all of it. CI's function step took 312 s before coverage (run P7/T9).
On that commit the top's figures are 99.82% of lines (1,119 of 1,121) and
99.76% of branches (413 of 414), the partition's still 100% and 100%.

Exclusions and what is still missed
-----------------------------------

Nothing is excluded. Every line and branch that the runs miss can be reached
from the pins, so none meets the rule for an exclusion.

One branch is still missed, at the top only: the step of COMPARES' upper
half in ``lsc_column_counters`` (two lines and one branch). It needs 65,536
compares on one port, and a port takes at most one record every 10 ns, so a
run would need 655 us of traffic, about six to eight minutes in Verilator.

The branch of ``lsc_check_enable`` that restarts the count when a reset ends
early is reached only by ``link_start``, whose late rx clock leaves the rx
domain in reset for two edges. That logic feeds only the assertions.
