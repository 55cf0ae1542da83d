# Gaillardia-LSC

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface ASIC. Eight trace ports each receive the retire records of up
to nine emulated cores over a 20-lane DDR link with a forwarded clock, keep
every record in a commit window until the host sends its reference record,
compare the two under per-field masks and log any mismatch, and send a
compressed copy of each trace back to the host. It is built in ASAP7 at
1.35 GHz as eight copies of one hardened partition (`lsc_port`) and a top
(`lsc_top`) with 32 SRAM macros.

![lsc_top after placement, run T8](runs/lsc_top_placed.png)

The design is **not signed off**. Both levels are placed at full size with
the real clock, and the partition also has its clock trees and routing, with
a GDS. The top's clock trees and routing, and a whole sign-off run of each
level, are the next work. Every figure below names the run that made it (see
[runs/README.rst](runs/README.rst)). Runs P7 and T9 are the CI run of
commit 2ed191c from a clean checkout.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | clk_core 740.7 ps (1.35 GHz) | 740.7 ps from the first run | all |
| Placed setup, func, SS with 5% OCV, partition | WNS no worse than -37 ps (5%) | +51.2 ps | P7 |
| Placed setup, func, SS with 5% OCV, top | WNS no worse than -37 ps (5%) | +34.4 ps | T9 |
| Placed setup, shift | met | +1521.0 ps partition, +1061.1 ps top | P7, T9 |
| Placed hold, func and shift, SS | met | +6.9 ps partition, +8.1 ps top (worst of both modes) | P7, T9 |
| Cells per partition | about 35,000 | 31,598 synthesized, 35,113 placed | P7 |
| Cells of the top's own logic | about 35,000 | 91,338 synthesized (2.6 times) | T9 |
| Partition utilization at placement start | 68% | 68.4% (60.048 x 146.34 um) | P7 |
| Top utilization at placement start | 62% | 62.3% (610.4 x 323.7 um) | T9 |
| Channels between partitions | at most 12 um | 7.99 um | T9 |
| SLVT share | at most 25% of cells | 2.5% partition, 17.9% top | P7, T9 |
| Throughput | 800 M records/s | 800.0 (bench `workload`) | bench |
| Bench, 12 runs | pass | pass (sign-off `--only lock,design,bench`) | P7, T9 |
| Mutants, partition | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 with the partition bench | sign-off `--only mutants` |
| Partition routed, func, SS | setup and hold met, no overflow or router DRC | setup +22.9 ps, hold +27.4 ps (FF +8.6 ps), overflow 0, DRC 0 | P10 |
| Capture insertion, skew, lane mismatch | 120 ps, 25 ps, +/-40 ps | SS 50.7 ps, 2.6 ps, -16.9 to -10.2 ps; FF 28.3 ps, 1.4 ps, -9.0 to -7.0 ps | P10 |
| clk_core skew in a partition | 60 ps | 15.6 ps (43.8 ps early against late) | P10 |
| clk_core skew across the hierarchy, insertion | 120 ps, 650 ps; clk_csr 765 ps | first trial at global route: skew at least 139 ps, insertion 671 ps, clk_csr 710 ps (top not routed: 352 tracks of overflow) | T11 |
| Static IR drop | 0.5% partition, 1.5% top | not measured | |

The top's own logic is well over its estimate. Most of it is storage that
the function asks for (eight 8-entry reference queues of 160 bits, the
16-report mismatch log, the bus and egress stages), and the top's height
grew from the planned 280 um to 324 um to hold it at 62%. The
specification gives the breakdown.

## What is open

Every open item stands in [signoff/pending](signoff/pending) with its
figure and cause. The main ones: the top's routing and GDS (its first global
route overflows in the distribution strip, run T11), a whole sign-off run of
each level (DRC, LVS, power, IR, equivalence), the top's mutant check (its
analysis outgrew this machine's memory), two partition mutants that no
written rule reaches, and the benches' known gaps (scan mode, other core
counts, the top's counter saturation).

## Using the repository

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) names with their versions,
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, Verilator,
Python 3 and GNU make. `build/` holds every result and is never committed.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs, ending in one summary line (28 minutes, run P7/T9) |
| `make signoff-ci` | sign-off's lock, design and bench checks at both levels |
| `make sim` | both benches in the simulator and in Verilator |
| `make flow` | both levels from RTL through placement (about 4 minutes on 8 threads) |
| `make route-port` | the partition's clock trees, routing, GDS and capture report (about 4 minutes) |
| `make signoff-early` | sign-off's constraint checks on each level's netlist or placed DEF |
| `make check-floorplan`, `make check-slack` | the project's own floorplan and placed-slack checks |
| `make model`, `make model-test` | the Murphi models (outside CI), the reference model's self-checks |

## Documents

[doc/index.rst](doc/index.rst) lists them: the specification, the interface
(pins, registers and formats), the review table, the reference models and
the integration notes.
