Gaillardia-LSC releases
=======================

The register port's mends after release 1.1
-------------------------------------------

The design at commit da1b3f7 is release 1.1 with two mends of the register
port's handshake clear. The first (commits 487779d, 9fe7831 and caab5e3,
``runs/register_overlap.rst``) takes the clear from the reset pins. It had
come where delayed copies of the register and core resets met at a
``clk_csr`` edge, so a register reset that ended just before a core reset
lost an accepted transfer, one that fell soon after the restart kept what
the interface said was cleared, and after an overlap a response from
before could show once both resets had ended. A gate now takes both reset
pins, and its output clears the handshakes through one synchronizer that
asserts at once. The interface defines the overlap at the pins, the
fabric's reset after it (through the first ``clk_csr`` edge after both
pins rise) and a gap of 0.3 ns between opposite edges of the two pins. The
constraints bound each pin's path to that synchronizer to 200 ps.

The second (commits 331cefc, 1c873e2, 3482bde, d97fa0a and da1b3f7,
``runs/overlap_readies.rst``) holds the ready signals low while the clear
acts. After an overlap that ended while ``clk_csr`` was stopped, the
readies rose after the first edge of the restart while the clear still
acted at the second, so a write half or a read address taken there was
lost and never answered. The readies now fall at once when both pins are
low together, the one change of the port's outputs between clock edges,
and rise just after the second edge. That fall is untimed at sign-off, with
the fabric in reset. The top bench has a test for each case of both
mends, and each kind fails on the RTL before its mend.

The partition's netlist did not change, so the flow kept P14's layout. The
top is T28. A rebuild from the committed files in a clone (T30) gave T28's
layout again.

Verdicts
^^^^^^^^

These steps are those of ``make signoff``, run one by one in the work tree
(sources of commit 1c873e2 with the constraints of da1b3f7, whose
sign-off view equals d97fa0a's), not as one run from a clean checkout.

=====================  ======  ===========  ================================================
Step                   Run     Time         Verdict
=====================  ======  ===========  ================================================
partition layout       P14     —            netlist unchanged, P14's layout kept, its views
                                            written again one corner a session
top layout             T28     31.3 min     routed with no marker, ECO setup +5.8 ps
partition sign-off     PS14    36.5 min     SIGNOFF PASS with the release bars, 28 checks
early constraints      TE7     17.1 min     FAIL: exceptions, a bound that matches no path
                                            at sign-off; the constraints were mended
scan                   T28     2.5 min      pass: 5 chains of the partition, 14 of the top
utilization            T28     1.6 min      pass: utilization, floorplan and port buffers
reset                  T28     27 s         pass: four-state reset of both RTLs and the
                                            routed partition
equivalence            T28     2.0 min      pass: both levels' final netlists equivalent
                                            to their RTL
record                 TR2     stopped      stopped at 94 min on the mismatched bound,
                                            with 6 checks passed
top sign-off           TS11    2 h 6 min    28 checks pass; exceptions FAIL, on constraints
                                            that changed during the run
capture                T28     12.3 min     pass: all eight ports at SS and FF
constraint checks      TC1     —            not ended when this was written
flat timing            H11     14.2 min     flat timing passes; the clock report misses
                                            the clk_core insertion by 0.7 ps
hand-off               T28     14.2 min     both levels' views pass their check, and the
                                            top's agrees with flat timing within 2.2 ps
rebuild                T30     42.4 min     T28's final DEF, byte for byte, at da1b3f7
=====================  ======  ===========  ================================================

TS11 is a whole sign-off run with ``--record``, not with the release bars,
since the record run TR2 was stopped when the bound above had to go. TS12,
a whole run with the release bars on da1b3f7, was started after TS11 and
had not ended when this was written. ``runs/signoff.csv`` keeps TR1's
figures of T27, because TS11's exception count came from the mixed read.

Figures
^^^^^^^

================================  ===========================  ===============  ======
Figure                            Target                       Measured         Run
================================  ===========================  ===============  ======
top setup, SS                     0 or more                    +19.4 ps         TS11
top hold, worst corner            0 or more                    +12.7 ps (FF)    TS11
partition setup, SS               0 or more                    +18.5 ps         PS14
partition hold, worst corner      0 or more                    +1.7 ps (FF)     PS14
flat setup across the hierarchy   0 or more                    +19.2 ps (SS)    H11
flat hold across the hierarchy    0 or more                    +8.3 ps (FF)     H11
clk_core insertion, flat, SS      650 ps +/-3%                 670.2 ps (miss)  H11
clk_csr insertion, flat, SS       765 ps +/-3%                 765.1 ps         H11
clk_core skew across hierarchy    120 ps                       54.9 ps (SS)     H11
capture insertion, skew           120 ps, 25 ps                68.3, 4.7 ps     H11
lane mismatch                     +/-40 ps                     -18.5 ps (SS)    H11
static IR drop, top               1.5%                         1.32% (VDD)      TS11
power, workload at TT             no limit                     228.6 mW         TS11
mutants, top                      85% of 30, 70% of 20         96.7%, 100%      TS11
coverage, top                     90% lines and branches       99.8%, 99.8%     TS11
================================  ===========================  ===============  ======

Listed misses
^^^^^^^^^^^^^

None of sign-off's checks is open at either level. ``signoff/pending``
holds the open items of the project's own checks and benches. Against
release 1.1, the placed top's miss is now T28's, 65.2 ps on the comparator
mismatch flags of columns 1 and 6 (92.0 ps in T24), and the tree stage
mends it (+5.1 ps). The flat clk_core insertion is 0.7 ps over its window
(H11). The top's bench runs take 83 s together (77.5 s in TS10), over the
40 s that the bench check asks. The others are release
1.1's.

Known limitations
^^^^^^^^^^^^^^^^^

* The register fabric is reset with the block after an overlap of the two
  resets, through the first ``clk_csr`` edge after both pins rise, and an
  edge of ``rst_csr_n`` must be at least 0.3 ns from the opposite edge of
  ``rst_core_n``. Where the clear meets a handshake register inside its
  setup window, at the start of an overlap while ``clk_csr`` still runs,
  the register can go metastable at that edge, with the fabric in reset;
  the next edge clears it.
* The ready signals' fall at the start of an overlap is not timed at
  sign-off, since its timer does not follow a register's asynchronous clear
  to its output.
* The top was not signed off with the release bars after these mends, and
  the mutant check was not run again alone, so mutant 9's proofs were not
  tried on T28 (TM2 left them undecided on T25).
* The other known limitations of release 1.1 stand, but for the
  register port's power-up window, which the overlap rule now covers.

Release 1.1
-----------

Release 1.1 is the design at commit df7b86f. ``make signoff`` (every level
rebuilt from its RTL to GDS, sign-off at each level with the release bars,
then the project's own checks) ran from a clean checkout of that commit on
2026-12-27 and 2026-12-28, with nothing else on the machine, and took
3 h 9 min (run MS4). Later commits change only records (``runs/``),
documents (``doc/``), the README and three rows of ``signoff/pending``
(the clk_core insertion's row, which MS4's clock report passed, taken out,
and MS4's figures in two others), so that
``git diff --stat df7b86f -- .ci Makefile constraints designs flow mk
model rtl scripts tb tests tools`` lists no file.

What changed since 1.0
^^^^^^^^^^^^^^^^^^^^^^

Three defects of release 1.0 are mended (commits 4662a89 to e1629e4):

* The register reset keeps the register port's accepted transfers, and
  reaches the port's readies, responses and handshakes only through two
  synchronizers on ``clk_csr``, so that they change only on ``clk_csr``
  edges. The handshakes are cleared only when the register reset overlaps
  a core reset, as at power-up. The host reset, the host streams' AXI
  reset, stays asynchronous in assertion and clears them at once.
* The reset paths to the outputs are timed under the resets' bound; no
  false path cuts them.
* The idle pattern has lane 4 low on both edges of every beat, so that a
  slip of whole beats or of one clock edge gives a framing error.

The port block hit of register reads is decoded with the address, which
T22's placed setup asked for. The top's ECO stage takes a trial stage of
its clock insertion trim out again by hand, since the resizer kept one
behind the clock port (commit df7b86f). The layouts were built again: the
partition in P14 and the top in T25.

The rebuild gave the layouts that the runs before it had made. The
partition's final DEF and its three timing views equal those of run P14
byte for byte, and the top's final DEF equals that of run T25.

Verdicts
^^^^^^^^

=====================  ======  ===========  ================================================
Step                   Run     Time         Verdict
=====================  ======  ===========  ================================================
partition layout       P14     4.3 min      final DEF and timing views equal to P14's
partition sign-off     PS12    34.2 min     SIGNOFF PASS with the release bars, 28 checks
top layout             T25     29.6 min     final DEF equal to T25's
scan                   MS4     2.2 min      pass: 5 chains of the partition, 14 of the top
utilization            MS4     1.6 min      pass: utilization, floorplan and port buffers
reset                  MS4     7 s          pass: four-state reset of both RTLs and the
                                            routed partition
equivalence            MS4     2.1 min      pass: both levels' final netlists equivalent
                                            to their RTL
top sign-off           TS9     1 h 54 min   SIGNOFF PASS with the release bars, 30 checks
capture                MS4     8.3 min      pass: all eight ports at SS and FF
flat timing            H9      9.4 min      pass: flat timing and the clock report
mutant proofs          TM2     17.3 min     mutants pass alone on 6 cores: 29 of 30 and 20
                                            of 20; mutant 9 undecided by its proofs
=====================  ======  ===========  ================================================

PS12 ran beside the top's layout and the four own checks after it, so
their times overlap. The top's sign-off ran alone on 12 cores. The kernel
stopped its mutant check's two proof models there, which changes no
verdict; the last step runs that check once more alone on 6 cores, so that
the proofs of its survivor keep their memory (``runs/signoff_top.rst``).

Figures
^^^^^^^

================================  ===========================  ===============  ======
Figure                            Target                       Measured         Run
================================  ===========================  ===============  ======
clk_core period                   740.7 ps (1.35 GHz)          met              TS9
top setup, SS                     0 or more                    +31.8 ps         TS9
top hold, worst corner            0 or more                    +12.9 ps (FF)    TS9
partition setup, SS               0 or more                    +18.5 ps         PS12
partition hold, worst corner      0 or more                    +1.7 ps (FF)     PS12
flat setup across the hierarchy   0 or more                    +31.6 ps (SS)    H9
flat hold across the hierarchy    0 or more                    +8.3 ps (FF)     H9
clk_core insertion, flat, SS      650 ps +/-3%                 653.4 ps         H9
clk_csr insertion, flat, SS       765 ps +/-3%                 774.0 ps         H9
clk_core skew across hierarchy    120 ps                       64.7 ps (SS)     H9
capture insertion, skew           120 ps, 25 ps                68.3, 4.7 ps     H9
lane mismatch                     +/-40 ps                     -18.5 ps (SS)    H9
static IR drop, top               1.5%                         1.08% (VDD)      TS9
static IR drop, both levels       2%                           1.49% (VDD)      PS12, TS9
power, workload at TT             no limit                     228.8 mW         TS9
die                               2.09 to 2.31:1               658.8 x 299.7    T25
mutants, top                      85% of 30, 70% of 20         96.7%, 100%      TS9
mutants, partition                85% of 30, 70% of 20         100%, 95%        PS12
coverage, top                     90% lines and branches       99.8%, 99.8%     TS9
coverage, partition               90% lines and branches       100%, 100%       PS12
================================  ===========================  ===============  ======

With the release bars, coverage and mutants count only the bench that a
level's design description names: the top's twelve runs, and the
partition's own bench.

Listed misses
^^^^^^^^^^^^^

None of sign-off's checks is open at either level. ``signoff/pending``
holds the open items of the project's own checks and benches, each with
its figure and cause:

* the placed top, before its clock tree, misses setup by 92.0 ps (T24,
  whose placement T25 keeps), past the 5% of the period that it is held
  to, on port 7's scan exit through a chain of small buffers. The tree
  stage's repair mends it (+21.8 ps).
* mutant 93 of the partition (``wr_side_held`` held at 0 in the rx FIFO's
  ``wr_ready``) survives. It changes only the window's record while
  ``win_valid`` is low, which no rule defines.
* mutant 9 of the top (``u_column6.bank_rst_n`` held at 1) survives. The
  bank is also cleared through ``bank_clear`` from the same reset, so it is
  likely equivalent, but unproven: alone on the machine (TM2, as TM1)
  its proofs ran and reached no verdict.
* of the counters, only ``REF_DISCARDS`` reaches its saturation in a run of
  reasonable length.
* the routed partition's ``scan_out`` stays unknown after reset in the
  four-state run, since each chain ends on a data flop without reset. The
  interface makes chain outputs don't-care in functional mode.
* the top's twelve bench runs take 68 s together in sign-off's measure
  (TS9), over the 40 s that its bench check asks.

Known limitations
^^^^^^^^^^^^^^^^^

* The register port's readies are undefined until the second ``clk_csr``
  edge after power-up, and its responses until the third. The interface
  and the integration notes ask that the register fabric stay in reset
  until ``rst_csr_n`` rises at power-up.
* Sign-off's DRC ran its deck on 410 of the top's 2,046 windows.
* Power and IR drop are estimates. Activity comes from a run without cell
  delays, so glitch power is left out, and the SRAMs count only with what
  their Liberty states. The IR drop is static, with ideal supplies on the
  pin shapes.
* CI takes about 72 minutes (4,304 s for commit cf666c8), against the
  statement's aim of 30 minutes.

Before release 1.1
^^^^^^^^^^^^^^^^^^

Release 1.1 was planned, before the RTL changed, as the layouts of release
1.0 signed off with the release bars. With ``--release`` only the bench that
a level's design description names counts for coverage and mutants. Its
commits changed the benches, the design descriptions, the sign-off
configurations, ``make signoff`` and CI, and they stand:

* **The top's design bench** catches 29 of 30 mutants and 20 of 20 in
  control logic by itself (run BT1), where release 1.0's twelve runs caught
  80.0% of 30. A run of the top bench may play further sequences after its
  test (``+then=``), each with its own checks and messages. The five runs
  that were an extra bench are now sequences of the twelve design runs.
* **The partition's design bench** is its own bench, at its own pins, with
  the top bench as its extra bench (the specification's section
  Verification gives the reason). It gained a ``workload`` run, one-bit PC
  differences in ``compress`` and an overflow on every core in
  ``occupancy``. By itself it catches 30 of 30 and 19 of 20 (BP2), and
  covers 100% of lines and branches. Its power (20.125 mW) and throughput
  figure (99.9 M records/s at its pins) now come from its own ``workload``
  (RP1).
* **make signoff** judges both levels with ``--release``. The partition's
  sign-off runs beside the top's layout and the own checks that need only
  the layouts. The top's sign-off runs alone on 12 cores, then capture and
  flat timing, then the top's mutant check once more alone on 6 cores, so
  that its two proofs of survivors have their memory (see MS3 below).
* **CI** runs the partition's scan runs and the early constraint runs beside
  the top's routing. It passed all 17 steps in 47 min 26 s on a machine
  shared with MS2.

``make signoff`` from a clean checkout of commit 6126c85 (run MS2) gave:

=====================  ======  ===========  ================================================
Step                   Run     Time         Verdict
=====================  ======  ===========  ================================================
partition layout       P13     3.4 min      final DEF and timing views equal to P13's
partition sign-off     PS7     30.2 min     SIGNOFF PASS with the release bars, 28 checks
top layout             T21     33.5 min     final DEF equal to T21's
scan                   MS2     12.1 min     pass
utilization            MS2     1.3 min      pass
reset                  MS2     5 s          pass
equivalence            MS2     1.7 min      pass
top sign-off           TS5     2 h 8 min    26 checks passed, gatesim failed; stopped
                                            before DRC, mutants and routing had ended
capture, flat timing   —       not run      they follow the top's sign-off
=====================  ======  ===========  ================================================

PS7 ran beside the top's layout and the four own checks, so their times
overlap. TS5's gatesim check failed ``test=link_start,then=idle_core``
from its second random start state, on both netlists. Port 7 is the port
whose rx clock stays stopped from power-up, and it sent records that were
never sent. The cause is the simulation's model of an asynchronous clear
that is low from time zero, with no edge to act on. Silicon holds such a
flop cleared. The bench's power-up now gives that clear a falling edge.
``runs/bench_release.rst`` gives the cause, the probe and the checks of
the fix.

``make signoff`` from a clean checkout of commit 74aceea, with the mended
bench (run MS3), then gave:

=====================  ======  ===========  ================================================
Step                   Run     Time         Verdict
=====================  ======  ===========  ================================================
partition layout       P13     4.4 min      final DEF and timing views equal to P13's
partition sign-off     PS8     35.9 min     SIGNOFF PASS with the release bars, 28 checks
top layout             T21     32.7 min     final DEF equal to T21's
scan                   MS3     13.8 min     pass
utilization            MS3     1.6 min      pass
reset                  MS3     6 s          pass
equivalence            MS3     2.2 min      pass
top sign-off           TS6     2 h 50 min   25 checks passed, gatesim among them, none
                                            failed; stopped with DRC at 66 of 410
                                            windows and mutants at 8 of 50
capture, flat timing   —       not run      they follow the top's sign-off
=====================  ======  ===========  ================================================

The mended bench passed gate simulation in TS6: every run, from all ones
and three random starts, on both netlists. TS6 was stopped for its pace.
On 4 cores each DRC window is one single-threaded deck run of 131 to
2,143 s, and the 344 windows left needed 5 to 8 hours more, so the step
would have ended 9 to 12 hours after MS3 began, beyond a working session,
which ends every run. The 4 cores had been chosen so that the mutant
check's two proof models (about 20 GB each) keep their memory; in TS6
they did, with the machine 0.6 GB short of its 48.3 GB. The same step on
12 cores (run TJ12, on MS3's build) had passed 20 checks and failed none
after one hour, gate simulation (3,039 s) and mutants (3,214 s) among
them, and ran its DRC windows at about 3.6 a minute, where TS6 ran about
0.5. It was stopped at 1 h 40 min, with 21 checks passed, none failed and
DRC at 223 of 410 windows, a pace at which the step ends in about 2 h
35 min. The kernel stopped both proof
models there, as they stopped one or both at 6 cores (J6, TS4), and
sign-off's own process went on. ``make signoff`` now runs the top's sign-off on 12
cores and then its mutant check alone on 6, where both proofs keep their
memory (TM1).

The top's twelve runs take 48 s together in sign-off's measure (TS5; 60 s
in TS6, and 85 s in TJ12 with 12 cores busy), over the 40 s that its bench
check asks. Each run takes at most 8 s.

Release 1.0
-----------

Release 1.0 is the design at commit 57069e6. ``make signoff`` (every level
rebuilt from its RTL to GDS, sign-off at each level, then the project's own
checks) ran from a clean checkout of that commit on 2026-12-26, with
nothing else on the machine but the partition's release-bar run PR1 in its
first hour, and took 4 h 28 min (run MS1). Later commits change only records
(``runs/``), documents (``doc/``) and the README, so that
``git diff --stat 57069e6 -- .ci Makefile constraints designs flow mk
model rtl scripts signoff tb tests tools`` lists no file.

The rebuild gave the layouts that the runs before it had made. The
partition's final DEF and its three timing views equal those of run P13
byte for byte, and the top's final DEF equals that of run T21. The hand-off
views (``make handoff``, ``runs/handoff.rst``) were written from those
layouts.

Verdicts
^^^^^^^^

=====================  ======  ===========  ================================================
Step                   Run     Time         Verdict
=====================  ======  ===========  ================================================
partition layout       P13     3.5 min      final DEF and timing views equal to P13's
partition sign-off     PS6     31.5 min     SIGNOFF PASS, 28 checks
top layout             T21     31.4 min     final DEF equal to T21's
top sign-off           TS4     2 h 47 min   SIGNOFF PASS, 30 checks
capture                MS1     7.9 min      pass: all eight ports at SS and FF, as H6
scan                   MS1     12.3 min     pass: 5 chains of the partition, 14 of the top
flat timing            MS1     9.8 min      pass: the figures of H6, clock report alike
utilization            MS1     1.6 min      pass: utilization, floorplan and port buffers
reset                  MS1     6 s          pass: four-state reset of both RTLs and the
                                            routed partition
equivalence            MS1     2.1 min      pass: both levels' final netlists equivalent
                                            to their RTL
=====================  ======  ===========  ================================================

The partition was also judged with the release bars (``signoff run
signoff/lsc_port.toml --release``, run PR1), and passed all 28 checks. At a
release only the bench that ``designs/`` names for a level counts for
coverage and mutants, and for both levels that is the top bench. The
partition then covers 99.5% of its lines and 98.5% of its branches and
catches 100% of 30 mutants and 75% of 20 in control logic, against bars of
90%, 85% and 70%.

Figures
^^^^^^^

================================  ===========================  ===============  ======
Figure                            Target                       Measured         Run
================================  ===========================  ===============  ======
clk_core period                   740.7 ps (1.35 GHz)          met              TS4
top setup, SS                     0 or more                    +19.1 ps         TS4
top hold, worst corner            0 or more                    +12.3 ps (FF)    TS4
partition setup, SS               0 or more                    +11.5 ps         PS6
partition hold, worst corner      0 or more                    +5.2 ps          PS6
flat hold across the hierarchy    0 or more                    +6.8 ps (FF)     H6
clk_core insertion, flat, SS      650 ps +/-3%                 666.9 ps         H6
clk_csr insertion, flat, SS       765 ps +/-3%                 762.5 ps         H6
clk_core skew across hierarchy    120 ps                       51.4 ps (SS)     H6
capture insertion, skew           120 ps, 25 ps                68.2, 3.9 ps     H6
lane mismatch                     +/-40 ps                     -18.5 ps (SS)    H6
static IR drop, both levels       2%                           1.49% (VDD)      PS6, TS4
power, workload at TT             no limit                     228.1 mW         TS4
die                               2.09 to 2.31:1               658.8 x 300.24   T21
mutants, top                      85% of 30, 70% of 20         96.7%, 100%      TS4
coverage, top                     90% lines and branches       99.8%, 99.8%     TS4
================================  ===========================  ===============  ======

Listed misses
^^^^^^^^^^^^^

None of sign-off's checks is open at either level. ``signoff/pending``
holds the open items of the project's own checks and benches, each with
its figure and cause:

* the placed top, before its clock tree, misses setup by 8.6 ps (T19, MS1),
  inside the 5% of the period that it is held to. The tree stage's repair
  mends it.
* mutant 93 of the partition (``wr_side_held`` held at 0 in the rx FIFO's
  ``wr_ready``) survives both benches. It changes only the window's record
  while ``win_valid`` is low, which no rule defines.
* mutant 9 of the top (``u_column6.bank_rst_n`` held at 1) survives. The
  bank is also cleared through ``bank_clear`` from the same reset, so it is
  likely equivalent, but unproven. In TS4 the kernel stopped sign-off's
  proof for lack of memory while PR1 shared the machine. Alone on the
  machine (run TM1) the proof ran but reached no verdict within its CPU
  limit.
* of the counters, only ``REF_DISCARDS`` reaches its saturation in a run of
  reasonable length. ``REC_DROPS``, ``TRACE_DROPS`` and ``MISMATCHES`` need
  655 us of traffic and ``COMPARES`` wraps only after 2^32 compares.
* the routed partition's ``scan_out`` stays unknown after reset in the
  four-state run, since each chain ends on a data flop without reset. The
  interface makes chain outputs don't-care in functional mode.

Known limitations
^^^^^^^^^^^^^^^^^

* With the release bars the top's mutant check counts only the design's
  twelve bench runs, which catch 80.0% of 30 mutants (bar 85%). Five
  mutants are caught only by the runs listed as an extra bench
  (``link_start``, ``discards``, ``log_lost``, ``queue_slots`` and
  ``slow_core``). A top run with ``--release`` would fail, and none was
  made.
* Four control mutants of the partition (97, 98, 107 and 108) are caught
  only by the partition bench, which counts in sign-off runs but not at a
  release (``runs/mutants_port_release.rst``).
* The flat ``clk_core`` insertion is 2.6 ps inside its tolerance. The
  ECO stage measures on the flow's extraction, which reads 6.5 ps short of
  sign-off's, and trims in whole buffer stages of about 24 ps.
* Sign-off's DRC ran its deck on 410 of the top's 2,046 windows and 36 of
  the partition's 98. Its equivalence of the partition rests, for 1,289 of
  29,205 compare points, on 20,000 random cycles rather than a proof.
* Power and IR drop are estimates. Activity comes from a run without cell
  delays, so glitch power is left out, and the SRAMs count only with what
  their Liberty states. The IR drop is static, with ideal supplies on the
  pin shapes.
* CI takes about an hour (61 min 27 s on a loaded machine for 00c2710),
  against the statement's aim of 30 minutes.
