# Gaillardia-LSC

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface ASIC. Eight trace ports each receive the retire records of up
to nine emulated cores over a 20-lane DDR link with a forwarded clock, keep
every record in a commit window until the host sends its reference record,
compare the two under per-field masks and log any mismatch, and send a
compressed copy of each trace back to the host. It is built in ASAP7 at
1.35 GHz as eight copies of one hardened partition (`lsc_port`) and a top
(`lsc_top`) with 32 SRAM macros, in an outline of 658.8 x 300.2 um (2.2:1).

![lsc_top after routing and its ECO, run T21](runs/lsc_top_routed.png)

**Release 1.0** is the design at commit 57069e6. `make signoff`, run from
a clean checkout of that commit, rebuilt both levels from their RTL to GDS
and gave `SIGNOFF PASS` at both: the partition in run PS6 (28 checks) and
the top in run TS4 (30 checks), and every one of the project's own checks
that it runs passed (run MS1, 4 h 28 min). The rebuilt layouts are
those of runs P13 and T21, equal in their DEFs byte for byte.
[doc/release.rst](doc/release.rst) gives the verdicts, the listed misses
and the known limitations. Every figure names the run that made it (see
[runs/README.rst](runs/README.rst)).

**Release 1.1 is in progress, and not yet made.** It is meant to pass
sign-off with the release bars, where only the bench that a level's design
description names counts. Commits after 57069e6 change the benches, the
design descriptions, the sign-off configurations, `make signoff` (now with
`--release`) and CI. They change no RTL, constraint, floorplan or flow
setting. By their design benches alone, the top now catches 96.7% of 30
mutants and 100% of 20 (BT1, was 80.0%), and the partition, now judged on
its own bench, 100% and 95% (BP2). `make signoff` from a clean checkout
of 6126c85 (run MS2) did the following:

- It rebuilt both layouts equal to P13 and T21.
- The partition passed with the release bars (PS7, 28 checks), and so did
  the own checks of scan, utilization, reset and equivalence.
- The top's sign-off (TS5) passed 26 checks, but its gate simulation failed
  one run from one random start state. The cause is the simulator's model
  of an asynchronous clear, not the design. The bench's power-up is now
  mended (see [runs/bench_release.rst](runs/bench_release.rst)).
- TS5 was then stopped.

`make signoff` from a clean checkout of 74aceea, with the mended bench
(run MS3), rebuilt both layouts equal again and passed the partition with
the release bars (PS8, 28 checks) and the four own checks. The top's
sign-off (TS6) passed its first 25 checks, gate simulation among them,
but on 4 cores its DRC would have needed 5 to 8 more hours, beyond a
working session, and it was stopped. `make signoff` now runs the top's
sign-off on 12 cores (run TJ12, on MS3's build, passed gate simulation and mutants within
54 minutes and ran its DRC about seven times as fast), then the top's mutant
check alone on 6 so that its proofs keep their memory. The next
clean-checkout `make signoff` decides release 1.1.

**RTL freeze:** the RTL is frozen at commit 90d32f4. Later RTL changes need
a reason from a report, a review or a failing test, named in their commit
and in the run record that asks for them. Three have one: the host reset's
gate (a failing bench run), the column reset registered once per unit
(T16's placed setup, -202.3 ps) and the CSR read select registered beside
each port (T18's placed setup, -125.9 ps).

## Targets and results

Figures come from the layouts of runs P13 (partition) and T21 (top), which
`make signoff` rebuilt from commit 57069e6 (run MS1), unless a row names
another run; [runs/README.rst](runs/README.rst) lists the runs. Rows that
name T19 or T20 come from layouts of earlier commits on the same outline.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | clk_core 740.7 ps (1.35 GHz) | 740.7 ps from the first run | all |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks, from a clean checkout; also with the release bars | PS6, PR1 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 30 checks, from a clean checkout | TS4 |
| Outline | about 2.2:1 (2.09 to 2.31) | 658.8 x 300.24 um, 2.194:1 | T21 |
| Die area | partition 8,520 to 9,050 um2, top 191,700 to 203,600 um2 | 8,771.1 um2 and 197,798 um2 | PS6, TS4 |
| Utilization at placement start | 68% partition, 62% top | 67.9% and 62.0% at the floorplan; placed 70.6% and 63.8%, routed 75.5% and 64.9% | P13, T21 |
| Channels between partitions | at most 12 um | 8.208 um | T21 |
| Distribution strip at global route | room for the buses | 62.6% of M4 and 53.1% of M6 tracks at the busiest column boundary | T18 |
| Partition timing, sign-off | met in func and shift at SS and FF | setup +11.5 ps, hold +5.2 ps | PS6 |
| Top timing, sign-off | met in func and shift at SS, TT and FF | setup +19.1 ps at SS, hold +12.3 ps at the worst corner, every item of both modes | TS4 |
| Flat timing across the hierarchy | met | setup +18.0 ps at SS; hold +25.4 ps at SS and +6.8 ps at FF, in func and shift | H6 |
| Placed top, setup at SS | within 5% of the period (37.0 ps) | -8.6 ps | T19, MS1 |
| Global route overflow, router DRC | none | 0 and 0 at both levels | P13, T19 to T21 |
| Insertion delay, flat, SS | clk_core 650 ps, clk_csr 765 ps, each within 3% | 666.9 ps and 762.5 ps | H6 |
| clk_core skew across the hierarchy, flat | 120 ps at SS and FF | 51.4 ps SS, 40.9 ps FF | H6 |
| clk_core skew in a partition | 60 ps | 13.0 ps | H6 |
| Capture, all eight ports from the top's pins, through the port buffers | 120 ps insertion, 25 ps skew, +/-40 ps mismatch | SS 68.2 ps, 3.9 ps, -18.5 ps; FF 37.6 ps, 1.2 ps, -9.1 ps | H6 |
| Static IR drop | 0.5% partition, 1.5% top, 2% both | partition 0.41% VDD and 0.39% VSS; top 1.08% VDD and 1.06% VSS; both levels 1.49% and 1.45% | PS6, TS4 |
| Power, workload at TT | no limit | partition 20.1 mW from its own bench's `workload` (20.0 mW from the top's); top 228.1 mW at TT with its eight partitions | PS7, TS4 |
| Cells per partition | about 35,000 | 31,598 synthesized, 37,797 routed | P13 |
| Cells of the top's own logic | about 35,000 | 91,622 synthesized (2.6 times) | T19 |
| SLVT share | at most 25% of cells | 2.7% partition, 0.5% top (routed) | P13, T21 |
| Throughput | 800 M records/s | 800.0 (top bench `workload`); 99.9 at one partition's pins (its bench's `workload`, one port's link) | BT1, RP1 |
| Coverage, lines and branches | 90% by the design's bench | partition 100% and 100% by its own bench, top 99.8% and 99.8% | PS7, BT1 |
| Mutants, partition | 85% of 30, 70% of 20 by the design's bench | 100% and 95% by its own bench alone, as a release counts (one survivor, listed) | BP2, PS7 |
| Mutants, top | 85% of 30, 70% of 20 by the design's bench | 96.7% and 100% by the twelve runs alone, as a release counts (one likely equivalent survivor, listed) | BT1 |
| Bench runs, all together | 40 s (sign-off's bench check) | top 48 s (over; each run at most 8 s); partition 6.3 s | TS5, PS7 |
| Equivalence of each level's last netlist | proved | proved at both levels | MS1 (T21) |
| Scan shift through every chain | exact, with every rx lane moving | partition 5 chains, top 14 chains with its partitions | MS1 (T21) |
| Control outputs after reset, four-state | none unknown | none unknown on both RTLs and the routed partition | MS1 |

The top's own logic is well over its estimate. Most of it is storage that
the function asks for (eight 8-entry reference queues of 160 bits, the
16-report mismatch log, the bus and egress stages). The outline keeps the
2.2:1 slot that the link PHY column sets by widening the columns: the
partition is 65.2 um wide and its height follows at 68%. The specification
gives the breakdown.

## What is open

Release 1.0 is signed off. Release 1.1, the same layouts judged with the
release bars, waits on a clean-checkout `make signoff` with the top's
sign-off on 12 cores. Runs MS2 and MS3 were stopped, the first after the
top's gate simulation failed and the second for the pace of the top's DRC
on 4 cores; [doc/release.rst](doc/release.rst) gives what they showed. Every open item
of the project's own checks and benches stands in
[signoff/pending](signoff/pending) with its figure and cause:

- the top's placement before its clock tree misses setup by 8.6 ps (T19),
  inside the 5% of the period that it is held to, and the tree stage's
  repair mends it;
- one partition mutant and one top mutant that no test can reach, since
  the interface defines no outcome at the pins that differs (the top's is
  likely equivalent, unproven: sign-off's proofs of it end on their CPU
  limits without a verdict, TM1 and BT1), the counters that no run of
  reasonable length saturates, and the partition netlist's chain outputs
  left out of the four-state reset run.

Not met:

- The top's twelve bench runs take 48 s together in sign-off's measure
  (TS5; 60 s in TS6), against the 40 s that its bench check asks. Each run takes at
  most 8 s.
- On 4 cores, which left the top's mutant proofs their memory (TS6: both
  built, the machine 0.6 GB short of its limit), the top's sign-off would
  take 8 to 11 hours (TS6: 25 checks after 2 h 50 min, DRC at 66 of 410
  windows). On 12 cores the kernel stops both proof models, which changes
  no verdict; `make signoff` then runs the mutant check alone on 6 cores
  for them.
- `clk_core` insertion is 2.6 ps inside its tolerance.
- CI took 47 minutes on a shared machine against the statement's aim of
  30. Its floor is the layout's chain: synthesis and placement of both
  levels with the partition's routing (about 5 min), the top's routing
  (1,416 s in the run of 00c2710, 2,074 s beside MS2) and the checks that
  need the routed top (about 7 min); see
  [runs/ci_clean_run.rst](runs/ci_clean_run.rst).

## Using the repository

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Python 3 and GNU make. `build/` holds every result and is never committed.
Where the `signoff` command cannot serve, a row of
[signoff/pending](signoff/pending) starting with `tool:` says so and names
the project's own check that stands in. No such row stands now.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs, ending in one summary line (two groups side by side, with the partition's scan runs and the early constraint runs beside the top's routing; 47 minutes on a shared machine) |
| `make signoff` | every level rebuilt to GDS, sign-off at each level with the release bars (`signoff run --release`), and the project's own checks (outside CI; the partition's sign-off beside the top's layout, the top's alone on 12 cores, then the top's mutant check alone on 6 for its proofs' memory) |
| `make signoff-ci` | sign-off's lock, design, bench and coverage checks at both levels |
| `make sim` | both benches in the simulator and in Verilator |
| `make bench-sizes`, `make sim-limits` | both benches and the reference model at 2 and 10 cores; the counter run that saturates REF_DISCARDS |
| `make flow` | both levels from RTL through placement, with the partition routed for its views |
| `make route-port`, `make route-top` | each level's clock trees, routing, final DEF and GDS; the top's routing ends in an ECO stage that trims the clock insertion and repairs hold in func and shift at SS and FF |
| `make port-views` | the routed partition's LEF, GDS and Liberty view per corner |
| `make handoff` | both levels' views from the last routed layouts into build/handoff, checked against each layout, with the capture report and a manifest of each file's run and commit (name the runs: `HANDOFF_RUN_lsc_port=RUN@COMMIT HANDOFF_RUN_lsc_top=RUN@COMMIT`) |
| `make capture-port`, `make capture-top` | the capture report of the partition, and of every lane of all eight ports from the top's pins |
| `make flat-timing`, `make clock-report` | timing and clocks across the hierarchy, flat, from sign-off's netlists and parasitics |
| `make scan-port`, `make scan-top` | a pattern shifted through every chain of each level, with every rx lane moving at each edge of its clock |
| `make equivalence` | each level's last netlist proved equal to its RTL |
| `make reset-four-state` | the four-state reset run of both levels |
| `make utilization`, `make check-floorplan` | utilization, SLVT share and the floorplan rules, the outline's aspect ratio among them |
| `make check-port-buffers` | each trace pin of the top meets one port buffer, wired only to its partition, in one matched row straight above the pins |
| `make route-capacity` | global-route demand against the tracks of the top's distribution strip at each column boundary and of the channels at mid-row |
| `make check-slack`, `make check-slack-routed` | placed and routed slack against the pending list |
| `make signoff-early` | sign-off's constraint checks on each level's placed DEF |
| `make model`, `make model-test` | the Murphi models (outside CI), the reference model's self-checks |

## Documents

[doc/index.rst](doc/index.rst) lists them: the specification, the interface
(pins, registers and formats), the review table, the reference models and
the integration notes with the pin table.
