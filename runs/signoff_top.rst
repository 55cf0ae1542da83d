Top sign-off runs
=================

Run TS1 is the first whole sign-off run of lsc_top (``signoff run
signoff/lsc_top.toml -j 4 --record``, version 1.6d). It judged the routed
top of run T16 with the partition's views of run P11, which run PS3 signed
off. It ran on 4 cores, beside other work, for more than two hours.

Verdict by check
----------------

============  =======  ======================================================
Check         Result   Items
============  =======  ======================================================
rebuilt       N/A      no [[rebuilt]] view is listed
frozen        N/A      the configuration freezes nothing
lock          PASS     2 of 2 items passed
size          PASS     2 of 2 items passed
antenna       N/A      the kit has no antenna rules
design        PASS     14 of 14 items passed
structure     FAIL     4 of 6 items passed
placement     PASS     4 of 4 items passed
crossings     FAIL     5 of 6 items passed
equiv         FAIL     5 of 6 items passed
grid          PASS     7 of 7 items passed
rtl           FAIL     5 of 6 items passed
coverage      PASS     3 of 3 items passed
lvs           PASS     7 of 7 items passed
bench         PASS     24 of 24 items passed
electrical    FAIL     12 of 13 items passed
parasitics    PASS     3 of 3 items passed
slack         FAIL     38 of 42 items passed
corners       PASS     11 of 11 items passed
power         PASS     12 of 12 items passed
macros        PASS     15 of 15 items passed
gatesim       PASS     24 of 24 items passed
ir            PASS     2 of 2 items passed
sdc           ERROR    no verdict: the timing audit timed out
exceptions    ERROR    no verdict: the timing audit timed out
constrained   ERROR    no verdict: the timing audit timed out
clocks        ERROR    no verdict: the timing audit timed out
routing       PASS     6 of 6 items passed
============  =======  ======================================================

The checks not in the table (drc, mutants, levels and record) had
not ended when this record was written, after two and a half hours; the
DRC deck had run on 60 of its 410 windows, and the mutant analysis had
been stopped once when the machine's free memory fell to 6 GB (one proof
step at 19 GB). The next whole run of the top, with the mended lists and
a higher patience, is the one to complete.

Misses and what became of them
------------------------------

structure
    The responses are OKAY only, so ``s_axil_bresp`` and ``s_axil_rresp``
    are constant, and 127 inputs are unread: address bits [1:0] and byte
    strobes (whole-word access), write data above bit 8 (no wider writable
    field) and TDATA above bit 159 (a reference record fills the low 160
    bits). All are rules of the interface, now listed under ``[[allow]]``
    with their reasons. A later ``--only structure`` run passes (7 of 7).

crossings
    The rx chains' scan inputs enter each partition straight from the top's
    scan pins, so in func mode an asynchronous pin meets an rx clock there.
    With scan_en low no flop takes its scan input, and the entry is listed
    as static. A later ``--only crossings`` run passes.

equiv, rtl
    The top's clk_core chains end on the first partition's scan inputs,
    which the synthesized netlist and the RTL tie to the top's scan pins.
    The partition does not read them with scan_en low (its own equivalence
    shows it), so they are held at 0 with the test pins. A later ``--only
    equiv,rtl`` run passes both (6 of 6 each).

electrical
    160 rx lane ports meet the partition's pins with no buffer at the top:
    the lanes run straight to the partition, whose first cell behind each
    pin is the lane's input buffer, matched to the capture tree's root. The
    fix is a buffer of one cell type on every lane and on each rx clock at
    the top, which keeps the lanes matched.

sdc, exceptions, constrained, clocks
    The timing audit at SS in func, which these four checks share, had not
    finished after its time-out of 60 minutes (the run's own patience of 3
    for a design of this size), and its log fills with STA-1010: clk_core
    (740.7 ps) and clk_host (1000 ps) have no common period. No verdict
    exists. The configuration now gives ``patience = 6``. The early run on
    the placed top finds no unconstrained endpoint and no constraint that
    matches nothing.

slack
    Hold misses in shift at SS, TT and FF on the rx lanes into the
    partitions (up to 34.9 ps at SS, 160 to 224 endpoints): the partition's
    Liberty view, written in func mode, keeps the capture flops' D hold
    checks, which fall away in shift where scan_en selects the scan input.
    Flat timing of the same layouts (run H2) finds every rx group holding
    by 9.9 ps or more in shift at FF. The hold miss in func at FF is 1.3 ps
    on two D pins of ``u_column6/u_queue``, which flat timing finds too.

Run TS2
-------

TS2 is the first whole sign-off run of lsc_top that ended (``signoff run
signoff/lsc_top.toml -j 6 --record``, version 1.6d, 2 h 45 min, 27.6 GB at
its peak). It judged the same layout as TS1 (T16, with the partition's
views of P11) and the configuration mended after TS1, with ``patience =
6``. Its figures are in ``signoff.csv``: setup +24.5 ps at SS, power
66.2 mW, 1.495 m of wire.

Verdict: **SIGNOFF FAIL**. 21 checks passed, drc among them. Failed: sdc,
constrained, exceptions and levels. Open (every miss listed): electrical,
slack, clocks and mutants.

============  =======  ======================================================
Check         Result   Items
============  =======  ======================================================
lock, size    PASS     2 of 2 and 2 of 2
design        PASS     14 of 14
structure     PASS     7 of 7
equiv, rtl    PASS     6 of 6 each
placement     PASS     4 of 4
crossings     PASS     7 of 7
bench         PASS     24 of 24
grid          PASS     7 of 7
coverage      PASS     3 of 3
power         PASS     12 of 12
electrical    OPEN     12 of 13: port_buffers (listed)
parasitics    PASS     3 of 3
corners       PASS     11 of 11
slack         OPEN     38 of 42: hold in func at FF and in shift (listed)
lvs           PASS     7 of 7
gatesim       PASS     24 of 24
macros        PASS     15 of 15
ir            PASS     2 of 2
routing       PASS     6 of 6
exceptions    FAIL     3 of 4: the pending row of TS1 had nothing left to hold
constrained   FAIL     19 of 20: the same
clocks        OPEN     17 of 19: the divider's clock-pin slew at TT (listed)
sdc           FAIL     29 of 30: the same as exceptions
mutants       OPEN     1 of 2: 76.7% of 30 in the whole design (at least 85)
drc           PASS     3 of 3, on 410 of the die's 2,046 windows
levels        FAIL     0 of 1: no partition run had judged this GDS
goals         PASS     1 of 1
============  =======  ======================================================

Misses and what became of them
------------------------------

sdc, exceptions, constrained
    The timing audit ended this time (about 50 minutes at SS in func) and
    every item of these checks passed, but the rows that TS1 had put in the
    pending list for them matched nothing, which fails a check. The rows
    are gone.

levels
    The top needs a passing run of the partition on the same GDS. The
    partition's GDS had been streamed again after PS3, from the same
    layout, and the stream's dates alone differ (924 bytes), so its hash
    no longer matched PS3's. ``make signoff`` runs the partition and then
    the top on one build, which keeps them together.

clocks
    The clk_csr divider's clock pin had 70.2 ps of slew at TT in both modes,
    against 60 ps. It hangs on a clock trunk net whose buffers stand about
    100 um away. T17's ECO stage gives it a BUFx8 of its own beside the
    trunk buffer.

slack
    Setup is met at every corner (+24.5 ps at SS). The two FF hold misses
    of TS1 (-1.3 ps, ``u_column6/u_queue``) stand again, and T17's ECO mends
    them. The rx lanes' hold in shift (-34.9 ps at SS, -30.2 at TT, -26.5
    at FF) comes from where the port budgets count: the rx clocks reach
    no register of the top's own, so in shift the lanes' budget counts
    from the rx clock pins instead of the partitions' registers. TS1's
    record gave the partition views' lack of a mode as the cause, which is
    wrong (see ``top_route.rst``, run T17). The row is now a tool row, and
    flat timing stands in.

electrical
    The 160 rx lanes meet no buffer at the top, since the plan puts the
    partitions at the die edge and each lane's buffer inside its partition.
    The row is now a tool row, and ``make check-port-buffers`` stands in.

mutants
    The top's mutant analysis gave a verdict for the first time: 23 of 30
    mutants in the whole design caught (76.7%, at least 85) and 19 of 20
    in control logic (95.0%). Seven survivors in the first draw and one in
    the second are listed with the row. Its step that tries survivors for
    differences that no output uses was stopped at 19 GB by our memory
    watch, which ends the proof steps when less than 7 GB is free, so that
    step gave no answer.

drc
    The deck passed on 410 windows; the 273,432 markers in the 16 rules
    that stock blocks also break were not judged.

Runs on T17
-----------

T17 is T16 after its ECO stage. Runs of some checks judge it, each with
``--only`` and its own output folder:

=====  ==========================================  ==================================================
Run    Checks                                      Result
=====  ==========================================  ==================================================
TE2    parasitics, slack, electrical               slack: every item but the rx lanes' shift hold
                                                   (tool row); electrical: every item but the rx port
                                                   buffers (tool row)
TE4    levels                                      PASS, with the partition's run PS4 on the same GDS
TE3    clocks, sdc, exceptions, constrained        every item passes; clocks failed only on TS2's row
                                                   for the divider's slew, which matched nothing
=====  ==========================================  ==================================================

TE2's slack at each corner, func mode: setup +15.2 ps at SS, +86.5 ps at TT
and +89.8 ps at FF; hold +27.0 ps at SS, +21.2 ps at TT and +10.0 ps at FF.
In shift, hold misses only on the 160 rx lanes (-34.9, -30.2 and -26.5 ps),
which flat timing finds met (run H4). The FF hold row of TS2 matched
nothing there and is gone.

In TE3 (2 hours at three cores, most of it in the timing audit of both
modes) the worst clock-pin slew at TT is 49.5 ps, against TS2's 70.2 ps at
the divider, so the row for it is gone. The audit finds every exception
matched and commented and every endpoint constrained.

Run TS3: the top at 2.2:1
-------------------------

TS3 is the whole sign-off run of the top on T20, the routed top of the
2.2:1 outline after its ECO stage, with the partition's views of P13,
which PS5 signed off on the same GDS (``signoff run signoff/lsc_top.toml
-j 6 --record``, 2 h 33 min). Its figures are in ``signoff.csv``.

Verdict: **SIGNOFF FAIL**. 27 checks passed. Failed: mutants, on its
pending row alone, since nothing under it failed any more. Open:
electrical, on one port buffer.

============  =======  ======================================================
Check         Result   Items
============  =======  ======================================================
lock, size    PASS     2 of 2 and 2 of 2
design        PASS     14 of 14
structure     PASS     7 of 7
equiv, rtl    PASS     6 of 6 each
placement     PASS     4 of 4
crossings     PASS     7 of 7
bench         PASS     24 of 24
grid          PASS     7 of 7
coverage      PASS     3 of 3
power         PASS     12 of 12: 228.1 mW at TT on the workload run, the
                       partitions counted at 19.97 mW each
electrical    OPEN     12 of 13: ``s_axil_wvalid`` meets a gate with no
                       buffer (listed by the old port-buffer row)
parasitics    PASS     3 of 3
corners       PASS     11 of 11
slack         PASS     42 of 42: setup +19.4 ps at SS, hold +12.3 ps at
                       the worst corner, in func and shift
lvs           PASS     7 of 7
gatesim       PASS     24 of 24
macros        PASS     15 of 15
ir            PASS     2 of 2: VDD 1.08% (7.54 mV), VSS 1.06% (7.41 mV)
routing       PASS     6 of 6
exceptions    PASS     3 of 3
constrained   PASS     19 of 19
clocks        PASS     19 of 19: worst clock-pin slew 41.2 ps at TT
sdc           PASS     29 of 29
mutants       FAIL     2 of 3: 29 of 30 caught (96.7%) and 20 of 20 in
                       control logic; the pending row had nothing to hold
drc           PASS     3 of 3
levels        PASS     1 of 1: PS5 passed on the same partition GDS
goals         PASS     3 of 3: die area 197,800 um2, 800 M records/s
============  =======  ======================================================

Before and after:

==========================  =====================  =====================
Figure                      TS2 (T16)              TS3 (T20)
==========================  =====================  =====================
die                         612.1 x 322.9 um       658.8 x 300.2 um
setup, SS                   +24.5 ps               +19.4 ps
hold, worst                 -34.9 ps (rx lanes,    +12.3 ps
                            shift)
rx lane port buffers        160 ports without      0 (one host input
                                                   without)
mutants, all and control    76.7% and 95.0%        96.7% and 100%
IR drop, VDD and VSS        1.28% and 1.36%        1.08% and 1.06%
clk_csr divider pin slew    70.2 ps at TT          below 41.2 ps
==========================  =====================  =====================

Misses and what became of them
------------------------------

electrical
    The trace pins all meet their port buffer now. One host input,
    ``s_axil_wvalid``, met an AND gate straight from its pin: a repair
    had taken out placement's buffer on it (T17 had one, ``max_length``).
    The ECO stage of commit e376769 gives every port that meets a gate
    other than a buffer or a register a buffer beside its pin and keeps
    all port buffers from the repair; run T21 carries it.

mutants
    Both draws pass: 29 of 30 in the whole design (85% asked) and 20 of 20
    in control logic. The survivor, mutant 9 (``u_column6.bank_rst_n``
    stuck at 1), leaves the bank's own reset off while the bank is still
    cleared through ``bank_clear``, one cycle later, from the same column
    reset; it is listed as a likely equivalent. Sign-off's proofs of
    survivors did not run: our memory watch stopped the proof step at
    15 GB while the hand-off views ran beside the sign-off. The row
    ``lsc_top:mutants`` had nothing left to hold and is gone.

The pending rows of the rx lanes' shift hold and of the port buffers are
gone too: slack passes every item, and the buffers are in the layout.
The IR figures add to the partition's (PS5: 0.41% and 0.39%) for 1.49%
on VDD and 1.45% on VSS across both levels, against 2%.

Run TE6: T21's checks
---------------------

TE6 runs the checks that T21's five new port buffers can move
(``signoff run signoff/lsc_top.toml --only
electrical,slack,parasitics,levels,goals,lvs -j 4 --out
build/signoff/TE6``, 30 minutes). Electrical passes all 13 items, the port
buffers among them, slack all 42 (setup +19.1 ps at SS, hold +12.3 ps at
the worst corner), and parasitics, lvs and levels pass. Goals gave no
verdict, since its figures (die area, throughput) come from checks that a
run of these checks alone does not make; TS3 passed them on the same
outline. The other checks have not run on T21.


Run TS4: make signoff from a clean checkout
-------------------------------------------

TS4 is the top's step of ``make signoff`` (``scripts/signoff.sh``), run
from a clean checkout of commit 57069e6 with ``SIGNOFF_THREADS=6`` and
nothing else on the machine. The run rebuilt every level from its RTL: the
partition in 3.5 minutes, its final DEF and timing views equal to P13's
byte for byte (PS6 signed it off), and the top in 31.4 minutes, its final
DEF equal to T21's. So TS4 judges T21 whole, on a GDS streamed anew
(``signoff run signoff/lsc_top.toml -j 6``, 2 h 47 min).

Verdict: **SIGNOFF PASS**. 30 checks passed; rebuilt, frozen, antenna and
faults have nothing to judge.

============  =======  ======================================================
Check         Result   Items
============  =======  ======================================================
lock, size    PASS     2 of 2 and 2 of 2
design        PASS     14 of 14
structure     PASS     7 of 7
equiv, rtl    PASS     6 of 6 each
placement     PASS     4 of 4
crossings     PASS     7 of 7
bench         PASS     24 of 24
grid          PASS     7 of 7
coverage      PASS     3 of 3: 99.8% of lines and 99.8% of branches
power         PASS     12 of 12: 228.1 mW at TT on the workload run, the
                       partitions counted at 19.97 mW each
electrical    PASS     13 of 13: no port meets logic without a buffer
parasitics    PASS     3 of 3
corners       PASS     11 of 11
slack         PASS     42 of 42: setup +19.1 ps at SS, hold +12.3 ps at
                       the worst corner (FF), in func and shift
lvs           PASS     7 of 7
gatesim       PASS     24 of 24
macros        PASS     15 of 15
ir            PASS     2 of 2: VDD 1.08% (7.54 mV), VSS 1.06% (7.41 mV)
routing       PASS     6 of 6
exceptions    PASS     3 of 3
constrained   PASS     19 of 19
clocks        PASS     19 of 19: worst clock-pin slew 41.2 ps at TT
sdc           PASS     29 of 29
mutants       PASS     2 of 2: 29 of 30 caught (96.7%) and 20 of 20 in
                       control logic
drc           PASS     3 of 3: 258 rules on 410 of the die's 2,046 windows
levels        PASS     1 of 1: PS6 passed on the same partition GDS
goals         PASS     3 of 3: die area 197,800 um2, 800 M records/s
record        PASS     16 of 16: figures within 2% of TS3's row
============  =======  ======================================================

Before and after:

==========================  =====================  =====================
Figure                      TS3 (T20)              TS4 (T21)
==========================  =====================  =====================
verdict                     SIGNOFF FAIL           SIGNOFF PASS
ports meeting logic         1 (``s_axil_wvalid``)  0
without a buffer
setup, SS                   +19.4 ps               +19.1 ps
hold, worst corner          +12.3 ps               +12.3 ps
cell area                   25,787.3 um2           25,793 um2
power, TT                   228.1 mW               228.1 mW
IR drop, VDD and VSS        1.08% and 1.06%        1.08% and 1.06%
mutants, all and control    96.7% and 100%         96.7% and 100%
==========================  =====================  =====================

The survivor is again mutant 9 (``u_column6.bank_rst_n`` stuck at 1),
listed as a likely equivalent. The check's two proofs of survivors did
not run to an end here either: in the run's first ten minutes, while the
partition's release-bar run PR1 still shared the machine, the kernel
stopped both of the proofs' synthesis processes for lack of memory (19.9 GB
and 13.1 GB resident, on 47 GB). So the mutant is still not proven
equivalent, and its row stays in ``signoff/pending``. The proofs need the
machine to themselves, as the whole runs do.

With the release bars, the mutant check counts only the design's bench,
the top bench's twelve runs in ``designs/lsc_top.json``. The notes of TS4
give 80.0% of 30 by that bench alone, under the bar of 85%, and 100% of 20
in control logic: five of the mutants that the whole draw catches are
caught only by the runs in ``[[extra_bench]]`` (``link_start``,
``discards``, ``log_lost``, ``queue_slots`` and ``slow_core``). A run of the
top with ``--release`` would therefore fail its mutant check. It has not
been made. Coverage by the design's bench alone is 99.3% of lines and
98.6% of branches.

The IR figures add to the partition's (PS6: 0.41% and 0.39%) for 1.49% on
VDD and 1.45% on VSS across both levels, against 2%.

Run TM1: the mutant check alone
-------------------------------

TM1 repeats TS4's mutant check on the same build, with nothing else on the
machine (``signoff run signoff/lsc_top.toml --only mutants -j 6 --out
build/signoff/TM1``, 24 minutes), so that its proofs of survivors have the
memory that TS4's lacked. The draw and its verdicts are TS4's: 29 of 30
caught (96.7%) and 20 of 20 in control logic, with mutant 9 the one
survivor, and 80.0% of 30 by the design's bench alone. This time both
proofs of mutant 9 ran, and neither reached a verdict within its CPU
limit: the equivalence proof stopped at 20 s and the search for a
difference that no output uses at 101 s. So mutant 9 is neither proven
equivalent nor shown to differ, and it stays listed as a likely
equivalent.

Run TS6: make signoff with the release bars, stopped on its pace
----------------------------------------------------------------

TS6 is the top's step of run MS3, ``make signoff`` from a clean checkout
of commit 74aceea (the mended bench), started at 01:50 on 2026-12-27 with
nothing else on the machine. The partition's layout (265 s) and the top's
(1,959 s) rebuilt equal to P13 and T21 (final DEFs and the partition's
three timing views byte for byte). The partition passed with the release
bars (PS8, 28 checks, 2,151 s), and so did scan (830 s), utilization
(93 s), reset (6 s) and equivalence (130 s). TS6 (``signoff run
signoff/lsc_top.toml --release -j 4``) then ran alone from 02:45.

After 2 h 50 min it had passed 25 checks and failed none:

============  ========  =====================================================
Check         Ended at  Items
============  ========  =====================================================
lock          0 s       2 of 2
size          90 s      passed
structure     152 s     passed
design        163 s     14 of 14
placement     315 s     passed
grid          444 s     passed
equiv         1,064 s   6 of 6
crossings     1,073 s   7 of 7
rtl           1,552 s   6 of 6
bench         2,506 s   24 of 24 (the runs took 60 s in all)
coverage      3,223 s   3 of 3
power         3,771 s   12 of 12 (each partition counted at its own 20.12 mW)
macros        3,902 s   passed
electrical    4,200 s   passed
parasitics    4,208 s   passed
corners       4,220 s   passed
slack         4,227 s   42 of 42
lvs           4,393 s   7 of 7
ir            5,147 s   2 of 2
exceptions    8,549 s   3 of 3
constrained   8,552 s   19 of 19
clocks        8,553 s   19 of 19
sdc           8,555 s   29 of 29
gatesim       9,574 s   24 of 24: every run from all ones and three random
                        starts on both netlists, ``link_start`` (with
                        ``idle_core``) among them
routing       10,081 s  6 of 6
============  ========  =====================================================

So the mended power-up passes gate simulation in a whole release-bar run,
where TS5 failed. Still running were drc (66 of its 410 windows done) and
mutants (the eighth of its 50 mutants in simulation); levels, goals and record wait
on them.

Its pace decided the stop. Each DRC window is one single-threaded deck
run, and the 69 that ended took 131 to 2,143 s (median 324 s, 34,199 s in
all); the partition's 36 took 51 to 753 s (PS8). The windows that ran
while the proof models and gate simulation held the machine were the
slowest; the last ones took 131 to 273 s. On 4 cores the remaining 344
windows alone need about 5 to 8 hours, so TS6 would have ended 9 to 12
hours after MS3 began. That is longer than a working session, which
ends every run. TS6 was stopped at 2 h 50 min, and MS3 with it.

The mutant check's two proof models were both built: spread from 10 to
24 minutes into TS6 (about 20 GB) and proof from 18 to 33 minutes
(20.4 GB at most). They overlapped for six minutes, and the machine
reached 47.7 GB of its 48.3 GB, 0.6 GB short of the kernel stopping a
process; none was stopped. So 4 cores leave
the proofs their memory only just, and not at a pace that a release run
can use.

Run TJ12: the top's sign-off on 12 cores
----------------------------------------

TJ12 repeats TS6 on MS3's build, with the release bars and nothing else on
the machine, on 12 cores (``signoff run signoff/lsc_top.toml --release
-j 12 --out build/signoff/TJ12``, from 05:35 on 2026-12-27), to find a
setting at which the top's step fits in a working session.

Both proof models started six minutes in, side by side. The kernel
stopped spread at 13 minutes (14.9 GB) and proof at 20 minutes (20.2 GB),
with the machine at 48.2 GB. Sign-off's own process (8.7 to 11.7 GB then)
went on, and the mutant check passed without the proofs, as in TS4, with
the notes ``survivors were not tried for equivalence: yosys exited with
-9`` and the same for differences that no output uses.

After one hour TJ12 had passed 20 checks and failed none:

============  ========  =====================================================
Check         Ended at  Items
============  ========  =====================================================
lock          0 s       2 of 2
size          103 s     passed
structure     190 s     passed
design        214 s     14 of 14
bench         245 s     24 of 24 (the runs took 85 s in all, 12 cores busy)
placement     278 s     passed
coverage      465 s     3 of 3
grid          548 s     passed
equiv         640 s     passed
crossings     949 s     passed
rtl           1,467 s   6 of 6
macros        2,511 s   15 of 15
electrical    2,853 s   passed
parasitics    2,869 s   passed
corners       2,885 s   passed
slack         2,891 s   42 of 42
gatesim       3,039 s   24 of 24
power         3,154 s   12 of 12
mutants       3,214 s   2 of 2; its table, by the design bench alone: of
                        30, 24 caught, 5 hung and mutant 9 survived; of
                        20 in control logic, 18 caught and 2 hung
lvs           3,364 s   7 of 7
============  ========  =====================================================

The ir check passed at 4,836 s (2 of 2). Its DRC ran about 3.6 windows a
minute (54 in the quarter hour to 06:35, 89 in the 25 minutes to 07:12),
where TS6 ran about 0.5 (66 in 2 h 17 min). At 1 h 40 min it had done 223
of 410 windows, and at that pace the step ends about 2 h 35 min after its
start. TJ12 was stopped at 1 h 40 min, with 21 checks passed and none
failed, since the working session ends before the step would. Still
running were drc, exceptions, constrained, clocks, sdc and routing;
levels, goals and record wait on them.

TS7: the top of the mended RTL, stopped on its gate simulation
--------------------------------------------------------------

TS7 is ``signoff run signoff/lsc_top.toml --record -j 12`` on T23, the
first top layout of the mended RTL (commit f8dac25), started one minute
after the partition's PS10. It passed 17 checks and failed one in its first
44 minutes:

============  ========  =====================================================
Check         Time      Result
============  ========  =====================================================
bench         205 s     24 of 24
coverage      346 s     3 of 3
equiv         811 s     6 of 6
crossings     1,071 s   7 of 7, the register reset's new synchronizers among
                        them
rtl           1,495 s   6 of 6
mutants       1,744 s   2 of 2: of 30, 27 caught, 2 hung and mutant 9
                        survived; of 20 in control logic, 20 caught
gatesim       1,746 s   FAIL, 0 of 24
slack         2,441 s   45 of 45, with the reset paths to the outputs timed
============  ========  =====================================================

Lock, size, design, structure, placement, grid, macros, electrical,
parasitics and corners passed as well. The kernel stopped both of the
mutant check's proof models (12.1 and 18.3 GB), as in TJ12.

Every gate-level run failed from its first random start state and from all
ones, on the synthesized netlist as on the final one, with the same first
error::

    1.81 ns ERROR trace of port 2, beat 1: two gap items in a row

With the host reset's assertion synchronized (commit 4662a89), the egress
output stage kept its start state for the first two ``clk_host`` edges of
power-up, and the bench's host took the beats that it showed. The RTL
simulations start from the reset values and could not see it. AXI4-Stream
wants TVALID low during its reset, and the host fabric shares
``rst_host_n``, so the host reset went back to an immediate assertion in
the ``clk_host`` logic (commit e6d0efc), and its path to ``s_axis_tready`` stays timed
under the resets' bound. With the verdict settled, TS7 was stopped at 44
minutes, with its DRC at 51 of 410 windows, so that the machine could lay
out T24.

TS8: the top on T24
-------------------

TS8 is ``signoff run signoff/lsc_top.toml --record -j 14`` on T24 (commit
e1629e4), with the partition's PS10 on the same GDS, alone on the machine
but for the project's own checks of T24 and the flat sessions of H8 at a
lower priority. It ended in 6,222 s (1 h 44 min): ``SIGNOFF FAIL lsc_top
(not signed off): 28 passed; failed: levels; not applicable: frozen,
antenna, rebuilt, faults, record``. Its one failure is ``levels``: ``fail
lsc_port: build/signoff/lsc_port/report.json says PASS, but changed since:
rtl/lsc_top.sv``. The partition's run PS10 reads the top's RTL, since its
extra bench is the top bench, and it ran before the host reset went back to
immediate assertion (commit e6d0efc). The checks in the order they ended,
with the seconds from the start:

::

    PASS  lock              0 s  2 of 2 items passed
    PASS  size             75 s  2 of 2 items passed
    PASS  design          115 s  14 of 14 items passed
    PASS  structure       140 s  7 of 7 items passed
    PASS  placement       189 s  4 of 4 items passed
    PASS  bench           191 s  24 of 24 items passed
    PASS  grid            285 s  7 of 7 items passed
    PASS  coverage        311 s  3 of 3 items passed
    PASS  equiv           476 s  6 of 6 items passed
    PASS  crossings       871 s  7 of 7 items passed
    PASS  rtl           1,322 s  6 of 6 items passed
    PASS  macros        1,464 s  15 of 15 items passed
    PASS  mutants       1,488 s  2 of 2 items passed
    PASS  gatesim       1,498 s  24 of 24 items passed
    PASS  power         1,862 s  12 of 12 items passed
    PASS  electrical    2,297 s  13 of 13 items passed
    PASS  parasitics    2,308 s  3 of 3 items passed
    PASS  corners       2,325 s  11 of 11 items passed
    PASS  slack         2,330 s  45 of 45 items passed
    PASS  lvs           2,408 s  7 of 7 items passed
    PASS  ir            2,950 s  2 of 2 items passed
    PASS  routing       4,957 s  6 of 6 items passed
    PASS  drc           6,149 s  3 of 3 items passed
    PASS  exceptions    6,184 s  3 of 3 items passed
    PASS  constrained   6,185 s  19 of 19 items passed
    PASS  clocks        6,186 s  19 of 19 items passed
    PASS  sdc           6,188 s  29 of 29 items passed
    FAIL  levels            0 s  0 of 1 items passed
    PASS  goals             0 s  3 of 3 items passed

Gate simulation now passes from all ones and from three random starts on
both netlists, so the host reset's immediate assertion mends what TS7
found. The mutant check's table, with the extra benches: of 30, 22
caught, 7 hung and mutant 9 survived; of 20 in control logic, 20 caught.
The kernel again stopped both proof models. The bench runs took 59 s in
all. Sign-off's slack is +31.9 ps for setup at SS in func and +13.0 ps for
hold at the worst corner, the IR drop 1.08% on VDD and 1.07% on VSS, the
power 228.8 mW at TT, and coverage 99.8% of lines and 99.8% of branches.
DRC ran on all 410 windows, about 4 to 8 a minute on 14 cores. The record
was renewed (``--record``), and ``signoff.csv`` holds TS8's figures of the
top. PS11, the partition's sign-off on the current sources with the release bars, then passed 28 checks in 912 s, and ``signoff run signoff/lsc_top.toml --only levels --out build/signoff/TL1`` passed on it (TL1, 1 of 1).

TS9: the top of release 1.1, in make signoff
--------------------------------------------

TS9 is the top's sign-off step of ``make signoff`` run MS4 (``signoff run
signoff/lsc_top.toml --release -j 12``), on T25 rebuilt from a clean
checkout of commit df7b86f, after the partition's PS12 on the same
sources. It ran alone on the machine and ended in 6,840 s (1 h 54 min):
``SIGNOFF PASS lsc_top: 30 passed; not applicable: frozen, antenna,
rebuilt, faults``. The checks in the order they ended, with the seconds
from the start:

::

    PASS  lock             0 s  2 of 2 items passed
    PASS  size            93 s  2 of 2 items passed
    PASS  structure      159 s  7 of 7 items passed
    PASS  design         195 s  14 of 14 items passed
    PASS  bench          208 s  24 of 24 items passed
    PASS  placement      246 s  4 of 4 items passed
    PASS  grid           364 s  7 of 7 items passed
    PASS  coverage       411 s  3 of 3 items passed
    PASS  equiv          712 s  6 of 6 items passed
    PASS  crossings      821 s  7 of 7 items passed
    PASS  rtl          1,166 s  6 of 6 items passed
    PASS  gatesim      1,491 s  24 of 24 items passed
    PASS  mutants      1,545 s  2 of 2 items passed
    PASS  power        1,799 s  12 of 12 items passed
    PASS  electrical   2,065 s  13 of 13 items passed
    PASS  parasitics   2,074 s  3 of 3 items passed
    PASS  slack        2,090 s  45 of 45 items passed
    PASS  corners      2,090 s  11 of 11 items passed
    PASS  macros       2,105 s  15 of 15 items passed
    PASS  lvs          2,169 s  7 of 7 items passed
    PASS  ir           3,034 s  2 of 2 items passed
    PASS  routing      4,868 s  6 of 6 items passed
    PASS  exceptions   6,444 s  3 of 3 items passed
    PASS  constrained  6,448 s  19 of 19 items passed
    PASS  clocks       6,448 s  19 of 19 items passed
    PASS  sdc          6,450 s  29 of 29 items passed
    PASS  drc          6,820 s  3 of 3 items passed
    PASS  levels           0 s  1 of 1 items passed
    PASS  goals            0 s  3 of 3 items passed
    PASS  record           0 s  16 of 16 items passed

With the release bars, coverage and mutants count the top's twelve design
runs alone. Of 30 mutants 29 were caught and mutant 9 survived; of 20 in
control logic, 20 were caught. The kernel stopped both proof models
(``yosys exited with -9``), as in TS8, and MS4's last step ran the check
again alone (TM2 below). The bench runs took 68 s in all (59 s in TS8).
Sign-off's slack is +31.8 ps for setup at SS in func and +12.9 ps for hold
at FF, the IR drop 1.08% on VDD and 1.07% on VSS, the power 228.8 mW at
TT, and coverage 99.8% of lines and 99.8% of branches. DRC ran on 410
windows with no violation, and the record check found every figure within
its tolerance of TS8's in ``signoff.csv``.

TM2: the top's mutant check alone, in make signoff
--------------------------------------------------

TM2 is the last step of MS4 (``signoff run signoff/lsc_top.toml --only
mutants -j 6 --out build/signoff/lsc_top_proofs``), on TS9's build with
nothing else on the machine: 1,038 s. Its draw and verdicts are TS9's, 29
of 30 caught (96.7%) and 20 of 20 in control logic, with mutant 9 the one
survivor. Both proof models were built this time (20.4 and 20.3 GB at
their peak), and neither proof of mutant 9 reached a verdict, as in TM1,
so it stays listed as a likely equivalent.


TR1: the top's record renewed on T27
------------------------------------

T27, the top laid out again for the register port's mend, moves the main
figures past the record check's 2% of TS8's: the routed wire by 6%, setup
slack by 23.8 ps (the tolerance is 14.8 ps, 2% of the period), and the
exception counts, which it holds exactly, by the new bound of the reset
pins through the overlap gate. TR1 (``signoff run
signoff/lsc_top.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record -j 8 --out build/signoff/lsc_top_record``) ran the checks that
give those figures, in the work tree at commit caab5e3, beside PS13: all 8
passed in 5,164 s, and it wrote 14 figures of the top to ``signoff.csv``.

================  ===============  ===============
Figure            TS8 (recorded)   TR1
================  ===============  ===============
setup slack, SS   +31.9 ps         +8.1 ps
hold slack, FF    +13.0 ps         +12.3 ps
cell area         25,464.5 um2     25,743.4 um2
routed wire       1,515,620 um     1,608,940 um
power at TT       228.8 mW         228.8 mW
synthesized       91,666 cells     91,738 cells
exceptions        18 over 3,330    19 over 3,337
                  endpoints        endpoints
================  ===============  ===============

The bench runs took 73.4 s there, on a machine shared with PS13.

TS10: the top after the register port's mend
---------------------------------------------

TS10 (``signoff run signoff/lsc_top.toml --release -j 12``) judges T27 with
the partition P14, in the work tree at commit f60662e, after PS13 on the
same sources and with TR1's figures in ``signoff.csv``. It ran alone on the
machine and ended in 8,656 s (2 h 24 min): ``SIGNOFF PASS lsc_top: 30
passed; not applicable: frozen, antenna, rebuilt, faults``. The checks in
the order they ended, with the seconds from the start:

::

    PASS  lock             0 s  2 of 2 items
    PASS  size            79 s  2 of 2 items
    PASS  design         148 s  14 of 14 items
    PASS  structure      159 s  7 of 7 items
    PASS  bench          191 s  24 of 24 items
    PASS  placement      230 s  4 of 4 items
    PASS  coverage       346 s  3 of 3 items
    PASS  grid           365 s  7 of 7 items
    PASS  equiv          528 s  6 of 6 items
    PASS  crossings      667 s  7 of 7 items
    PASS  rtl           2911 s  6 of 6 items
    PASS  gatesim       3300 s  24 of 24 items
    PASS  mutants       3359 s  2 of 2 items
    PASS  power         3650 s  12 of 12 items
    PASS  macros        4091 s  15 of 15 items
    PASS  electrical    4534 s  13 of 13 items
    PASS  parasitics    4534 s  3 of 3 items
    PASS  lvs           4558 s  7 of 7 items
    PASS  corners       4564 s  11 of 11 items
    PASS  slack         4573 s  42 of 42 items
    PASS  ir            4577 s  2 of 2 items
    PASS  routing       7418 s  6 of 6 items
    PASS  exceptions    8419 s  3 of 3 items
    PASS  constrained   8422 s  19 of 19 items
    PASS  clocks        8422 s  19 of 19 items
    PASS  sdc           8424 s  29 of 29 items
    PASS  drc           8656 s  3 of 3 items
    PASS  levels           0 s  1 of 1 items
    PASS  goals            0 s  3 of 3 items
    PASS  record           0 s  16 of 16 items

With the release bars, coverage and mutants count the top's twelve design
runs alone. Of 30 mutants 29 were caught and mutant 9 survived, as in TS9;
of 20 in control logic, 20 were caught. A mutant of the new gate
(``rst_csr_n`` held low at its input) was drawn and caught by
``reset_core``. The bench runs took 77.5 s in all (68 s in TS9). Sign-off's
slack is +8.1 ps for setup at SS in func, from ``u_csr``'s ``field_mask``
to its ``clk_core`` copy, and +12.3 ps for hold at FF; the reset pins'
bound through the overlap gate has 116.4 ps of recovery slack at SS. The
IR drop is 1.08% on VDD and 1.07% on VSS, the power 228.8 mW at TT, and
coverage 99.8% of lines and 99.8% of branches. DRC ran on 410 windows with
no violation, and the record check found every figure within its tolerance
of TR1's. The mutant check was not run again alone (no TM run).


TE7 and TR2: the bound on the readies' fall
--------------------------------------------

TE7 (``signoff run signoff/lsc_top.toml --early build/lsc_top/placed.def -j
4 --out build/signoff/early_top``) ran the constraint checks on T28's
placement on the sources of commit 1c873e2, beside PS14 and TR2. It failed
in 17 minutes:

::

    FAIL  exceptions   2 of 3 items passed, 1022 s
          fail paths: 1 of 20 exceptions match no path in any mode:
          set_max_delay at constraints/lsc_top.sdc:260 from constraints/lsc_top.sdc:222

The bound was the one that 331cefc set on the readies' fall at an overlap.
With the test pins held, no timed path reaches the ready pins
(``overlap_readies.rst``). TR2 (``signoff run signoff/lsc_top.toml --only
bench,size,placement,routing,power,slack,constrained,exceptions --record -j
8 --out build/signoff/lsc_top_record``) was then stopped at 94 minutes,
with size, placement, bench, power, slack and routing passed, since its
exceptions check would have failed the same way and its figures would have
counted the bound. da1b3f7 sets the bound only with the test pins free, as
in the flow, so sign-off counts 19 exceptions again.


TS11: the top after the readies' mend
-------------------------------------

TS11 (``signoff run signoff/lsc_top.toml --record -j 12``) judges T28 with
the partition P14, in the work tree from commit d97fa0a, after PS14 on the
same sources. It ran without the release bars and with ``--record``, since
the record run TR2 had been stopped, and it took 7,543 s (2 h 6 min)
beside the rebuilds T29 and T30 and the own checks of H11. Its verdict was
``SIGNOFF FAIL lsc_top (not signed off): 28 passed; failed: exceptions``:

::

    FAIL  exceptions   1 of 3 items passed, 6830 s
          fail reasons: 2 of 24 exceptions have no reason (...): set_max_delay at
          constraints/lsc_top.sdc:275, set_false_path at constraints/lsc_top.sdc:302
          fail paths: 10 of 29 exceptions match no path in any mode: set_false_path at
          constraints/lsc_top.sdc:267, set_max_delay at constraints/lsc_top.sdc:274, ...

The constraints file changed during the run: commit da1b3f7, written
23 minutes after TS11 began, moved every line below the reset section by
six. The check then read exception sites of one version against the timing
of the other, so it counted 24 and 29 exceptions and found lines that hold
no exception. Every other check passed: setup +19.4 ps at SS and hold
+12.7 ps at FF (42 of 42 slack items), IR drop 1.32% on VDD and 1.24% on
VSS, 228.6 mW at TT, coverage 99.8% of lines and 99.8% of branches, 29 of
30 and 20 of 20 mutants caught (mutant 9 survives; its proofs were stopped
by the kernel), DRC clean on 410 windows, and the bench runs 83 s in all.
It wrote the top's figures to ``signoff.csv``, its exception count among
them (24). They were not committed, so the file keeps TR1's figures of
T27 until a run on the final constraints records T28's.

