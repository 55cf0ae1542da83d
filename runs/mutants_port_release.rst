Partition mutants at the release bars
=====================================

At a release the partition's mutant check counts only the bench named in
``designs/lsc_port.json``. That bench is the top bench (``lsc_top_tb``, with
the partition at ``dut.u_port0``) and its twelve listed runs. The partition
bench ``tb/lsc_port_tb.sv`` is an extra bench in ``signoff/lsc_port.toml``,
which counts in the partition's sign-off runs but not at a release. In run
PR1 the control draw gave 15 of 20 (bar 14). The five survivors are 93,
which survives both benches and stays listed in ``signoff/pending``, and
97, 98, 107 and 108.

The partition bench already catches 97, 98, 107 and 108. It is the top bench
that misses them. In the partition's sign-off run with both benches on the
same sources and layout as PR1 (under ``build/signoff/lsc_port``, 19 of 20),
each of the four was caught by a run of ``lsc_port_tb``: 97 and 107 by
``saturation``, 98 and 108 by ``backlog``. The same holds in the run of
``runs/mutants.rst``. No run of the partition bench was added or changed.

The four mutants
----------------

=======  ======================================  ========================================  ==========================
Mutant   Change                                  What breaks at the partition's pins       Rule
=======  ======================================  ========================================  ==========================
97       ``drop_saturated`` never set            The drop count wraps past 65,535. After   Gaillardia-LSC interface,
         (``rtl/lsc_compressor.sv:327``)         65,629 drops in a row the gap item on     section Trace egress (gap
                                                 ``egr_data`` gives 93 records.            count saturating at 65535)
98       ``win_core`` loaded when ``admit`` is   ``win_core`` follows the next record      Specification, section
         low and held at a window write          while ``win_valid`` is low.               Partition window write
         (``rtl/lsc_occupancy.sv:134``)
107      ``drop_saturated`` loaded only in       The gap count stops one short, at         as for 97
         cycles without a drop                   65,534, and no gap item gives 65,535.
         (``rtl/lsc_compressor.sv:331``)
108      the pop taken whenever the rx FIFO      Once records wait in the rx FIFO,         Specification, section
         has a record (``rtl/lsc_port.sv:167``)  window writes come fewer than 4 cycles    Pipelines and fixed
                                                 apart and repeat a record.                latencies (a pop at most
                                                                                           once every 4 cycles)
=======  ======================================  ========================================  ==========================

Each mutant was made by hand in a copy of ``rtl/`` under the build folder,
with the concurrent assertions taken out, since the mutant check reads the
RTL without them. The four copies reproduce the first failure messages of
sign-off's own mutant runs. The partition runs were then made with the
copy's files in place of ``rtl/``, for example::

    make sim-port SIM_DIR=build/mut_108/tb SIM_RTL_PORT="build/mut_108/rtl/lsc_pkg.sv ..."
    make sim-port-four-state SIM_DIR=build/mut_108/tb SIM_RTL_PORT="build/mut_108/rtl/lsc_pkg.sv ..."

=======  ==========================  ==========================  ========================================================
Mutant   Failing runs, Verilator     Failing runs, four-state    First message
=======  ==========================  ==========================  ========================================================
97       ``saturation``              ``saturation``              ``65629 records missing from the trace ... gap items
                                                                 gave 93``, at 657,049 ns in both
98       all ten                     all ten                     ``win_core changed to 1 with win_valid low, 0
                                                                 expected`` (Verilator, ``capture``, 56 ns), ``changed
                                                                 to x`` (four-state, every run, 11.5 ns)
107      ``saturation``              ``saturation``              ``65629 records missing from the trace ... gap items
                                                                 gave 65534``, at 657,049 ns in both
108      ``backlog``                 ``backlog``                 ``window writes 3 cycles apart``, at 117 ns in both
=======  ==========================  ==========================  ========================================================

Why the top bench misses them
-----------------------------

* 98: the column's window bank uses ``win_core`` only in the cycle of
  ``win_valid``, so the mutant changes nothing at the top's pins, and a
  bench may not look inside the design. Only a bench at the partition's
  pins can catch it.
* 97 and 107: a port must drop more than 65,535 records in a row. At one
  record per 10 ns on the link that is at least 655 us of traffic. The top
  bench simulates 2 to 3 us a second in ``make sim-top`` and 1.3 us a
  second in sign-off's build, so one such run would take several minutes,
  against 40 s for all runs together.
* 108: records must wait in the rx FIFO when a pop is due, which needs
  ``clk_core`` slower than 2.5 ns (a record every 10 ns, a pop at most every
  4 cycles). ``slow_core`` runs at 2.1 ns.

We also ran the seven top runs that the design's list leaves out on each
mutated copy (``make sim-top RUNS="test=slow_core test=queue_slots
test=link_start test=discards test=retire_latency test=log_lost
test=scan_mode"`` in Verilator). All seven pass with each of the four
mutants, so no run of the top bench catches them.

The release figure rises only if the partition bench counts at a release,
that is, if ``designs/lsc_port.json`` names it as the design's bench. That
also moves the partition's power to the partition bench's runs and puts the
partition bench through the gate-level runs. It was not done here, and no
sign-off run was made.

Unmodified RTL
--------------

Every partition run passes on the RTL as it stands, in both simulators, at
the built size and at 2 and 10 cores. The sizes were built as ``make
bench-sizes`` builds them, on a copy of ``lsc_pkg`` with ``CORES`` changed,
with all ten runs (``make bench-sizes`` itself leaves out ``saturation`` and
``full_window``).

=====  ===============================================  ===========  ==========  ===============
CORES  Command                                          Simulator    Runs        All runs (wall)
=====  ===============================================  ===========  ==========  ===============
9      ``make sim-port``                                Verilator    10 passed   5.7 s
9      ``make sim-port-four-state``                     four-state   10 passed   3.8 s
2      ``make sim-port`` on the size-2 package          Verilator    10 passed   4.9 s
2      ``make sim-port-four-state`` on the same         four-state   10 passed   3.1 s
10     ``make sim-port`` on the size-10 package         Verilator    10 passed   7.5 s
10     ``make sim-port-four-state`` on the same         four-state   10 passed   3.8 s
=====  ===============================================  ===========  ==========  ===============

``saturation`` takes most of each figure (4.3 to 6.9 s in Verilator, 1.7 to
2.2 s in the four-state simulator). The bench's run time is unchanged.
