Partition sign-off runs
=======================

Runs PS1 to PS3 are whole sign-off runs of lsc_port (``signoff run
signoff/lsc_port.toml``, version 1.6d) on the routed partition of runs P10
and P11, which are the same layout under new net names. Each run records
its figures in ``signoff.csv``.

=====  =====================================  =================  ============================================
Run    Layout and change                      Time               Verdict
=====  =====================================  =================  ============================================
PS1    P10                                    21 min, 8 cores    FAIL: rtl, structure, crossings, equiv,
                                                                 power and ir could not read the netlist;
                                                                 parasitics missing on 32 nets; gatesim
                                                                 failed on seed 1
PS2    P11: names that Verilog accepts, top   73 min, 4 cores    FAIL: crossings (one crossing with no
       bench reset edge at time zero                             entry)
PS3    PS2 with the crossing listed
PS4    P11 streamed again (T17's build)       43 min, 6 cores    PASS, 27 checks
PS5    P13: 65.232 um wide, lanes             26 min, 6 cores    PASS, 27 checks
       asynchronous in shift
PS6    P13 rebuilt by make signoff from a     32 min, 6 cores    PASS, 28 checks
       clean checkout of 57069e6
PR1    P13, with the release bars             50 min, 4 cores    PASS, 28 checks
       (``--release``)
=====  =====================================  =================  ============================================

PS1
---

The netlist that sign-off writes back from the routed database could not be
read: a net and an instance shared a name (``scan_out_0_buffer``), which
Verilog does not allow. The port output buffers, the capture tree's cells
and the scan input links all named their new net after their new cell.
Every check that reads the netlist stopped there::

    ERROR rtl          0 of 1 items passed, 12 s
            error run: yosys exited with 1: .../layout/final.v:195084: ERROR: Failed to detect width for identifier \scan_out_0_buffer!
    FAIL  parasitics   0 of 3 items passed, 223 s
            fail SS: 32 of 37279 loaded nets have no or partial parasitics (unrouted or open?): scan_out_0_buffer, ...

The gate-level runs failed on seed 1 only, at the sixth clk_core edge of the
power-up reset (``clk_csr rose 6 rising clk_core edges into rst_core_n``).
From that random start ``rst_core_n`` was already low at time zero, so the
simulation saw no falling edge and the synchronizers' asynchronous clears
waited for the first clock edge. The top bench now drives each reset high
for 10 ps at time zero and then low, as a pin held low does in silicon.

Timing, routing, DRC, LVS, the grid, the bench, coverage and the mutants
passed. The mutant check passed with 100% of 30 and 75% of 20 in control
logic; its two survivors stand in ``signoff/pending``.

PS2
---

Everything passed but ``crossings``, which could now read the netlist and
found the rx FIFO's ``wr_cleared`` (the write side's answer to the read
side's hold) crossing into clk_core through ``lsc_sync`` with no entry. It
is listed with the other synchronized signals, and the host stream FIFOs'
copies at the top too. Figures of PS2::

    setup_slack_ns=0.021695 hold_slack_ns=0.008421 power_mw=19.805
    die_area_um2=8787.4 core_area_um2=8346.3 cell_area_um2=6189.4
    coverage: lines 99.5%, branches 98.5% by the design's own bench alone
    drc: 15332 markers in 13 rules that stock blocks break too, not judged

PS4
---

PS4 judges the partition of the build that made T17: the layout of P11,
streamed again, whose GDS differs from PS3's only in the stream's dates.
The top's check levels wants a passing partition run on the very GDS
that the top uses, and TS2 had none. PS4 passes with the same figures as
PS3 (setup +21.7 ps, hold +8.4 ps, 19.8 mW), mutants 100% of 30 and 75% of
20 in control logic, and coverage 99.5% of lines and 98.5% of branches by
the partition's bench alone. The top's levels check then passes on T17
(run TE4).

PS5
---

PS5 judges the partition of runs T19 and T20, P13: 65.232 x 134.460 um
for the top's outline of 2.2:1, with the rx lanes bounded as asynchronous
in shift (``signoff run signoff/lsc_port.toml -j 6 --record``, 26 minutes).
Its GDS is the one that T20 merges. Every check passes, and the figures
went to ``signoff.csv``.

=========================  ================  ================
Figure                     PS3 (P11)         PS5 (P13)
=========================  ================  ================
die                        60.048 x 146.34   65.232 x 134.46
die area                   8,787.4 um2       8,771.1 um2
cell area                  6,189.4 um2       6,260.2 um2
setup, SS                  +21.7 ps          +11.5 ps
hold, worst corner         +8.4 ps           +5.2 ps
hold, SS                   —                 +16.5 ps
IR drop, VDD and VSS       0.42%             0.41% and 0.39%
power                      19.8 mW           20.0 mW
exceptions, endpoints      10, 574           12, 654
mutants, all and control   100% and 95%      100% and 95%
=========================  ================  ================

The worst setup path is the scan input of the capture chain into the first
falling-edge capture flop; the worst hold at SS is ``ret_core[2]`` into
its input register. The two new exceptions are the rx lanes' bound and
their hold in shift, which the constrained, sdc and exceptions checks
accept. The mutant draw is the same as PS3's, with mutant 93 the one
survivor in control logic.

PS6 and PR1
-----------

PS6 is the partition's step of ``make signoff`` from a clean checkout of
commit 57069e6 (``runs/signoff_top.rst`` has the whole run). The flow
rebuilt the partition from its RTL in 3.5 minutes, and its final DEF and
its three timing views are byte for byte those of P13, so PS6 judges P13
again, on a GDS streamed anew. Every check passes, 28 of them: the
``record`` check, new since PS5, compares the run's figures with PS5's row
in ``signoff.csv`` and finds them equal (setup +11.5 ps, hold +5.2 ps,
20.0 mW, 8,771.1 um2).

PR1 is the same layout judged with the release bars (``signoff run
signoff/lsc_port.toml --release -j 4 --out build/signoff/PR1``, on P13's
build at commit 57069e6, beside the top's layout). At a release only the
bench named in ``designs/lsc_port.json`` counts for coverage and mutants,
and that is the top bench, which reaches the partition as ``u_port0``. The
partition bench is an extra bench, which counts in sign-off runs but not
at a release. PR1 passes every check, 28 of them:

=========================  =====================  =====================  =========
Figure                     PS6 (both benches)     PR1 (top bench alone)  Bar
=========================  =====================  =====================  =========
lines covered              100%                   99.5%                  90%
branches covered           100%                   98.5%                  90%
mutants, all               100% of 30             100% of 30             85%
mutants, control           95% of 20              75% of 20              70%
=========================  =====================  =====================  =========

With the top bench alone, the partition leaves five mutants of control
logic alive: 93 (the one survivor of both benches, in ``signoff/pending``),
and 97, 98, 107 and 108, which the partition bench catches (``saturation``
and ``backlog``):

* 97 and 107: the compressor's ``drop_saturated`` flag, held or inverted
  (``rtl/lsc_compressor.sv`` lines 327 and 331);
* 98: the occupancy's ``win_core`` written when ``admit`` is low
  (``rtl/lsc_occupancy.sv`` line 134);
* 108: ``pop`` taken with ``fifo_ready`` held at 1 (``rtl/lsc_port.sv``
  line 167).

``mutants_port_release.rst`` shows the partition bench failing on each of
the four in both simulators, and why no run of the top bench can reach
them in its time.

PS8: release 1.1
----------------

PS8 is the partition's step of ``make signoff`` from a clean checkout of
commit 74aceea (run MS3), with the release bars (``signoff run
signoff/lsc_port.toml --release -j 4``), beside the top's layout and the
own checks of scan, utilization, reset and equivalence. The flow rebuilt
the partition in 265 s, and its final DEF and its three timing views are
byte for byte those of P13. PS8 passes all 28 checks in 2,151 s
(``SIGNOFF PASS lsc_port: 28 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults``). The design bench is now the
partition's own (``lsc_port_tb``, eleven runs), and the top bench is its
extra bench:

=========================  =====================  =========
Figure                     PS8 (design bench)     Bar
=========================  =====================  =========
lines covered              100%, 404 of 404       90%
branches covered           100%, 133 of 133       90%
mutants, all               100%, 30 of 30         85%
mutants, control           95%, 19 of 20          70%
setup, SS                  +11.5 ps               0
hold, worst corner         +5.2 ps                0
IR drop, VDD and VSS       0.408% and 0.390%      0.5%
power, ``workload`` at TT  20.125 mW              none
=========================  =====================  =========

Mutant 93 is the one survivor, as in every run since PS3 (its row in
``signoff/pending`` gives the reason). The ``record`` check finds the
figures equal to the partition's row in ``signoff.csv`` (RP1's bench
figure and power, PS5's timing and area).

PS9 and PS10: the mended RTL
----------------------------

The partition's RTL changed only in its idle pattern (lane 4 low on both
edges of every beat), and its layout P14 was rebuilt from it (3 min 51 s).
PS9 (``signoff run signoff/lsc_port.toml --record -j 4``) failed one check
in 1,960 s, ``mutants``: its extra bench, the top bench, did not yet pass
``test=reset_min`` on the mended top RTL (``register port ready 2 rising
clk_csr edges into rst_csr_n``), so no mutant was judged. Its other 26
checks passed. PS10 ran once the top bench was mended (commit f8dac25),
with the release bars, beside the top's sign-off TS7:
``SIGNOFF PASS lsc_port: 28 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults`` in 2,236 s.

=========================  =====================  =====================  =========
Figure                     PS8 (P13)              PS10 (P14)             Bar
=========================  =====================  =====================  =========
lines covered              100%, 404 of 404       100%                   90%
branches covered           100%, 133 of 133       100%                   90%
mutants, all               100%, 30 of 30         100%, 30 of 30         85%
mutants, control           95%, 19 of 20          95%, 19 of 20          70%
setup, SS                  +11.5 ps               +18.5 ps               0
hold, worst corner         +5.2 ps                +1.7 ps                0
IR drop, VDD and VSS       0.408% and 0.390%      0.408% and 0.380%      0.5%
power, ``workload`` at TT  20.125 mW              20.107 mW              none
synthesized cells          31,598                 31,461                 —
=========================  =====================  =====================  =========

Mutant 93 is again the one survivor. The ``record`` check found every
figure within 2% of ``signoff.csv`` (16 of 16 items), so the file keeps
its partition rows. DRC ran its deck on 36 of the die's 98 windows.


PS12: the partition of release 1.1, in make signoff
---------------------------------------------------

PS12 is the partition's sign-off step of ``make signoff`` run MS4
(``signoff run signoff/lsc_port.toml --release -j 4``), on P14 rebuilt from
a clean checkout of commit df7b86f (final DEF and timing views equal to
P14's byte for byte), beside the top's layout T25 and the own checks of
scan, utilization, reset and equivalence: ``SIGNOFF PASS lsc_port: 28
passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults``
in 2,052 s. Its figures are PS10's: setup +18.5 ps at SS, hold +1.7 ps at
FF, IR drop 0.408% on VDD and 0.380% on VSS, 20.107 mW at TT, 100% of lines
and branches, and 30 of 30 and 19 of 20 mutants caught by its own bench
(mutant 93 survives). The bench runs took 10.5 s in all, on the machine
shared with the top's layout. The ``record`` check passed 16 of 16 items.

PS13: the partition beside the register port's mend
---------------------------------------------------

PS13 (``signoff run signoff/lsc_port.toml --release -j 4``) judges P14
again on the sources of the overlap mend, in the work tree at commit
caab5e3, since the partition's sign-off reads the top's RTL and bench too.
The partition's netlist did not change, so the flow kept P14's layout and
views. It ran beside sign-off's record run TR1 of the top: ``SIGNOFF PASS
lsc_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt,
levels, faults`` in 1,740 s. Its figures are PS12's: setup +18.5 ps at SS,
hold +1.7 ps at FF, IR drop 0.408% on VDD and 0.380% on VSS, 20.107 mW at
TT, 100% of lines and branches, and 30 of 30 and 19 of 20 mutants caught by its own bench
(mutant 93 survives). The bench runs took 5.7 s in all, and the ``record``
check passed 16 of 16 items.


PS14: the partition beside the readies' mend
---------------------------------------------

PS14 (``signoff run signoff/lsc_port.toml --release -j 4``) judges P14
again on the sources of the readies' mend, in the work tree at commit
1c873e2, since the partition's sign-off reads the top's RTL and bench too.
The partition's netlist did not change, so the flow kept P14's layout and
wrote its views again, one corner a session. It ran beside the top's
record run TR2: ``SIGNOFF PASS lsc_port: 28 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults`` in 2,190 s. Its figures are
PS13's: setup +18.5 ps at SS, hold +1.7 ps at FF, IR drop 0.408% on VDD
and 0.380% on VSS, 20.107 mW at TT, 100% of lines and branches, and 30 of
30 and 19 of 20 mutants caught by its own bench (mutant 93 survives). The
``record`` check passed 16 of 16 items.

