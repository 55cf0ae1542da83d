# Gaillardia-LSC

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface ASIC. Eight trace ports each receive the retire records of up
to nine emulated cores over a 20-lane DDR link with a forwarded clock, keep
every record in a commit window until the host sends its reference record,
compare the two under per-field masks and log any mismatch, and send a
compressed copy of each trace back to the host. It is built in ASAP7 at
1.35 GHz as eight copies of one hardened partition (`lsc_port`) and a top
(`lsc_top`) with 32 SRAM macros.

![lsc_top after routing and its ECO, run T17](runs/lsc_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS at full
size, and an ECO stage repairs the routed top's hold in both modes. The
partition passes sign-off (run PS3, `SIGNOFF PASS`). The top's first whole
sign-off run that ended (TS2, on the layout before the ECO) fails, and its
misses stand in [signoff/pending](signoff/pending) with their causes. Every figure names the
run that made it (see [runs/README.rst](runs/README.rst)).

**RTL freeze:** the RTL is frozen at commit 90d32f4. Later RTL changes need
a reason from a report, a review or a failing test, named in their commit
and in the run record that asks for them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | clk_core 740.7 ps (1.35 GHz) | 740.7 ps from the first run | all |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks | PS3 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 21 checks pass, drc among them; sdc, exceptions and constrained fail only on stale pending rows (removed), levels on a restreamed partition GDS; open: rx port buffers and rx lanes' shift hold (tool rows), two FF hold endpoints and the divider's clock slew (mended in T17: TE2, TE3), mutants 76.7% of 30 | TS2 |
| Partition timing, sign-off, both modes, SS and FF | met | setup +21.7 ps, hold +8.4 ps | PS3 |
| Top timing, func, SS (flow's extraction) | met | setup +13.8 ps, hold +28.0 ps | T17 |
| Top hold, FF and shift | met | func FF +12.8 ps; shift -34.9 ps SS, -26.5 ps FF on the rx lanes only, whose budget the top alone counts from the clock pins (flat timing finds them met) | T17 |
| Global route overflow, router DRC | none | partition 0 and 0, top 0 and 0 | P11, T17 |
| Cells per partition | about 35,000 | 31,598 synthesized, 37,207 routed | P11 |
| Cells of the top's own logic | about 35,000 | 91,617 synthesized (2.6 times) | T16 |
| Partition utilization at placement start | 68% | 67.9% of the core at the floorplan, 70.5% placed, 74.7% routed (60.048 x 146.34 um die) | P11 |
| Top utilization at placement start | 62% | 62.0% at the floorplan, 63.7% placed, 65.1% routed (612.144 x 322.92 um die) | T17 |
| Channels between partitions | at most 12 um | 8.208 um | T16 |
| SLVT share | at most 25% of cells | 2.9% partition, 2.8% top (routed) | P11, T17 |
| Throughput | 800 M records/s | 800.0 (bench `workload`) | bench |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.8% and 99.8% | coverage |
| Mutants, partition | 85% of 30, 70% of 20 | 100% and 95% (one survivor, listed) | PS3 |
| Mutants, top | 85% of 30, 70% of 20 | 76.7% and 95.0%; each of the eight survivors now fails a bench run on its mutant, not yet measured in sign-off | TS2 |
| Capture insertion, skew, lane mismatch, partition | 120 ps, 25 ps, +/-40 ps | SS 50.7 ps, 2.6 ps, -16.9 to -10.2 ps; FF 28.3 ps, 1.4 ps, -9.0 to -7.0 ps | P11 |
| clk_core skew in a partition | 60 ps | 15.6 ps | P11 |
| clk_core skew across the hierarchy, flat | 120 ps | 116.3 ps SS, 95.7 ps FF | H4 |
| Insertion delay, flat, SS | clk_core 650 ps, clk_csr 765 ps | 608.4 ps and 704.4 ps | H4 |
| Flat timing across the hierarchy | met | setup +15.1 ps at SS; hold +27.1 ps at SS and +8.4 ps at FF, in func and shift | H4 |
| Capture, all eight ports from the top's pins | 120 ps, 25 ps, +/-40 ps | SS 50.8 ps, 2.6 ps, -16.5 to -9.9 ps; FF 28.4 ps, 1.4 ps, -8.8 to -6.8 ps | H4 |
| Static IR drop | 0.5% partition, 1.5% top | 0.42% partition | PS3 |
| Equivalence of each level's last netlist | proved | proved at both levels | CI |
| Scan shift through every chain | exact | partition 5 chains, top 14 chains with its partitions | CI |
| Control outputs after reset, four-state | none unknown | none unknown on both RTLs and the routed partition | CI |

The top's own logic is well over its estimate. Most of it is storage that
the function asks for (eight 8-entry reference queues of 160 bits, the
16-report mismatch log, the bus and egress stages), and the top's height
grew from the planned 280 um to 323 um to hold it at 62%. The
specification gives the breakdown.

## What is open

Every open item stands in [signoff/pending](signoff/pending) with its
figure and cause. The main ones:

- a whole sign-off run of the top after its ECO (T17); TS2 judged the
  layout before it, and runs of some checks on T17 are in
  [the top's sign-off record](runs/signoff_top.rst);
- two misses that sign-off cannot judge at a top with hardened
  partitions, each with a check of ours that stands in: the rx lanes meet
  their buffer inside the partitions (`make check-port-buffers`), and in
  shift the rx lanes' budget counts from the clock pins, since the top has
  no rx register of its own (`make flat-timing` finds them met);
- the top's mutants: 23 of 30 caught in the whole design (85% asked);
  each of the eight survivors now fails a bench run on a copy of the RTL
  with its mutation, but the check has not run again with the new bench;
- the clock insertion delays, 42 ps (clk_core) and 61 ps (clk_csr) short
  once the wires are extracted;
- one partition mutant that no written rule reaches, and the benches'
  known gaps (scan mode, other core counts, the top's counter saturation).

## Using the repository

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Python 3 and GNU make. `build/` holds every result and is never committed.
Where the `signoff` command cannot serve, a row of
[signoff/pending](signoff/pending) starting with `tool:` says so and names
the project's own check that stands in: `make check-port-buffers` for the
rx ports' buffers, and `make flat-timing` for the rx lanes' hold in shift.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs, ending in one summary line (about 57 minutes, two groups on 12 cores) |
| `make signoff` | every level rebuilt to GDS, sign-off at each level, then the project's own checks (outside CI) |
| `make signoff-ci` | sign-off's lock, design, bench and coverage checks at both levels |
| `make sim` | both benches in the simulator and in Verilator |
| `make flow` | both levels from RTL through placement, with the partition routed for its views |
| `make route-port`, `make route-top` | each level's clock trees, routing, final DEF and GDS; the top's routing ends in an ECO stage that repairs hold in func and shift at SS and FF |
| `make port-views` | the routed partition's LEF, GDS and Liberty view per corner |
| `make capture-port`, `make capture-top` | the capture report of the partition, and of all eight ports from the top's pins |
| `make flat-timing`, `make clock-report` | timing and clocks across the hierarchy, flat, from sign-off's netlists and parasitics |
| `make scan-port`, `make scan-top` | a pattern shifted through every chain of each level |
| `make equivalence` | each level's last netlist proved equal to its RTL |
| `make reset-four-state` | the four-state reset run of both levels |
| `make utilization`, `make check-floorplan` | utilization, SLVT share and the floorplan rules |
| `make check-port-buffers` | each rx port of the top meets one buffer, inside its partition |
| `make check-slack`, `make check-slack-routed` | placed and routed slack against the pending list |
| `make signoff-early` | sign-off's constraint checks on each level's placed DEF |
| `make model`, `make model-test` | the Murphi models (outside CI), the reference model's self-checks |

## Documents

[doc/index.rst](doc/index.rst) lists them: the specification, the interface
(pins, registers and formats), the review table, the reference models and
the integration notes.
