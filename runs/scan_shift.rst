Scan shift of the routed partition
==================================

We shift a pattern through every chain of the routed partition to show that
each chain reaches its ``scan_out`` pin after exactly its length, with the
inversion that its links give it. The run uses the final netlist of P10, as
``make route-port`` rebuilds it (6,236.1 um2 of cells), and
``make scan-port`` runs it in about 20 seconds.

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
``scan_en`` and ``rst_core_n`` high and drives each chain from a tester of
its own, on ``clk_core`` for chains 0 to 3 and ``rx_clk`` for chain 4, both
at 100 MHz and 3.7 ns apart. Each tester cycle applies ``scan_in`` and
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

=====  =======  =====  ==============  ======  ===============  ===============  ======
Chain  Clock    Flops  Link inverters  Parity  Bits compared    First known bit  Result
=====  =======  =====  ==============  ======  ===============  ===============  ======
0      clk_core 2,019  2               odd     256              cycle 2,019      pass
1      clk_core 2,019  4               odd     256              cycle 2,019      pass
2      clk_core 2,019  6               odd     256              cycle 2,019      pass
3      clk_core 2,019  4               odd     256              cycle 2,019      pass
4      rx_clk   1,506  4               even    769              cycle 1,506      pass
=====  =======  =====  ==============  ======  ===============  ===============  ======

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

What was not checked
--------------------

The run shifts only. Capture cycles, shift timing (the cells have no delay
here) and the top's 14 chains through the partitions are not covered. A
two-state run in Verilator was not made.
