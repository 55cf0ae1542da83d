# Gaillardia-LSC

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface ASIC. Eight trace ports each receive the retire records of up
to nine emulated cores over a 20-lane DDR link with a forwarded clock, keep
every record in a commit window until the host sends its reference record,
compare the two under per-field masks and log any mismatch, and send a
compressed copy of each trace back to the host. It is built in ASAP7 at
1.35 GHz as eight copies of one hardened partition (`lsc_port`) and a top
(`lsc_top`) with 32 SRAM macros, in an outline of 658.8 x 300.2 um (2.2:1).

![lsc_top after routing and its ECO, run T20](runs/lsc_top_routed.png)

The design is **not signed off** yet. Both levels are routed to GDS at
full size in the 2.2:1 outline. The partition passes sign-off (run PS5,
`SIGNOFF PASS`, 27 checks). The top's whole sign-off run on T20 (TS3)
passes 27 checks and fails on two items only: the mutant check's pending
row, which had nothing left to hold (29 of 30 and 20 of 20 mutants caught),
and one host input, `s_axil_wvalid`, that met a gate with no port buffer.
The ECO stage now buffers such ports (run T21), and on T21 sign-off's
electrical, slack, parasitics, lvs and levels checks all pass (TE6). A
whole top run on
T21 and `make signoff` from a clean checkout are still to come. Every
figure names the run that made it (see [runs/README.rst](runs/README.rst)).

**RTL freeze:** the RTL is frozen at commit 90d32f4. Later RTL changes need
a reason from a report, a review or a failing test, named in their commit
and in the run record that asks for them. Three have one: the host reset's
gate (a failing bench run), the column reset registered once per unit
(T16's placed setup, -202.3 ps) and the CSR read select registered beside
each port (T18's placed setup, -125.9 ps).

## Targets and results

Figures come from the layouts of runs P13 (partition) and T20 (top) unless
a row names another run; [runs/README.rst](runs/README.rst) lists the runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | clk_core 740.7 ps (1.35 GHz) | 740.7 ps from the first run | all |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 27 checks | PS5 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL on T20: 27 checks pass; mutants fails on its stale pending row alone, electrical is open on one port buffer; on T21 electrical, slack, parasitics, lvs and levels pass (the whole run is still to come) | TS3, TE6 |
| Outline | about 2.2:1 (2.09 to 2.31) | 658.8 x 300.24 um, 2.194:1 | T20 |
| Die area | partition 8,520 to 9,050 um2, top 191,700 to 203,600 um2 | 8,771.1 um2 and 197,798 um2 | PS5, T20 |
| Utilization at placement start | 68% partition, 62% top | 67.9% and 62.0% at the floorplan; placed 70.6% and 63.8%, routed 75.5% and 64.9% | P13, T20 |
| Channels between partitions | at most 12 um | 8.208 um | T20 |
| Distribution strip at global route | room for the buses | 62.6% of M4 and 53.1% of M6 tracks at the busiest column boundary | T18 |
| Partition timing, sign-off | met in func and shift at SS and FF | setup +11.5 ps, hold +5.2 ps | PS5 |
| Top timing, sign-off | met in func and shift at SS, TT and FF | setup +19.4 ps at SS, hold +12.3 ps at the worst corner, every item of both modes | TS3 |
| Flat timing across the hierarchy | met | setup +18.0 ps at SS; hold +25.4 ps at SS and +6.8 ps at FF, in func and shift | H5 |
| Placed top, setup at SS | within 5% of the period (37.0 ps) | -8.6 ps | T19 |
| Global route overflow, router DRC | none | 0 and 0 at both levels | P13, T19, T20 |
| Insertion delay, flat, SS | clk_core 650 ps, clk_csr 765 ps, each within 3% | 666.9 ps and 762.5 ps | H5 |
| clk_core skew across the hierarchy, flat | 120 ps at SS and FF | 51.4 ps SS, 40.9 ps FF | H5 |
| clk_core skew in a partition | 60 ps | 13.0 ps | H5 |
| Capture, all eight ports from the top's pins, through the port buffers | 120 ps insertion, 25 ps skew, +/-40 ps mismatch | SS 68.2 ps, 3.9 ps, -18.5 ps; FF 37.6 ps, 1.2 ps, -9.1 ps | H5 |
| Static IR drop | 0.5% partition, 1.5% top, 2% both | partition 0.41% VDD and 0.39% VSS; top 1.08% VDD and 1.06% VSS; both levels 1.49% and 1.45% | PS5, TS3 |
| Power, workload at TT | no limit | partition 20.0 mW; top 228.1 mW at TT with its eight partitions | PS5, TS3 |
| Cells per partition | about 35,000 | 31,598 synthesized, 37,797 routed | P13 |
| Cells of the top's own logic | about 35,000 | 91,622 synthesized (2.6 times) | T19 |
| SLVT share | at most 25% of cells | 2.7% partition, 0.5% top (routed) | P13, T20 |
| Throughput | 800 M records/s | 800.0 (bench `workload`) | bench |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.8% and 99.8% | coverage |
| Mutants, partition | 85% of 30, 70% of 20 | 100% and 95% (one survivor, listed) | PS5 |
| Mutants, top | 85% of 30, 70% of 20 | 96.7% and 100% (one likely equivalent survivor, listed) | TS3 |
| Equivalence of each level's last netlist | proved | proved at both levels | T20 |
| Scan shift through every chain | exact, with every rx lane moving | partition 5 chains, top 14 chains with its partitions | T20 |
| Control outputs after reset, four-state | none unknown | none unknown on both RTLs and the routed partition | CI |

The top's own logic is well over its estimate. Most of it is storage that
the function asks for (eight 8-entry reference queues of 160 bits, the
16-report mismatch log, the bus and egress stages). The outline keeps the
2.2:1 slot that the link PHY column sets by widening the columns: the
partition is 65.2 um wide and its height follows at 68%. The specification
gives the breakdown.

## What is open

Every open item stands in [signoff/pending](signoff/pending) with its
figure and cause. The main ones:

- the top's whole sign-off run on T21, whose ECO stage buffers the one port
  that TS3 found without a buffer, and `make signoff` from a clean
  checkout, whose verdicts the release needs;
- the top's placement before its clock tree misses setup by 8.6 ps, inside
  the 5% of the period that it is held to, and the tree stage's repair
  mends it;
- one partition mutant and one top mutant that no run reaches (the top's
  is likely equivalent, unproven), the counters that no run of reasonable
  length saturates, and the partition netlist's chain outputs left out of
  the four-state reset run.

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
| `make ci` | the test command: the checks that CI runs, ending in one summary line (two groups side by side on 12 cores, about 61 minutes on a loaded machine) |
| `make signoff` | every level rebuilt to GDS, sign-off at each level, then the project's own checks (outside CI) |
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
