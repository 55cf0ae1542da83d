CI run from a clean checkout
============================

Runs P7 and T9 are one whole CI run (``bash .ci/run``) on a fresh clone of
commit 2ed191c, with an empty home folder and an empty ``build/``, on this
machine kind. It took 27 minutes 48 seconds and passed all eight steps:

==============  ============================================================  ========
Step            What it runs                                                  Time
==============  ============================================================  ========
function        sign-off's lock, design and bench at both levels              312 s
mutants         sign-off's mutants of the partition                           352 s
port_bench      the partition bench in the four-state simulator               5 s
model_selftest  the reference model's self-checks and cases                   3 s
flow            both levels from RTL through placement, 8 threads             200 s
early           sign-off's early checks on both placed DEFs                   775 s
floorplan       floorplan rules at both levels and the faulty case            20 s
slack           placed slack by mode against the open items, faulty case      1 s
==============  ============================================================  ========

Placed timing at SS with 5% derates (WNS, TNS, hold WNS, in ps):

======  ======  =========  ======  ======
Run     Mode    WNS        TNS     Hold
======  ======  =========  ======  ======
P7      func    +51.2      0       +7.3
P7      shift   +1521.0    0       +6.9
T9      func    +34.4      0       +19.5
T9      shift   +1061.1    0       +8.1
======  ======  =========  ======  ======

Both levels have no unconstrained endpoint in either mode, and both early
sign-off runs end SIGNOFF PARTIAL, the best verdict they can give. The top's
SLVT share is 17.9% of its cells, the partition's 2.5%. The top's own logic
synthesized to 91,338 cells with 42,901 registers, the partition to 31,598
with 9,584. The early step is the longest, most of it the top's timing
checks in every mode and corner.

Not run here: the mutants of the top (see the open items), clock trees,
routing and every check that needs them.

Later CI runs
-------------

Two more runs from clean checkouts followed, each with the steps added since:

=========  ========  ====================================================  ===========
Commit     Steps     Added                                                 Time
=========  ========  ====================================================  ===========
42599bb    9 of 9    the partition's clock trees, routing and capture       29 min 21 s
                     check (run P10's stages)
d0815f7    10 of 10  the scan shift of the routed partition                 27 min 2 s
=========  ========  ====================================================  ===========

In the last of them the longest steps were the early sign-off runs (712 s),
the function checks (291 s) and the partition's mutants (280 s).

Both levels routed
------------------

From commit e1f1077 on, CI runs two groups side by side: the function
checks on 4 cores, and the layout on 8 through both levels' detailed
routing and GDS. Then come scan shift at both levels, equivalence, the
four-state reset run, the early sign-off, the floorplan rules, placed and
routed slack against the pending list, and the hierarchy reports' faulty
cases. Runs from clean checkouts, with an empty home folder and an empty
``build/``:

=========  ========  ================================================  ===========
Commit     Steps     Result                                            Time
=========  ========  ================================================  ===========
4d69329    14 of 15  placed slack failed on the top (column 0's        44 min 38 s
                     reset fanout, mended by the tree stage's repair;
                     now in the pending list)
203af37    15 of 15  every step passed                                 45 min 37 s
f13d98b    15 of 15  every step passed, with the top's ECO stage and   57 min 13 s
                     the port-buffer check
=========  ========  ================================================  ===========

In the run of 203af37 the longest steps were the top's clock trees,
routing and final GDS (1,303 s), the function checks with coverage
(1,054 s, beside the layout), the early sign-off runs (690 s), the
partition's mutants (629 s, beside the layout) and the flow through the
top's placement with the partition routed (330 s). The routed layouts of
both levels came out the same as runs P11 and T16.

The run of f13d98b shared the machine with two sign-off runs and a flat
timing session (a load of about 24 on 15 cores). Its longest steps were the
top's clock trees, routing, ECO and final GDS (1,845 s), the function checks
with coverage (1,445 s, beside the layout), the early sign-off runs (677 s)
and the flow through the top's placement (613 s). The commits after it
change the top bench and add its two runs, records and pending rows; the
function group (``make signoff-ci``, the partition's mutants, its bench and
the model's self-checks) was run again on them alone, from a clean
checkout of a3a768b: ``make signoff-ci`` passed in 1,155 s, the
partition's mutants in 524 s, its four-state bench and the model's
self-checks in seconds, and the new
runs ``queue_slots`` and ``slow_core`` pass in Verilator and in the
four-state simulator.

Commit ab2fc79 adds the divider's buffer to the ECO stage, which the run of
f13d98b did not yet have. T17 is that stage's layout, made by ``make
route-top`` from the same script, and the layout group's later steps ran on
it (not from a clean checkout): ``make scan-top check-scan-top-bad`` (143 s),
``make equivalence check-equivalence-bad`` (159 s), ``make check-slack
check-slack-routed``, ``make check-floorplan check-port-buffers`` and ``make
check-hierarchy-bad``, all passing.

Run of 00c2710 (the 2.2:1 outline)
----------------------------------

A clean checkout of commit 00c2710, run as CI runs it (``.ci/run`` with an
empty home), passed all 17 steps in 61 min 27 s, on a machine that also ran
a sign-off run of the top's timing checks (TE6). The layout group builds
both levels of the 2.2:1 outline from RTL and runs its steps one after the
other; the function group, beside it, now adds ``make bench-sizes``
(242 s) and the counter-limit run (95 s). The longest steps were the top's
clock trees, routing, ECO and final GDS (1,416 s), the early sign-off runs
(857 s), the partition's scan shift with its three faulty cases (815 s),
the partition's mutants (520 s) and the function checks (397 s). The top's
scan shift took 188 s and equivalence 133 s.

Two earlier dry runs of this session failed and were mended. In the first,
the partition's checks ran beside the top's layout, and the two make runs
renewed the partition's stage keys at once, so the top's run took them for
changed inputs; the layout steps run one after the other again. In the
second (b57f27a, 16 of 17 in 59 min), the port-buffer check took the ECO
stage's new buffers on host ports for stray trace-pin buffers; it now
counts only the rx pins' buffers as its own. The commits after 00c2710
change records, documents and the README only.

Run of 6126c85 (release 1.1)
----------------------------

A clean checkout of commit 6126c85, run as CI runs it (``.ci/run`` with an
empty home), passed all 17 steps in 47 min 26 s. The machine also ran the
first 47 minutes of ``make signoff`` of the same commit (MS2: the
partition's layout and sign-off and the top's layout), so every step ran
slower than it would alone.

The layout group now runs three steps side by side once the partition is
routed: the top's routing (2,074 s), the partition's scan shift with its
faulty cases (1,482 s) and the early sign-off runs on 2 cores each
(2,154 s). Neither of the two side steps reaches a stage key. The scan
step takes the routed partition as made (``make -o
build/lsc_port/final.done``), and the early runs read the placed layouts
and the partition's views, which exist by then. The top's final DEF
equals T21's.

=================  ==========  =======================================
Step               Time (s)    Group
=================  ==========  =======================================
flow               287         layout
route_port         0           layout (routed in ``flow``)
reset              5           layout
route_top          2,074       layout, beside scan_port and early
scan_port          1,482       layout, beside route_top
early              2,154       layout, beside route_top
scan_top           188         layout
equivalence        175         layout
floorplan          36          layout
slack, hierarchy   1           layout
function           372         function
mutants            501         function
port_bench         4           function
model_selftest     2           function
bench_sizes        393         function
counter_limits     143         function
=================  ==========  =======================================

The floor is the layout's chain: ``flow``, then the longest of the three
side-by-side steps, then the steps that need the routed top (about 400 s).
On a machine shared with MS2 that came to 47 minutes. In the run of
00c2710 the top's routing took 1,416 s and the early runs 857 s on all
cores. The aim of 30 minutes is not met.

CI of 74aceea: failed for lack of disk space
--------------------------------------------

CI of commit 74aceea failed after 302 s. Its steps stopped on ``No space
left on device``: the top's compile for the bench and coverage checks (a
precompiled header), the partition's fast parasitics, a stage key and
the mutant check's own trace. The disk that CI's checkout shares held
about 130 GB of earlier runs' build folders under ``/var/cache``, kept
outside the repository. No step failed on its own check. Those folders
were removed (95 GB free after) before the next landing. The commit's
files were not changed for this.
