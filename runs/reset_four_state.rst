Four-state reset run
====================

A short four-state simulation shows that no control output of either level
is unknown after reset. Every register starts unknown, every clock runs at
its nominal frequency, and each reset is held for the minimum length that
the interface gives. ``make reset-four-state`` runs the top's RTL, the
partition's RTL and the partition's routed netlist of P10 with the kit's
cell models, in about 10 seconds.

Benches
-------

``tb/reset/lsc_top_reset_tb.sv`` drives ``clk_core`` at 740.7 ps,
``clk_host`` at 1.0 ns and each rx clock at 2.5 ns with a phase of its own.
The inputs are held at defined values with nothing valid: the lanes at 0,
``s_axis_tvalid`` and the register port's valids at 0, and
``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` at 1. The test
inputs are 0. All three resets are low from power-up. ``rst_host_n`` rises
at 16 ns and ``rst_core_n`` at 32 ns. ``clk_csr`` starts only after the core
reset, so ``rst_csr_n`` is held for its 16 ns after that and rises at 48 ns.
The run goes on for 400 ns after the last release.

Each output is sampled on every falling edge of its clock, half a cycle
after the rising edge that was counted, and must be 0 or 1 from the closing
latency of the interface on, through the releases and to the end:

===========================================  ================================  ==================================
Outputs                                      Checked from                      Interface rule
===========================================  ================================  ==================================
``rx{p}_stop``, ``scan_out``, the            6th rising edge of ``clk_core``   stops rise within 6 ``clk_core``
partitions' outputs inside the top                                             cycles of ``rst_core_n`` falling
``clk_csr``                                  6th rising edge of ``clk_core``   undefined until that edge
``s_axis_tready``, ``m_axis_tvalid``,        8th rising edge of ``clk_host``   ``s_axis_tready`` within 8
``m_axis_tlast``, ``m_axis_tdest``                                             ``clk_host`` cycles of
                                                                               ``rst_core_n`` falling
``s_axil_awready``, ``wready``, ``bvalid``,  3rd clean rising edge of          ready signals within 3 rising
``bresp``, ``arready``, ``rvalid``,          ``clk_csr``                       edges of ``clk_csr``
``rresp``
===========================================  ================================  ==================================

``clk_csr`` counts only edges from 0 to 1, since it is unknown until the
divider has seen the core reset. At power-up it does not run during the
core reset, so the register port's window opens a few cycles after
``rst_core_n`` rises.

``tb/reset/lsc_port_reset_tb.sv`` does the same for the partition alone,
on its RTL or its netlist, with ``rst_core_n`` low for 32 ns. From the 6th
rising edge of ``clk_core`` it checks ``rx_stop``, ``win_valid``,
``egr_valid``, ``egr_last``, every ``sts_`` output and ``scan_out``. The
data outputs (``win_core``, ``win_record``, ``egr_data``) count only with
their valid and are left out. The netlist runs with the kit's cell models
and no timing, behind the wrappers that the scan shift check writes for the
LVT and SLVT cells.

Each bench prints the first unknown sample of every output with its time
and edge, and the last edge at which each group was still unknown. A run
passes when the simulator exits 0 and the bench's verdict is a pass.

Results
-------

``make reset-four-state``, seed 1, one thread:

=====================  ==================================================  ===============  ======  ======
Run                    Last unknown sample                                 Unknown samples  Time    Result
                                                                           in the window
=====================  ==================================================  ===============  ======  ======
lsc_top, RTL           stops at ``clk_core`` edge 2, partition outputs      0                0.8 s   pass
                       at 3, ``clk_csr`` at 5, host side at
                       ``clk_host`` edge 0, register port at
                       ``clk_csr`` edge 0, ``scan_out`` never
lsc_port, RTL          ``clk_core`` edge 3                                 0                0.3 s   pass
lsc_port, netlist      ``clk_core`` edge 3, ``scan_out`` left out          0                3 s     pass
=====================  ==================================================  ===============  ======  ======

Every group settles at least three edges before its window opens. The
netlist's set-up (chain trace and cell wrappers) adds about 5 s.

In the routed partition ``scan_out`` stays unknown for the whole run (578
samples). Each chain ends on a data flop that no reset clears
(``u_compressor/tail_data[27]``, ``beat_data[3]``, ``beat_data[1]``,
``tail_data[6]`` and ``u_rx_fifo/u_fifo/g_entry[3].entry[50]``). The
interface gives the chain outputs as don't-care in functional mode, so the
netlist run leaves ``scan_out`` out, and its log says so. In the RTL the
partitions' chain outputs are tied to 0, so the top's ``scan_out`` is known
there by construction and says nothing about the netlist. The top's routed
netlist will show the same unknown chain outputs at its pins.

Faulty case
-----------

``make check-reset-four-state-bad`` copies the partition's RTL and applies
``tests/cases/reset_bad/lsc_port.sv.sed``, which deletes the reset of
``egr_valid``. The target passes only when the run fails on the output that
``expected.txt`` names::

  UNKNOWN egr_valid = x at 4.440 ns, clk_core edge 6 from power-up
  FIGURE outputs last unknown at clk_core edge 45, checked from 6
  the faulty reset case failed the check on egr_valid, as it must

``egr_valid`` stays unknown until the first edge after the release, 40
samples in the window.

What was not checked
--------------------

The run starts from unknown registers only, with one seed and no random
start state. The top's netlist is not simulated, since it is not routed. A
reset of one domain alone in mid-traffic, ``PORT_RESET`` and resets below
their minimum length are left to the functional benches. In the RTL an
unknown condition takes the ``else`` branch, which can hide an unknown that
the cells would show; only the partition has a netlist run to cover that.
