Runs
====

Every run of the flow that decided something is listed here, with a record
of its own where one was written. Timing is at SS (0.63 V, 100 C) with the
constraints' 5% derates, with ideal clocks, after detailed placement and
with placement parasitics. Overflow and router DRC count only once a run
reaches global and detailed routing, so the placement runs show none. Area
is the standard-cell area after placement, without macros. From P8 on,
rows after the clock trees have propagated clocks, with global-route
estimates at global route and extracted parasitics once routed, and their
area counts the trees and repairs but no filler cells. From T6 on,
the top's misses are nearly all scan links (see ``scan_stitch.rst``); its
functional paths are given there. From T10 on, the top's setup misses are
four scan exits bounded by a fixed delay and its hold miss one scan link
(see ``top_route.rst``).

Partition (lsc_port)
--------------------

=====  ===========================  ==================  ========  ========  ========  ========  ===  ==========  ====================================
Run    Change                       Stage               WNS (ps)  TNS (ps)  Hold      Overflow  DRC  Area (um2)  Record
=====  ===========================  ==================  ========  ========  ========  ========  ===  ==========  ====================================
—      CORES 8 to 10, synthesis     synthesis           —         —         —         —         —    4,879       ``synth_cores_trial.rst``
P1     first placement              placement           -6.6      -7.8      47.2      —         —    5,737       ``port_placement_vt.rst``
P2     LVT synthesis                placement           33.2      0.0       19.6      —         —    5,741       ``port_placement_vt.rst``
P3     nine cores, constraints      placement           42.3      0.0       18.5      —         —    6,166       ``port_placement_vt.rst``
P4     RVT barred in placement      placement           50.3      0.0       11.1      —         —    5,899       ``port_placement_vt.rst``
P5     scan chains stitched         placement           50.3      0.0       11.0      —         —    5,899       ``scan_stitch.rst``
P6     mode reports, func mode      placement           51.1      0.0       11.1      —         —    5,887       ``mode_timing.rst``
P7     CI run, clean checkout       placement           51.2      0.0       7.3       —         —    5,887       ``ci_clean_run.rst``
P8     clock trees, routing         routed              11.0      0.0       8.2       0         0    6,139       ``port_route.rst``
P9     repair at SS and FF          clock trees         -16.0     -16.0     24.0      —         —    6,178       ``port_route.rst``
P9     repair at SS and FF          global route        -4.3      -4.3      27.2      0         —    6,253       ``port_route.rst``
P9     repair at SS and FF          routed              22.5      0.0       27.6      0         0    6,253       ``port_route.rst``
P10    scan exit buffers            routed              22.9      0.0       27.4      0         0    6,236       ``port_route.rst``
P11    names Verilog accepts        routed              22.9      0.0       27.4      0         0    6,236       ``signoff_port.rst``
P12    65.232 um wide, 2.2:1 top    placement           49.4      0.0       7.4       —         —    5,893       ``top_route.rst``
P12    65.232 um wide, 2.2:1 top    routed              11.7      0.0       15.2      0         0    6,303       ``top_route.rst``
P13    lanes asynchronous in shift  routed              11.7      0.0       15.2      0         0    6,303       ``top_route.rst``
P14    idle pattern, lane 4 low     routed              19.6      0.0       9.2       0         0    6,275       ``signoff_port.rst``
=====  ===========================  ==================  ========  ========  ========  ========  ===  ==========  ====================================

Top (lsc_top)
-------------

=====  ===========================  ==================  ========  ========  ========  ========  ===  ==========  ====================================
Run    Change                       Stage               WNS (ps)  TNS (ps)  Hold      Overflow  DRC  Area (um2)  Record
=====  ===========================  ==================  ========  ========  ========  ========  ===  ==========  ====================================
T0     first floorplan              grid, failed        —         —         —         —         —    —           ``top_first_placement.rst``
T1     SRAM grid straps             placement, failed   —         —         —         —         —    —           ``top_first_placement.rst``
T2     SRAMs on the host side       placement           -85.3     -6,296.5  9.7       —         —    25,124      ``top_first_placement.rst``
T3     RTL update                   placement           -171.1    -857.3    10.1      —         —    25,203      ``top_first_placement.rst``
T4     lanes unbuffered, strip      placement           -551.6    -4,981.0  14.9      —         —    24,958      ``top_first_placement.rst``
T5     RVT barred, RTL update       placement           -80.7     -810.7    14.3      —         —    24,083      ``top_first_placement.rst``
T6     partition chains, RTL        placement           -238.7    -1,645.9  12.6      —         —    24,088      ``scan_stitch.rst``
T7     top chains stitched          placement           -573.4    -3,254.5  20.0      —         —    24,068      ``scan_stitch.rst``
T8     mode reports, func mode      placement           14.6      0.0       22.4      —         —    24,295      ``mode_timing.rst``
T9     CI run, clean checkout       placement           34.4      0.0       19.5      —         —    24,335      ``ci_clean_run.rst``
T10    clock trees, hold margin 10  clock trees         -566.9    -1,963.3  -371.1    —         —    27,024      ``top_route.rst``
T10    clock trees, hold margin 10  global route        -328.0    -3,729.0  -360.3    341       —    30,528      ``top_route.rst``
T11    hold margin 0                clock trees         -566.9    -1,963.3  -371.1    —         —    27,024      ``top_route.rst``
T11    hold margin 0                global route        -323.3    -1,263.6  -357.9    352       —    28,042      ``top_route.rst``
T12    routed views, leaf order     global route        -77.6     -362.1    -338.8    31        —    26,638      ``top_route.rst``
T13    leaves dealt across chains   clock trees         2.6       0.0       -272.3    —         —    —           ``top_route.rst``
T14c   phase copy, M2 reserve 15%   global route        20.1      0.0       21.8      0         —    26,053      ``top_route.rst``
T15    partitions on M5 tracks      routed              3.9       0.0       16.0      0         0    26,482      ``top_route.rst``
T16    rx clock root buffer out     routed              15.9      0.0       17.1      0         0    26,453      ``top_route.rst``
T17a   insertion aimed higher       global route        27.1      0.0       15.2      1         —    —           ``top_route.rst``
T17a   insertion aimed higher       routed, failed      —         —         —         —         23   —           ``top_route.rst``
T17    ECO: hold in both modes      routed              13.8      0.0       28.0      0         0    26,592      ``top_route.rst``
T18    outline 2.2:1, port buffers  placement           -125.9    -323.7    20.2      —         —    24,254      ``top_route.rst``
T18    outline 2.2:1, port buffers  routed              8.0       0.0       11.0      0         0    26,746      ``top_route.rst``
T18    outline 2.2:1, port buffers  ECO, failed         —         —         —         —         1    —           ``top_route.rst``
T19    CSR select, tree wires 60um  placement           -8.6      -11.9     24.4      —         —    24,231      ``top_route.rst``
T19    CSR select, tree wires 60um  routed, ECO         7.8       0.0       31.0      0         0    26,465      ``top_route.rst``
T20    ECO: divider buffer halfway  routed, ECO         7.9       0.0       31.0      0         0    26,454      ``top_route.rst``
T21    ECO: host port buffers       routed, ECO         7.0       0.0       31.0      0         0    26,460      ``top_route.rst``
T22    register reset mends         placement           -442.3    -1,403.8  21.5      —         —    —           ``top_route.rst``
T22    register reset mends         clock trees         11.2      0.0       12.4      —         —    25,315      ``top_route.rst``
T22    register reset mends         global route, fail  —         —         —         3         —    —           ``top_route.rst``
T23    port hit with the address    placement           -210.5    -545.9    24.0      —         —    —           ``top_route.rst``
T23    port hit with the address    clock trees         1.6       0.0       14.7      —         —    26,759      ``top_route.rst``
T23    port hit with the address    global route        17.5      0.0       16.3      1         —    —           ``top_route.rst``
T23    port hit with the address    routed, ECO         6.3       0.0       24.9      0         0    26,844      ``top_route.rst``
T24    host reset immediate again   placement           -92.0     -213.4    23.0      —         —    24,064      ``top_route.rst``
T24    host reset immediate again   clock trees         21.8      0.0       8.7       —         —    25,379      ``top_route.rst``
T24    host reset immediate again   global route        15.1      0.0       24.2      0         —    26,037      ``top_route.rst``
T24    host reset immediate again   routed, ECO         27.0      0.0       29.1      0         0    26,130      ``top_route.rst``
T25    trial clock stage removed    routed, ECO         27.1      0.0       29.1      0         0    26,130      ``top_route.rst``
T26    overlap clear, two stages    routed, failed      —         —         —         0         8    —           ``register_overlap.rst``
T27    overlap clear at the pins    placement           -55.4     -907.5    23.0      —         —    24,253      ``register_overlap.rst``
T27    overlap clear at the pins    clock trees         6.5       0.0       8.7       —         —    25,468      ``register_overlap.rst``
T27    overlap clear at the pins    global route        26.9      0.0       14.8      0         —    26,311      ``register_overlap.rst``
T27    overlap clear at the pins    routed, ECO         5.2       0.0       27.4      0         0    26,409      ``register_overlap.rst``
T28    readies held in the clear    placement           -65.2     -171.6    20.9      —         —    24,198      ``overlap_readies.rst``
T28    readies held in the clear    clock trees         5.1       0.0       12.4      —         —    25,286      ``overlap_readies.rst``
T28    readies held in the clear    global route        24.0      0.0       23.8      2         —    25,933      ``overlap_readies.rst``
T28    readies held in the clear    routed, ECO         5.8       0.0       32.4      0         0    26,019      ``overlap_readies.rst``
T29    flow without the bound       placement           -110.5    -306.5    22.2      —         —    24,202      ``overlap_readies.rst``
T29    flow without the bound       global route, fail  —         —         —         —         —    —           ``overlap_readies.rst``
T30    rebuild of T28, da1b3f7      routed, ECO         5.8       0.0       32.4      0         0    26,019      ``overlap_readies.rst``
=====  ===========================  ==================  ========  ========  ========  ========  ===  ==========  ====================================

Sign-off runs
-------------

Whole runs of the ``signoff`` command, recorded in ``signoff_port.rst``
and ``signoff_top.rst``, with their figures in ``signoff.csv``, which
``signoff run --record`` writes (PS5's and TS3's, with the partition's
bench figure and power from RP1).

=====  =====  ======================================  ==================================================
Run    Level  Layout                                  Verdict
=====  =====  ======================================  ==================================================
PS1    port   P10                                     FAIL: the written-back netlist unreadable
PS2    port   P11                                     FAIL: crossings (one signal without an entry)
PS3    port   P11                                     PASS
PS4    port   P11 streamed again                      PASS
TS1    top    T16, partition views of P11             see ``signoff_top.rst``
TS2    top    T16, partition views of P11             FAIL: stale pending rows, levels; open: port buffers, hold, divider slew, mutants
PS5    port   P13                                     PASS
TS3    top    T20, partition views of P13             FAIL: the mutants' pending row alone; open: one port buffer (s_axil_wvalid)
TE6    top    T21 (--only electrical, slack, ...)     electrical, slack, parasitics, lvs, levels PASS; goals no verdict (partial run)
PS6    port   P13, rebuilt by make signoff            PASS
TS4    top    T21, rebuilt by make signoff            PASS
PR1    port   P13, with the release bars              PASS
TM1    top    T21 (--only mutants, alone)             mutants PASS: 96.7% and 100%; mutant 9's proofs end without a verdict
BP1    port   sources (--only bench, mutants, ...)    partition bench as the design's: 83.3%, 95%
BT1    top    sources (--only bench, mutants, ...)    twelve runs with sequences: 96.7%, 100%
BP2    port   sources (--only bench, mutants, ...)    new partition runs: 100%, 95% by its own bench
RP1    port   P13 (--only bench, power; --record)     99.9 M records/s, 20.125 mW to signoff.csv
J4     top    T21, 4 cores, stopped at 23 min         memory of the mutant proofs beside the other checks
J6     top    T21, 6 cores, stopped at 20 min         the two proof models overlap; the kernel stops one
PS7    port   P13, rebuilt by make signoff            PASS with the release bars
TS5    top    T21, rebuilt by make signoff            26 checks PASS, gatesim FAIL; stopped at 2 h 8 min
PS8    port   P13, rebuilt by make signoff            PASS with the release bars
TS6    top    T21, rebuilt by make signoff            25 checks PASS, gatesim among them; stopped at 2 h 50 min
TJ12   top    T21 of MS3, 12 cores                    21 checks PASS, none failed; stopped at 1 h 40 min
PS9    port   P14                                     FAIL: mutants (the top bench, its extra bench, lagged the RTL)
PS10   port   P14, with the release bars              PASS, 28 checks
TS7    top    T23, partition views of P14             17 checks PASS, gatesim FAIL (host power-up); stopped at 44 min
TS8    top    T24, partition views of P14             FAIL: levels alone (PS10 predates the last top RTL change), 28 PASS
PS11   port   P14, current sources, release bars      PASS, 28 checks; then TL1 (top, --only levels) PASS
PS12   port   P14, rebuilt by make signoff (MS4)      PASS with the release bars, 28 checks
PS13   port   P14, sources of the overlap mend        PASS with the release bars, 28 checks
TS9    top    T25, rebuilt by make signoff (MS4)      PASS with the release bars, 30 checks
TM2    top    T25 of MS4 (--only mutants, alone)      mutants PASS: 96.7% and 100%; mutant 9's proofs end without a verdict
TR1    top    T27 (--only 8 checks; --record)         8 PASS; 14 figures of the top to signoff.csv
TS10   top    T27, partition views of P14             PASS with the release bars, 30 checks
PS14   port   P14, sources of the readies' mend       PASS with the release bars, 28 checks
TE7    top    T28 placed (--early)                    FAIL: exceptions, a bound matching no path
TR2    top    T28 (--only 8 checks; --record)         stopped at 94 min, 6 PASS, for that bound
TS11   top    T28, partition views of P14             FAIL: exceptions alone, SDC changed in the run
TC1    top    T28 (--only 4 constraint checks)        not ended when the records were written
TS12   top    T28, release bars, at da1b3f7           not ended when the records were written
=====  =====  ======================================  ==================================================

MS1 is ``make signoff`` (``scripts/signoff.sh``) from a clean checkout of
commit 57069e6, release 1.0: the partition's layout (P13 again, equal in
its DEF and views), PS6, the top's layout (T21 again, equal in its DEF),
TS4, then the project's own checks of capture, scan, flat timing,
utilization, reset and equivalence, each of which passed. It took 4 h 28
min. ``doc/release.rst`` gives each step's verdict and time.

MS2 is ``make signoff`` from a clean checkout of commit 6126c85, meant as
release 1.1, with the release bars at both levels: the partition's layout
(P13 again, equal in its DEF and views), PS7 beside the top's layout (T21
again, equal in its DEF) and the own checks of scan, utilization, reset and
equivalence, all passing, then TS5 alone on 4 cores. TS5's gatesim check
failed: from one of its random start states (seed 2), on both netlists, the
run ``test=link_start,then=idle_core`` saw port 7, whose rx clock is
stopped, send records that were never sent. The cause is the simulation's
model of an asynchronous clear that is low from time zero, not the design.
The bench's power-up now gives that clear a falling edge.
``bench_release.rst`` has the cause, the fix and the checks of it. With
the verdict settled, TS5 was stopped after 2 h 8 min, with 26 checks
passed, so that the machine could check the fix. The capture and flat
timing steps did not run. ``bench_release.rst`` also has the bench runs
BP1, BT1, BP2 and RP1 and the memory of the mutant proofs (J4, TS5).

MS3 is ``make signoff`` from a clean checkout of commit 74aceea, the
mended bench, with nothing else on the machine. The layouts rebuilt equal
to P13 and T21 again, PS8 passed with the release bars (28 checks), and
scan, utilization, reset and equivalence passed. TS6, on 4 cores, passed
its first 25 checks in 2 h 50 min, gate simulation among them, but its DRC
had done 66 of 410 windows: at that pace the step would have ended 9 to 12
hours after MS3 began, longer than a working session. TS6 was stopped, and
MS3 with it, before capture and flat timing. ``signoff_top.rst`` has TS6.

MS4 is ``make signoff`` from a clean checkout of commit df7b86f, release
1.1, with nothing else on the machine. The partition's layout rebuilt
equal to P14 in its DEF and views and the top's equal to T25 in its DEF.
PS12 passed with the release bars (28 checks) beside the top's layout, and
scan, utilization, reset and equivalence passed. TS9 then passed with the
release bars (30 checks) alone on 12 cores in 1 h 54 min, and capture and
flat timing (H9, ``hierarchy_timing.rst``), the clock report among them,
passed. The last step ran the top's mutant check alone on 6 cores (TM2).
It took 3 h 9 min in all. ``doc/release.rst`` gives each step's verdict and
time.

Pictures
--------

``lsc_port_routed.png`` and ``lsc_top_routed.png`` show the routed layouts
of runs P14 and T25 (make ``image-port`` and ``image-top``), with the
placement density underneath and the supply straps hidden. The port
buffer row is the band of cells along the top's south edge, below the
partitions.

``lsc_port_placed.png`` and ``lsc_top_placed.png`` show the placement
density of runs P14 and T24, with the supply straps hidden. The partition's
capture fence is the outlined box above the south pins.

Other records
-------------

``scan_shift.rst`` is the scan shift simulation of the routed partition:
all five chains (four of 2,019 flops on clk_core, one of 1,506 on rx_clk)
shift a pattern from ``scan_in`` to ``scan_out`` after exactly their length,
and the check rejects a chain broken on purpose.

``hierarchy_timing.rst`` also holds runs H2 and H3, the same scripts on
the routed top of run T16 with the sign-off outputs of runs PS3 and TS1:
flat timing, clocks across the hierarchy and the capture of all eight ports
at SS and FF.

``hierarchy_timing.rst`` is the first run (H1) of the project's own
scripts across the hierarchy: flat timing, clocks, capture of all eight
ports from the top's pins, and utilization with the SLVT share. It ran on
the partition's final layout (P10) and a stand-in top written from the
placement of T9, which has no clock tree.

``mutants_top.rst`` lists the top's mutant survivors of TS2 and the bench run
that now catches each.

``mutants.rst`` is the partition's mutant check after the bench's reset run
and its check of ``win_core`` between window writes: 100% of the all draw
and 95% of the control draw, with mutant 93 the one survivor.

``mutants_port_release.rst`` covers the four control mutants that survive
the partition's release bars (PR1) but not its sign-off runs. The partition
bench catches each of them in both simulators. No run of the top bench,
the only one that counts at a release, catches any of them.
