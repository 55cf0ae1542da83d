# Gaillardia-LSC

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface ASIC. Eight trace ports each receive the retire records of up
to nine emulated cores over a 20-lane DDR link with a forwarded clock, keep
every record in a commit window until the host sends its reference record,
compare the two under per-field masks and log any mismatch, and send a
compressed copy of each trace back to the host. It is built in ASAP7 at
1.35 GHz as eight copies of one hardened partition (`lsc_port`) and a top
(`lsc_top`) with 32 SRAM macros, in an outline of 658.8 x 300.2 um (2.2:1).

![lsc_top after routing and its ECO, run T28](runs/lsc_top_routed.png)

**The design at commit da1b3f7** is release 1.1 with two mends of the
register port's handshake clear. The partition passed sign-off with the
release bars in run PS14 (28 checks), on P14's layout, which the flow kept
since its netlist did not change. The top, laid out again in run T28, is
not signed off by one whole run yet. TS11 passed 28 of its 29 checks and
failed the exceptions check only because the constraints file changed
while it ran (commit da1b3f7, which keeps the flow's view of T28). TC1,
the four constraint checks again on the final constraints, and TS12, a
whole top sign-off with the release bars on this commit, were running and
had not ended when these files were written. A rebuild
of both layouts from the committed files (T29, T30) gave P14's and T28's
final DEFs byte for byte. Of the project's own checks, all pass on T28
but one figure of the clock report: the flat clk_core insertion is 670.2 ps
at SS, 0.7 ps over 650 +/-19.5 ps. These runs were made step by step in
the work tree, not by one `make signoff` from a clean checkout;
[doc/release.rst](doc/release.rst) gives each step, the listed misses and
the known limitations. Every figure names the run that made it (see
[runs/README.rst](runs/README.rst)).

A register reset clears the register port's handshakes only when it
overlaps a core reset, that is, when `rst_csr_n` and `rst_core_n` are low
at the same time, as at power-up. A gate takes the two pins, and its output
clears the handshakes through one synchronizer on `clk_csr`, so the port
follows the pins. The register fabric is then reset from the overlap
through the first `clk_csr` edge after both pins rise, and opposite edges
of the two pins must be at least 0.3 ns apart (Gaillardia-LSC interface,
section Clocks and resets). The clear also holds the port's ready signals
low, from the start of the overlap, when they fall at once, through the
second `clk_csr` edge after both pins rise, so every transfer that the
port takes after an overlap is answered. Every other register reset keeps
what the port accepted.

Release 1.1 (commit df7b86f, `make signoff` run MS4) mended three defects
of release 1.0 (commit 57069e6). The register reset reaches the register
port through two synchronizers on `clk_csr`, so its readies and responses
change only on `clk_csr` edges, and it keeps every transfer that the port
accepted. The host reset, the host streams' AXI reset, still clears them
at once. The idle pattern has lane 4 low on both edges of every beat, so a
slip of whole beats or of one clock edge gives a framing error. The reset
paths to the outputs are timed.

**RTL freeze:** the RTL is frozen at commit 90d32f4. Later RTL changes need
a reason from a report, a review or a failing test, named in their commit
and in the run record that asks for them. These have one: the host reset's
gate (a failing bench run), the column reset registered once per unit
(T16's placed setup, -202.3 ps), the CSR read select registered beside
each port (T18's placed setup, -125.9 ps), the register reset's
synchronized assertion and kept handshakes and the idle pattern (failing
cases at the pins, each with a bench test that fails without it), and the
port block hit decoded with the read address (T22's placed setup,
-442.3 ps), the handshake clear taken from the overlap of the reset pins,
and the ready signals held low while that clear acts (failing cases at the
pins, each with a bench test that fails without it).

## Targets and results

Figures come from the layouts of runs P14 (partition) and T28 (top), from
their sign-off runs PS14 and TS11 and from the flat run H11, unless a row
names another run;
[runs/README.rst](runs/README.rst) lists the runs. Rows that
name T18 or earlier come from layouts of earlier commits on the same
outline.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | clk_core 740.7 ps (1.35 GHz) | 740.7 ps from the first run | all |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS with the release bars, 28 checks | PS14 |
| Sign-off, top | SIGNOFF PASS | not yet by one run: 28 of 29 checks passed, exceptions failed on constraints that changed during the run; the four constraint checks on the final constraints not ended (TC1) | TS11, TC1 |
| Outline | about 2.2:1 (2.09 to 2.31) | 658.8 x 299.7 um, 2.198:1 | T28 |
| Die area | partition 8,520 to 9,050 um2, top 191,700 to 203,600 um2 | 8,753.5 um2 and 197,442 um2 | PS14, TS11 |
| Utilization at placement start | 68% partition, 62% top | 68.5% and 62.3% at the floorplan; placed 70.6% and 63.8%, routed 75.4% and 64.7% | P14, T28 |
| Channels between partitions | at most 12 um | 8.208 um | T28 |
| Distribution strip at global route | room for the buses | 60.7% of M4 tracks at the busiest column boundary | T28 |
| Partition timing, sign-off | met in func and shift at SS and FF | setup +18.5 ps, hold +1.7 ps | PS14 |
| Top timing, sign-off | met in func and shift at SS, TT and FF | setup +19.4 ps at SS, hold +12.7 ps at the worst corner (FF), every item of both modes (42 of 42) | TS11 |
| Flat timing across the hierarchy | met | setup +19.2 ps at SS; hold +27.7 ps at SS and +8.3 ps at FF, in func and shift | H11 |
| Placed top, setup at SS | within 5% of the period (37.0 ps) | -65.2 ps (missed, listed; the tree stage mends it) | T28 |
| Global route overflow, router DRC | none | no edge short of tracks (2 over the reserve at the top) and no marker at both levels | P14, T28 |
| Insertion delay, flat, SS | clk_core 650 ps, clk_csr 765 ps, each within 3% | clk_core 670.2 ps (0.7 ps over, listed), clk_csr 765.1 ps | H11 |
| clk_core skew across the hierarchy, flat | 120 ps at SS and FF | 54.9 ps SS, 35.0 ps FF | H11 |
| clk_core skew in a partition | 60 ps | 14.5 ps | H11 |
| Capture, all eight ports from the top's pins, through the port buffers | 120 ps insertion, 25 ps skew, +/-40 ps mismatch | SS 68.3 ps, 4.7 ps, -18.5 ps; FF 37.6 ps, 1.4 ps, -9.0 ps | H11 |
| Static IR drop | 0.5% partition, 1.5% top, 2% both | partition 0.41% VDD and 0.38% VSS; top 1.32% VDD and 1.24% VSS; both levels 1.73% and 1.62% | PS14, TS11 |
| Power, workload at TT | no limit | partition 20.1 mW from its own bench's `workload`; top 228.6 mW at TT with its eight partitions | PS14, TS11 |
| Cells per partition | about 35,000 | 31,461 synthesized, 37,676 routed | PS14 |
| Cells of the top's own logic | about 35,000 | 91,862 synthesized (2.6 times) | TS11 |
| SLVT share | at most 25% of cells | 3.1% partition, 2.7% top (routed) | P14, T28 |
| Throughput | 800 M records/s | 800.0 (top bench `workload`); 99.9 at one partition's pins (its bench's `workload`, one port's link) | TS11, PS14 |
| Coverage, lines and branches | 90% by the design's bench | partition 100% and 100% by its own bench, top 99.8% and 99.8% | PS14, TS11 |
| Mutants, partition | 85% of 30, 70% of 20 by the design's bench | 100% and 95% by its own bench alone, as a release counts (one survivor, listed) | PS14 |
| Mutants, top | 85% of 30, 70% of 20 by the design's bench | 96.7% of 30 and 100% of 20 by its twelve runs alone (one likely equivalent survivor, listed) | TS11 |
| Bench runs, all together | 40 s (sign-off's bench check) | top 83 s (over, listed; 77.5 s in TS10); partition 5.7 s | TS11, PS14 |
| Equivalence of each level's last netlist | proved | proved at both levels | T28, P14 |
| Scan shift through every chain | exact, with every rx lane moving | partition 5 chains, top 14 chains with its partitions | T28, P14 |
| Control outputs after reset, four-state | none unknown | none unknown on both RTLs and the routed partition | P14 |

The top's own logic is well over its estimate. Most of it is storage that
the function asks for (eight 8-entry reference queues of 160 bits, the
16-report mismatch log, the bus and egress stages). The outline keeps the
2.2:1 slot that the link PHY column sets by widening the columns: the
partition is 65.2 um wide and its height follows at 68%. The specification
gives the breakdown.

## What is open

The partition is signed off (PS14). The top is not signed off by one
whole run since the readies' mend: TS11 failed its exceptions check on
constraints that changed while it ran, and TS12, a whole run with the
release bars on this commit, had not ended when these files were written.
Every open item of the project's own checks and benches stands in
[signoff/pending](signoff/pending) with its figure and cause:

- the flat clk_core insertion is 670.2 ps at SS (H11), 0.7 ps over 650
  +/-19.5 ps, since the ECO stage chooses its trim stage on the flow's
  extraction, which reads about 8 ps shorter than sign-off's parasitics;
- the top's placement before its clock tree misses setup by 65.2 ps (T28),
  past the 5% of the period that it is held to, on the comparator
  mismatch flags behind a weakly buffered bank select wire; the tree
  stage's repair mends it, and the slack check fails the row 37.0 ps past
  its figure;
- one partition mutant and one top mutant that no test can reach, since
  the interface defines no outcome at the pins that differs (the top's is
  likely equivalent, unproven: sign-off's proofs of it end on their CPU or
  memory limits without a verdict, TM1, TS7, TM2, TS10 and TS11), the counters that no run
  of reasonable length saturates, and the partition netlist's chain
  outputs left out of the four-state reset run.

[doc/release.rst](doc/release.rst) lists the known limitations, among them
the register fabric's reset after an overlap of the two resets, the
0.3 ns between opposite edges of their pins and the readies' untimed fall
when an overlap begins.

Not met:

- The top's twelve bench runs take 83 s (TS11; 77.5 s in TS10) together in
  sign-off's measure, against the 40 s that its bench check asks.
- At 12 cores and more the kernel stops the top's two mutant proof models
  (about 20 GB each), which changes no verdict; `make signoff` then runs
  the mutant check alone on 6 cores for them.
- CI took 71.7 minutes (4,304 s, the landing of commit cf666c8) against
  the statement's aim of 30. Its floor is the layout's chain: synthesis and placement of both levels with the partition's
  routing (about 5 min), the top's routing (about 24 min) and the checks
  that need the routed top (about 7 min), then the top's mutant check alone
  (about 24 min, TM1), about 71 to 83 minutes in all; see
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
| `make ci` | the test command: the checks that CI runs, ending in one summary line (two groups side by side, with the partition's scan runs and the early constraint runs beside the top's routing, then the top's mutant check alone on 6 cores, since its two proof models hold about 41 GB) |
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
| `make check-slack`, `make check-slack-routed` | placed and routed slack against the pending list; a listed placed func setup miss fails 37.0 ps (5% of the period) past the figure its row gives |
| `make signoff-early` | sign-off's constraint checks on each level's placed DEF |
| `make model`, `make model-test` | the Murphi models (outside CI), the reference model's self-checks |

## Documents

[doc/index.rst](doc/index.rst) lists them: the specification, the interface
(pins, registers and formats), the review table, the reference models and
the integration notes with the pin table.
