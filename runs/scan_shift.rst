Scan shift of the partition and the top
=======================================

We shift a pattern through every chain of the routed partition, and of the
top with its eight partitions, to show that each chain reaches its
``scan_out`` pin after exactly its length, with the inversion that its links
give it. The partition's run uses the final netlist of P10, as
``make route-port`` rebuilds it (6,236.1 um2 of cells), and
``make scan-port`` runs it in about 20 seconds. The top is not routed yet,
so its run uses the placed top in its place (see `Top with its partitions`_).

Method
------

``scripts/scan_shift.py`` traces each chain in the netlist from
``scan_in[n]`` through the buffers and inverters of each link to the scan
input of the next flop, and on to ``scan_out[n]``. A link that reaches no
scan input or more than one, a loop, a chain that leaves at another pin and
a scan flop on no chain each stop the check. Every flop inverts, since SDFH
and SDFL have only QN, so a chain's parity is its flop count plus the
inverters that repair put on its links. The traced lengths equal those that
the stitch step printed at placement.

The bench (``tb/scan/lsc_port_scan_tb.sv``) holds ``scan_mode``,
``scan_en`` and ``rst_core_n`` high, moves the rx lanes as `Moving rx
lanes`_ describes, and drives each chain from a tester of its own, on
``clk_core`` for chains 0 to 3 and ``rx_clk`` for chain 4, both at 100 MHz
and 3.7 ns apart. Each tester cycle applies ``scan_in`` and
strobes ``scan_out`` at its start, and pulses the clock high from 2.5 to
7.5 ns, as a tester does with a return-to-zero clock. The falling-edge flops
at the head of the rx chain then take their bit in the same cycle as a
rising-edge flop would, and every chain's latency is its flop count. A
random pattern of 2,275 bits (the longest chain and 256 more) goes into each
chain. The bit strobed in cycle j must equal the one applied in cycle
j - length, inverted when the parity is odd, and an unknown bit counts as
wrong. On a miss the bench also reports any other latency and parity that
would fit the pattern.

The simulator runs four-state with the kit's cell models and no timing. The
models exist only as RVT, so the script writes a wrapper for each LVT and
SLVT cell of the netlist in ``build/scan``. Flop outputs get 20 ps in the
wrappers, so that a clock tree of zero-delay buffers cannot race the data.
A run without that delay gave the same result.

Results
-------

``make scan-port`` on seeds 1 and 2:

=====  ========  =====  ==============  ======  ===============  ===============  ======
Chain  Clock     Flops  Link inverters  Parity  Bits compared    First known bit  Result
=====  ========  =====  ==============  ======  ===============  ===============  ======
0      clk_core  2,019  2               odd     256              cycle 2,019      pass
1      clk_core  2,019  4               odd     256              cycle 2,019      pass
2      clk_core  2,019  6               odd     256              cycle 2,019      pass
3      clk_core  2,019  4               odd     256              cycle 2,019      pass
4      rx_clk    1,506  4               even    769              cycle 1,506      pass
=====  ========  =====  ==============  ======  ===============  ===============  ======

All 9,582 scan flops are on a chain. Every flop starts unknown, so the first
known bit at ``scan_out`` marks the chain's length a second way, and it
arrives in exactly the cycle that the trace predicts. Repair put inverters
on nine links, always two at a time (one such pair sits right after
``scan_in[4]``), so here each chain's parity follows its flop count alone.

======================  ===========
Step                    Time
======================  ===========
trace and wrappers      3.5 s
simulation              14 to 20 s
whole target            20 to 25 s
======================  ===========

Faulty case
-----------

``make check-scan-bad`` applies ``tests/cases/scan_bad/edits.txt`` to a copy
of the netlist and of the traced chains. The 700th flop of chain 2
(``u_compressor/dictionary[7][4][31]``) gets its shift enable tied low, and
chain 4 is expected one flop longer than it is. The target passes only when
the check fails on exactly those two chains::

  CHAIN 2 length 2019 parity 1 FAIL, 256 of 256 bits wrong, no known bit
  CHAIN 4 length 1507 parity 0 FAIL, 381 of 768 bits wrong, first known bit at cycle 1506
  CHAIN 4 pattern seen after 1506 cycles with parity 0
  scan shift FAIL: chains 2 4
  the faulty scan case failed the check on chains 2 4, as it must

Chain 2 stays unknown from the cut flop on, since its functional input comes
from unknown logic. A simulation that ends without a result for every chain
counts as a failure of its own (exit status 2), never as a pass.

Top with its partitions
-----------------------

``make scan-top`` gives the simulator the top's netlist and the partition's
routed netlist together, with one module of each. The script traces the partition's five
chains first. A link of the top that reaches ``scan_in[k]`` of a partition
instance then continues from that instance's ``scan_out[k]``, with chain k's
length, parity and link inverters added. Each chain of each of the eight
instances must be on exactly one chain of the top, and in the order that
the interface gives: chains 0 to 3 through ``u_port0`` to ``u_port7``, chain
4 + p through the rx chain of ``u_port<p>``, and chains 12 and 13 in the
top alone. The 32 SRAMs are stubs whose pins are all inputs, so their outputs
stay unknown. None of them is on a chain.

The bench (``tb/scan/lsc_top_scan_tb.sv``) holds ``scan_mode``, ``scan_en``
and the three reset pins high and ties every functional input to 0 but the
rx lanes, which move as at the partition. Each of the ten clock pins has its
own tester at 100 MHz, with the cycle and strobe of the partition's bench,
and each tester starts 0.7 ns after the one before. Chains 0 to 3 and 12
shift on ``clk_core`` (chain 12 through the ``clk_csr`` bypass), chain 13
on ``clk_host`` and chain 4 + p on ``rx<p>_clk``. The pattern is 26,679
bits long (the longest chain and 256 more).

The target takes the top's final netlist once ``build/lsc_top/final.done``
exists. ``SCAN_TOP_NETLIST`` points it at another netlist, Verilog or a
layout database (whose Verilog is written first), and the target then waits
for nothing else. ``SCAN_TOP_PORT_NETLIST`` names the partition's netlist,
by default the routed one.

Until the top is routed, the run uses the top's placed database of the
current build (``3_place.odb``, database sha256 5ed033be751a), with chains
as stitched after global placement, and on the partition's routed netlist
of the same build (sha256 ec59c4c3bcce), whose five chains have the
lengths and parities of P10. Both were copied into ``build/scan_top/inputs``
first::

  make scan-top SCAN_TOP_NETLIST=build/scan_top/inputs/lsc_top_3_place_b.odb \
    SCAN_TOP_PORT_NETLIST=build/scan_top/inputs/lsc_port_6_final_b.v

Seeds 1 and 2 gave the same result:

=====  ===========  =====================  ======  ==============  ======  =============  ===============  ======
Chain  Clock        Route                  Flops   Link inverters  Parity  Bits compared  First known bit  Result
=====  ===========  =====================  ======  ==============  ======  =============  ===============  ======
0      clk_core     top 10,271, ports      26,423  16              odd     256            cycle 26,423     pass
1      clk_core     top 10,271, ports      26,423  32              odd     256            cycle 26,423     pass
2      clk_core     top 10,271, ports      26,423  48              odd     256            cycle 26,423     pass
3      clk_core     top 10,270, ports      26,422  32              even    257            cycle 26,422     pass
4+p    rx<p>_clk    ``u_port<p>`` chain 4  1,506   4               even    25,173         cycle 1,506      pass
12     clk_csr      top                    189     0               odd     26,490         cycle 189        pass
13     clk_host     top                    1,623   0               odd     25,056         cycle 1,623      pass
=====  ===========  =====================  ======  ==============  ======  =============  ===============  ======

On chains 0 to 3, "ports" stands for chain n of ``u_port0`` to ``u_port7``,
2,019 flops each. The top's 42,895 scan flops and all 40 partition chains
are on a chain. The placed top has no inverter on its own links, so every
link inverter here lies in the partitions. As at the partition, each chain's
first known bit arrives in exactly the cycle that the trace predicts.

======================================  ============
Step                                    Time
======================================  ============
netlist from the database               1 s
trace and wrappers                      18 s
simulation                              125 to 136 s
whole target                            142 to 154 s
======================================  ============

The simulator stayed below 1.5 GB on 4 threads.

``make check-scan-top-bad`` applies ``tests/cases/scan_top_bad/edits.txt``
to a copy of the top's netlist. A flop number there counts only the top's
own flops on the chain, because a partition's flops are shared by all eight
instances. The 5,000th top flop of chain 1
(``u_column4/u_queue/g_entry[1].record[32]``) and the 800th of chain 13
(``u_ingress/u_fifo/g_entry[6].entry[79]``) get their shift enable tied low,
and chain 9 is expected one flop shorter than it is. The target passed in
177 s, with the check failing on exactly those three chains::

  CHAIN 1 length 26423 parity 1 FAIL, 217 of 256 bits wrong, first known bit at cycle 26354
  CHAIN 9 length 1505 parity 0 FAIL, 12517 of 25174 bits wrong, first known bit at cycle 1506
  CHAIN 9 pattern seen after 1506 cycles with parity 0
  CHAIN 13 length 1623 parity 1 FAIL, 12565 of 25056 bits wrong, first known bit at cycle 824
  scan shift FAIL: chains 1 9 13
  the faulty scan case failed the check on chains 1 9 13, as it must

Here the cut flops load known functional values, so chains 1 and 13 turn
known early and then carry the wrong bits.

Moving rx lanes
---------------

Both levels' constraints leave out the hold of the rx lanes in shift
(``rx_data`` at the partition, ``rx<p>_data`` at the top). A lane's only
loads are capture flops, and a scan flop takes its scan input while
``scan_en`` is high. In the kit's netlists of SDFHx1 and SDFLx1, D's
pull-down is in series with a transistor gated by the inverted enable, and
D's pull-up is bridged by one, so with ``scan_en`` high D decides nothing.
Their Liberty still keeps an unconditioned hold check on D. The shift check
backs the exception in two ways.

The trace follows each lane through buffers and inverters. At the
partition a lane must reach the D pins of scan flops and nothing else, and
all 20 do, each on its two capture flops (40 in all, every one on chain 4).
At the top, bit k of ``rx<p>_data`` must reach ``rx_data[k]`` of
``u_port<p>`` alone, and all 160 bits do.

Both benches give every lane a new random value in the same time step as
each edge of its port's rx clock, rising and falling, for the whole shift.
The lanes thus move right where a capture flop that took D would sample
them, and every chain must still shift exactly. For each port the bench
counts the clock edges and each lane's changes, and it fails the port
(``LANES ... FAIL``) unless the lanes moved at all 2 x cycles edges and
each lane changed at a quarter of them or more. Random values change at
about half. A log without a ``LANES`` line for every lane port fails the
check as unable to run.

We ran both levels on the netlists of T17: the partition's routed
netlist (sha256 ec59c4c3bcce, as in the placed top's run) and the top's
final database after its ECO (sha256 33895bd9930f), each from the build of
that run::

  make scan-port check-scan-bad check-scan-capture-bad SCAN_SEED=1   # and 2
  make scan-top SCAN_TOP_NETLIST=<T17 top>/6_final.odb \
    SCAN_TOP_PORT_NETLIST=<T17 partition>/6_final.v SCAN_SEED=1       # and 2
  make check-scan-top-bad SCAN_TOP_NETLIST=... SCAN_TOP_PORT_NETLIST=...   # seed 1

=========  ====  =============  ======  ============  ===============================
Level      Seed  Chains         Lanes   Edges a port  Fewest changes of a lane
=========  ====  =============  ======  ============  ===============================
partition  1     5 of 5 pass    20      4,550         2,225
partition  2     5 of 5 pass    20      4,550         2,218
top        1     14 of 14 pass  8 x 20  53,376        26,388 to 26,621 over the ports
top        2     14 of 14 pass  8 x 20  53,376        26,347 to 26,518 over the ports
=========  ====  =============  ======  ============  ===============================

On the final top, chains 0 to 3 hold 26,425, 26,423, 26,415 and 26,432
flops (10,273, 10,271, 10,263 and 10,280 of them the top's), with 22, 36,
58 and 46 link inverters and parities odd, odd, odd and even. The rx chains
and chains 12 and 13 are as on the placed top. All 42,899 scan flops of the
top are on a chain, and each chain's first known bit arrives in exactly the
cycle that the trace predicts. With the lanes moving, ``make
check-scan-bad`` and ``make check-scan-top-bad`` still fail on exactly
their chains (2 and 4, and 1, 9 and 13). The three partition targets took
17 s together and ``make scan-top`` 78 s, of which the simulation took 57
to 79 s on 4 threads.

``make check-scan-capture-bad`` applies
``tests/cases/scan_capture_bad/edits.txt`` to a copy of the partition's
netlist. It holds three faults. The first capture flop of lane 3
(``u_trace_rx/capture_fall[3]``) gets its shift enable tied low, so it
takes its moving lane in shift. Lane 5 also drives the shift enable of the
10th flop of chain 2 (``u_compressor/beat_data[55]``). The bench holds lane
11 still. The target passes only when the check fails on exactly chain 4,
chain 2, the lane port and lane 5, as it did on both seeds (seed 1)::

  lsc_port: lane rx_data[5] reaches u_compressor/beat_data[55]$_DFFE_PP_/SE, which is no capture flop's D pin
  CHAIN 2 length 2019 parity 1 FAIL, 104 of 256 bits wrong, first known bit at cycle 2022
  CHAIN 4 length 1506 parity 0 FAIL, 395 of 769 bits wrong, first known bit at cycle 1489
  LANES rx_data 20 lanes, 4550 edges of rx_clk, fewest changes 0 FAIL
  scan shift FAIL: chains and lanes 2 4 rx_data rx_data[5]
  the faulty scan case failed the check on 2 4 rx_data rx_data[5], as it must

A capture flop that takes D would cut chain 4 with still lanes as well,
since it then loads the lane in place of its scan input, so this fault shows
that the check reaches the capture flops. The lane on a shift enable shows
the trace, and the held lane the count of lane changes.

What was not checked
--------------------

The runs shift only. Capture cycles and shift timing (the cells have no
delay here) are not covered, and a two-state run in Verilator was not made.
The top's table under `Top with its partitions`_ comes from its placed
netlist, and its run on the final netlist of T17 is under `Moving rx
lanes`_. The trace does not check which clock reaches each flop, so a
chain on the wrong clock would still pass the shift, and the chain plan has
no faulty case of its own. The lanes move in the same time step as their
clock edge, with cells of no delay, so the runs show that D is not taken in
shift but not the hold window itself, which rests on the cells' netlists.
At the top the lane trace and the lane count have no faulty case of their
own, and share their code with the partition's.

Runs on the 2.2:1 outline
-------------------------

``make scan-top check-scan-top-bad`` passed on T20's netlist with the
partition of P13: all 14 chains (chains 0 to 3 of 26,437 to 26,449 flops
through the eight partitions, 4 to 11 of 1,506 on the rx clocks, 12 of 189
and 13 of 1,623) shifted exactly in 26,705 cycles, with every rx lane of
every port moving at each edge of its clock (at least 26,475 changes of
53,410 edges), and the faulty case failed on chains 1, 9 and 13 as it
must. The CI dry run of commit b57f27a passed the same step on T21 from a
clean checkout (165 s), and ``make scan-port`` with its faulty cases on
P13 (739 s on a loaded machine).


The scan step of ``make signoff`` from a clean checkout of commit 57069e6
(``scan-port scan-top check-scan-bad check-scan-top-bad``, 738 s) passed on
the released layouts, P13 and T21: the partition's five chains (four of
2,019 flops and one of 1,506) in 2,275 cycles and the top's 14 chains, of
the lengths above, in 26,705 cycles, with every rx lane moving at each edge
of its clock (at least 26,400 changes of 53,410 edges at the top), and both
faulty cases failed as they must.
