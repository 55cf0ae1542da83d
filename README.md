# Gaillardia-LSC

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface ASIC. Eight trace ports each receive the retire records of up
to nine emulated cores over a 20-lane DDR link with a forwarded clock, keep
every record in a commit window until the host sends its reference record,
compare the two under per-field masks and log any mismatch, and send a
compressed copy of each trace back to the host. It is built in ASAP7 at
1.35 GHz as eight copies of one hardened partition (`lsc_port`) and a top
(`lsc_top`) with 32 SRAM macros.

![lsc_top after routing, run T16](runs/lsc_top_routed.png)

The design is **not signed off**. Both levels are routed to GDS at full
size. The partition passes sign-off (run PS3, `SIGNOFF PASS`). The top's
first whole sign-off run (TS1) fails, and its misses stand in
[signoff/pending](signoff/pending) with their causes. Every figure names the
run that made it (see [runs/README.rst](runs/README.rst)).

**RTL freeze:** the RTL is frozen at commit 90d32f4. Later RTL changes need
a reason from a report, a review or a failing test, named in their commit
and in the run record that asks for them.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | clk_core 740.7 ps (1.35 GHz) | 740.7 ps from the first run | all |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 26 checks | PS3 |
| Sign-off, top | SIGNOFF PASS | not passed: rx lane port buffers, hold in shift through the partitions' views, two hold endpoints at FF, a timing audit without verdict after its time-out; structure, crossings, equiv and rtl mended since; DRC and mutants not ended when recorded | TS1 |
| Partition timing, sign-off, both modes, SS and FF | met | setup +21.7 ps, hold +8.4 ps | PS3 |
| Top timing, func, SS (flow's extraction) | met | setup +15.9 ps, hold +17.1 ps | T16 |
| Top hold, FF and shift | met | func FF -9.5 ps; shift -34.9 ps SS, -34.4 ps FF (rx lanes into the partitions) | T16 |
| Global route overflow, router DRC | none | partition 0 and 0, top 0 and 0 | P11, T16 |
| Cells per partition | about 35,000 | 31,598 synthesized, 37,207 routed | P11 |
| Cells of the top's own logic | about 35,000 | 91,617 synthesized (2.6 times) | T16 |
| Partition utilization at placement start | 68% | 67.9% of the core at the floorplan, 70.5% placed, 74.7% routed (60.048 x 146.34 um die) | P11 |
| Top utilization at placement start | 62% | 62.0% at the floorplan, 63.7% placed, 65.0% routed (612.144 x 322.92 um die) | T16 |
| Channels between partitions | at most 12 um | 8.208 um | T16 |
| SLVT share | at most 25% of cells | 2.9% partition, 2.9% top (routed) | P11, T16 |
| Throughput | 800 M records/s | 800.0 (bench `workload`) | bench |
| Coverage, lines and branches | 90% | partition 100% and 100%, top 99.8% and 99.8% | coverage |
| Mutants, partition | 85% of 30, 70% of 20 | 100% and 95% (one survivor, listed) | PS3 |
| Capture insertion, skew, lane mismatch, partition | 120 ps, 25 ps, +/-40 ps | SS 50.7 ps, 2.6 ps, -16.9 to -10.2 ps; FF 28.3 ps, 1.4 ps, -9.0 to -7.0 ps | P11 |
| clk_core skew in a partition | 60 ps | 15.6 ps | P11 |
| clk_core skew across the hierarchy, flat | 120 ps | 116.2 ps SS, 95.7 ps FF | H3 |
| Insertion delay, flat, SS | clk_core 650 ps, clk_csr 765 ps | 615.3 ps and 672.3 ps | H3 |
| Flat timing across the hierarchy | met | setup +23.5 ps and hold +17.2 ps in func at SS, hold +0.1 ps in shift at SS; hold -1.4 ps (func) and -16.6 ps (shift) at FF | H2 |
| Capture, all eight ports from the top's pins | 120 ps, 25 ps, +/-40 ps | SS 50.8 ps, 2.6 ps, -16.5 to -9.9 ps; FF 28.4 ps, 1.4 ps, -8.8 to -6.9 ps | H2 |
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

- the top's sign-off misses (run TS1): no top-level buffer on the 160 rx
  lanes, which run straight into the partitions; hold in shift on those
  lanes, which the partitions' func-mode views keep and flat timing finds
  met; two hold endpoints at FF; and the timing audit (sdc, exceptions,
  constrained, clocks), which timed out after 60 minutes; TS1's
  DRC and mutant checks had not ended when it was recorded;
- hold at FF in flat timing (1.4 ps in func, 16.6 ps in shift between the
  clk_csr and clk_core registers, which share clk_core in shift);
- the clock insertion delays, which came out 35 ps (clk_core) and 93 ps
  (clk_csr) short once the wires were extracted;
- the top's mutant check, whose analysis outgrows this machine's memory;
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
the project's own check that stands in.

| Command | What it does |
|---|---|
| `make ci` | the test command: the checks that CI runs, ending in one summary line (about 46 minutes, two groups on 12 cores) |
| `make signoff` | every level rebuilt to GDS, sign-off at each level, then the project's own checks (outside CI) |
| `make signoff-ci` | sign-off's lock, design, bench and coverage checks at both levels |
| `make sim` | both benches in the simulator and in Verilator |
| `make flow` | both levels from RTL through placement, with the partition routed for its views |
| `make route-port`, `make route-top` | each level's clock trees, routing, final DEF and GDS |
| `make port-views` | the routed partition's LEF, GDS and Liberty view per corner |
| `make capture-port`, `make capture-top` | the capture report of the partition, and of all eight ports from the top's pins |
| `make flat-timing`, `make clock-report` | timing and clocks across the hierarchy, flat, from sign-off's netlists and parasitics |
| `make scan-port`, `make scan-top` | a pattern shifted through every chain of each level |
| `make equivalence` | each level's last netlist proved equal to its RTL |
| `make reset-four-state` | the four-state reset run of both levels |
| `make utilization`, `make check-floorplan` | utilization, SLVT share and the floorplan rules |
| `make check-slack`, `make check-slack-routed` | placed and routed slack against the pending list |
| `make signoff-early` | sign-off's constraint checks on each level's placed DEF |
| `make model`, `make model-test` | the Murphi models (outside CI), the reference model's self-checks |

## Documents

[doc/index.rst](doc/index.rst) lists them: the specification, the interface
(pins, registers and formats), the review table, the reference models and
the integration notes.
