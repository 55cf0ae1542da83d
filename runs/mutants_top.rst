Top mutants
===========

Sign-off 1.6d's mutant check of the top drew 30 mutants from all the logic
and 20 from the control logic, and ran them against the top bench with the
design's twelve runs and the three extra runs of ``signoff/lsc_top.toml``.
Seven mutants of the all draw (3, 5, 6, 11, 18, 27 and 28) and one of the
control draw (102) survived. Each survivor acts on one instance only, so a
test must reach that very column or port.

Each survivor now fails a run of the top bench. Three checks were added to
existing runs and two runs are new (``queue_slots`` and ``slow_core``, both
in the extra runs of ``signoff/lsc_top.toml``). No mutant is left as
equivalent.

==========  ===============================================  ===============  =======================================================
Mutant      Fault                                            Caught by        First message, in Verilator and the four-state simulator
==========  ===============================================  ===============  =======================================================
102         LOG_POP decode stuck at 1, so every write to a   ``mismatch``     ``LOG_STATUS 00070000 after writes to other registers,
            global word pops the log                                          was 00070010``
5           column 6's report stage ready while its          ``mismatch``     ``LOG_STATUS holds 6 reports, expected 7``
            output waits, so a report is overwritten
28          column 2, queue slot 5, reference bit 69         ``queue_slots``  ``port 2 MISMATCHES (19c) reads 0000001b, expected
            stuck at 1                                                        00000000``
3           column 6, queue slot 6 freed two cycles early    ``queue_slots``  ``port 6 MISMATCHES (29c) reads 00000015, expected
            after its pick                                                    00000000``
11          column 2's comparator offers a core whose last   ``queue_slots``  ``port 2 core 1: stop rose with only 29 records
            record is being taken                                             admitted`` (copy on core 1)
6           port 1's rx FIFO sees bit 2 of the read          ``slow_core``    ``port 1: 1 records missing from the trace before core 8
            pointer stuck at 1 and reports full too early                     ...``
27          port 3's compressor resets a core's last PC      ``egress``       ``trace of port 3, beat 1: full PC 000000000004 where a
            plus four to 0x10004 instead of 4                                 delta from 000000000000 fits``
18          port 6's rx FIFO entry 7 clock gate held open    ``slow_core``    ``port 6: decoded record never sent or out of order:
            by its test enable, so the entry reloads in                       core 1 ...``
            every ``rx_clk`` cycle
==========  ===============================================  ===============  =======================================================

Both simulators give the same first message and time for every mutant but
5, where the four-state simulator fails at the second read of the log.

The new checks
--------------

``mismatch`` now writes every global word except LOG_POP, and one port
register, while the log holds reports, and checks that LOG_STATUS is
unchanged (mutant 102). It then makes the reports of four ports meet on
one branch of the report chain (mutant 5). Twelve references for held
records fill the queue of the port nearest the router on the other branch
and the bus stages in front of it, so the router head waits. The references
of one mismatch on each port of the far branch gather behind them in the
ingress FIFO, far end first. When the held records arrive, the router sends
them one a cycle, so they reach their columns in the same cycle and the four
reports enter the chain together. Each port's report slot is free, so every
report must reach the log. Twelve references exceed the run-ahead rule,
which the interface allows with the ingress stopping until the records
arrive. An earlier version sent the references in chosen and random port
orders without the wait at the router head. It caught mutant 5 on five of
seeds 1 to 9, each time in its first two rounds, whose port orders were
fixed.

``queue_slots`` runs nine rounds. In each, every port holds back the records
of one core with 2 to 7 references sent ahead for them, so the oldest slots
of the queue stay taken while 40 records a port of the other cores, with
their references, pass through the slots above. Once the held records come,
they meet references that waited before they arrived. Over the rounds every
core of every port is held once. This reaches slot 5 of column 2 (28),
a pick of slot 6 with a write two cycles later in column 6 (3), and two
references of one core waiting for one record in column 2 (11).

Mutant 11 changes one core's count, and the tool's text does not say which.
We made a copy for each of the nine cores. Every copy fails
``queue_slots``. The first version of the run held seven cores of each port,
none of them core 1 or 2 on port 2. The copies on cores 0, 1, 2 and 8
pass ``discards``, the only older run with references held ahead on port 2,
which matches the survival, while a copy on all nine cores at once fails it.

``egress`` now sends, as the first record of each core after power-up, one
with pc 4 and instruction word 0. Since the last PC resets to 0 and the
dictionary to zeros, it must go as a sequential PC with a hit on entry 0
(mutant 27). Copies on core 0 and on core 8 both fail.

``slow_core`` stretches ``clk_core`` to 2.1 ns after power-up and sends 160
records on every port at full rate. The specification gives the rx FIFO's
pointer round trip as about 13 ns. In the zero-delay RTL at 740.7 ps it is
under 5 ns, so a record has always left the FIFO before the next one is
written, and the FIFO's full flag and its entries beyond the first cycle are
never used. At 2.1 ns the round trip is about 11 ns. Mutant 6 then refuses
a record when the write side sees one record waiting with the read pointer
at 15, and mutant 18 hands over entry 7 after it has reloaded. This run is
outside the specified ``clk_core`` period. It stands in for the delays that
the RTL lacks. ``workload`` at the nominal period passes on both copies.
Mutant 28 also fails ``slow_core``.

How the mutants were run
------------------------

Each mutation was made by hand in a copy of the RTL outside the
repository, acting on the named instance only. A module that every column
or port shares was given a parameter, or copied under a new name for the
one port. Both simulators ran the copies with the RTL's own assertions left
out, so that only the bench decides. Mutant 5 otherwise trips the report
stage's own assertion in ``mismatch``, so the sign-off check cannot have
counted it.

In Verilator every copy ran all 17 runs, which are the design's twelve and
the five extra runs. The copies of 28, 3 and 11 ran on commit 8a41464 and
the others on commit 6341e49, whose ``mismatch``, ``egress`` and
``slow_core`` are the same. In the four-state simulator each copy ran the
run that catches it.

========  =================================================
Mutant    Runs that fail in Verilator
========  =================================================
102       ``mismatch``
5         ``mismatch``
28        ``queue_slots``, ``slow_core``
3         ``queue_slots``
11        ``queue_slots``, and ``discards`` with all cores
6         ``slow_core``
27        ``egress``
18        ``slow_core``
========  =================================================

On the unchanged RTL at commit 8a41464, all 17 runs pass in Verilator
(34.9 s in all) and in the four-state simulator (19.1 s), with the RTL's
assertions on. ``mismatch`` also passes on seeds 2 to 4, ``queue_slots`` on
seeds 2 and 3 and ``slow_core`` on seeds 2 to 6, in Verilator.

Not run
-------

No sign-off run was made, so the scores with the new bench are not
measured. The default run list of ``make sim-top`` and the run table of
the specification do not yet name ``queue_slots`` and ``slow_core``.
