Design benches at the release bars
==================================

At a release, sign-off counts only the bench that each level's design
description names, for coverage and for mutants. For release 1.0 that bench
was the top bench at both levels. The top's twelve runs caught 80.0% of
30 mutants (bar 85%), since five mutants fell only to the runs listed as an
extra bench. The partition passed its control bar at 75% of 20 (bar 70%)
only because the partition bench, then its extra bench, did not count.
These runs move the five extra scenarios into the top's twelve runs and
make the partition bench the partition's design bench.

``signoff run ... --release`` refuses ``--only``::

    SIGNOFF ERROR: a release runs every check: drop --only

So the bench checks below ran without ``--release``. Sign-off gives the
score of the design's bench alone in a note ("by the design's own bench
alone, which is what binds at a release") beside the score with every
bench. Both are quoted. The bars are 90% for lines and branches, 85% of 30
mutants drawn over all modules, and 70% of 20 in control logic.

Runs
----

- **BP1**, partition: design, bench, coverage and mutants (``-j 4``), with
  the partition bench as the design bench and the top bench of release 1.0
  as its extra bench. Mutants by the design bench alone: 83.3% and 95%;
  with the top bench: 100% and 95%.
- **BT1**, top: design, bench, coverage and mutants (``-j 4``), with the
  twelve runs below and no extra bench. Mutants by the design bench: 96.7%
  and 100%.
- **BP2**, partition: as BP1, with the partition bench's new ``workload``
  run, its longer ``compress`` and ``occupancy`` runs, and the top bench
  of BT1 as its extra bench. Mutants by the design bench alone: 100% and
  95%; with the top bench: 100% and 95%.
- **RP1**, partition: bench and power, ``--record``: 99.9 M records/s and
  20.125 mW.
- **BT2**, top: design and bench (``-j 6``) with the mended power-up of
  86d8d32 (below): 24 of 24 bench items pass.

Each run passed every check that it ran. Coverage stays at 99.8% of the
top's lines and 99.8% of its branches (BT1), and at 100% and 100% of the
partition's by its own bench alone (BP1, BP2).

The top's design bench
----------------------

Each run of the top bench may now play further sequences after its test,
named by ``+then=`` (Gaillardia-LSC specification, section Verification).
Each sequence keeps its own checks and messages, and the run's watchdog
allows 40 us for each. The five runs that were an extra bench are now
sequences of the design's runs:

===================  ================================================  =====================================
Former extra run     Design run that now holds all of its checks       Mutants that only it caught (TS4)
===================  ================================================  =====================================
``link_start``       ``+test=link_start +then=idle_core``              none
``discards``         ``+test=reset_csr +then=discards``                none
``log_lost``         ``+test=reset_min +seed=2 +then=log_lost``        none
``queue_slots``      ``+test=reset_core +then=queue_slots``            3, 12
``slow_core``        ``+test=reset_port +then=slow_core``              6, 18, 28
===================  ================================================  =====================================

``link_start`` sets up the power-up and stays first in its run.
``idle_core``, which it displaced, follows it with its checks unchanged.
The extra bench of the top is removed, since each of its runs is now a
sequence of a design run with the same task and checks.

In BT1 the runs that caught mutants 3, 12, 6, 18 and 28 are those design
runs, and the twelve runs catch 29 of 30 (96.7%) and 20 of 20 (100%) by
themselves. The one survivor is mutant 9, as before (below).

The bench refuses an order that would change what a sequence tests. A run
of ``+test=idle_core +then=link_start`` fails with "link_start sets up the
power-up and comes first in its run", one of ``+test=slow_core
+then=idle_core`` with "slow_core leaves the bench changed, and idle_core
cannot follow it", and one of ``+then=nosuch`` with "no test named nosuch".

Run time
^^^^^^^^

Sign-off's bench check reported that the twelve runs took 49 s in all
(BT1), on a machine that ran BP1 beside it. Release 1.0's twelve runs took
43 s in TS4, also on a shared machine. The runs share 40 s, so the five
sequences put the bench further over it.

Timed one after the other on one core, with sign-off's own build of the
bench (from BT1) and TS5 running on four other cores, the runs took:

=========================================  ========
Run                                        Time (s)
=========================================  ========
``test=workload``                          1.0
``test=reset_core,then=queue_slots``       4.9
``test=reset_csr,then=discards``           2.5
``test=reset_host``                        2.2
``test=reset_port,then=slow_core``         3.6
``test=reset_min``                         2.3
``test=errors``                            4.8
``test=mismatch``                          7.7
``test=link_start,then=idle_core``         2.7
``test=egress``                            5.1
``test=registers``                         2.8
``test=reset_min,seed=2,then=log_lost``    6.1
all twelve                                 45.6
=========================================  ========

No run takes more than 8 s, but together they exceed the 40 s by about
6 s, and this stays a miss of release 1.1. Shortening a sequence changes
what it tests. For example, ``log_lost`` with rounds of eight records, in
place of sixteen, no longer leaves every report slot free, and then
surely loses only 136 reports where the test needs more than 256. That
change was tried on a copy and dropped. Most of the time goes to the
simulator's scheduling of the bench's timed processes (about 60% of the
``mismatch`` run in a profile), not to the design.

The partition's design bench
----------------------------

The partition is signed off on its own bench at its own pins, as a hardened
block is judged. The reason is in Gaillardia-LSC specification, section
Verification. The top bench stays as its extra bench. Sign-off's design and
bench checks accept the partition bench in that place (BP1: 14 of 14 and
15 of 15 items), and the extra top bench needs no instance name. Sign-off
finds the partition in all eight ports.

With the partition bench alone (BP1), five mutants of the all draw
survived, all of them caught only by the top bench: 25 of 30 (83.3%, bar
85%). The control draw gave 19 of 20 (95%). Three better tests followed,
each from the specification:

======  =====================================================  ======================================================
Mutant  Change                                                 Test that catches it in BP2
======  =====================================================  ======================================================
3       ``u_occupancy.full[6]`` stuck at 0 in ``admit_ok``     ``occupancy``: the overflow of a full window on every
                                                               core, each after a port reset
9       bit 27 of ``s2_difference_top`` stuck at 0 in          ``compress``: a difference of one bit alone at each
        ``delta_fits``                                         place from bit 15 to bit 47, in both directions
19      a dictionary refill of every core's entry on a miss    ``occupancy`` (its records of every core's program)
25      bit 2 of the dictionary's write address inverted       ``workload``: 600 records of all nine cores, each
                                                               program running on through the run
28      bit 4 of ``word_valid`` inverted in ``select_valid``   ``occupancy``
======  =====================================================  ======================================================

The four control mutants that the release bars left to the top bench in
PR1 fall to the partition's own runs: 97 and 107 (the gap count's
saturation) to ``saturation``, 98 (``win_core`` between writes) to
``search``, and 108 (the FIFO pop) to ``backlog``. By its own bench alone
the partition now catches 30 of 30 (100%) and 19 of 20 (95%), and so with
the top bench too (BP2).

The figures of the partition's design bench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sign-off takes a level's power from a run of its design bench. With the
top bench that was the top's ``workload`` with the partition at port 0.
A run of the extra bench cannot be named there::

    error run: power.workload is plusargs, or one of the bench's runs: test=capture, test=lock, ...

The partition bench's new ``workload`` run (every core at the link's full
rate, retires at once, the egress always ready) now gives the partition's
power, 20.125 mW at TT (RP1), against 19.965 mW from the top's workload
(PS5). It also prints the throughput at the partition's pins, 99.9 M
records/s, one port's link, in place of the top's 800. RP1 wrote both
figures to ``signoff.csv`` (``--record``). The top counts each partition
with the partition's own power, so its power rises by about 8 x 0.16 mW
(0.6%), inside the record's 2%, and the top's record is not written again.

Survivors
---------

Top mutant 9 (``u_column6.bank_rst_n`` stuck at 1) and partition mutant 93
(``wr_side_held`` stuck at 0 in ``wr_ready``) survive, and each stays as a
row of ``signoff/pending``. For neither does the interface define an outcome
at the pins that differs:

- Mutant 9 leaves the bank's own reset off, so its access and read-return
  registers keep their start state. With no access during reset, they are
  clear within two ``clk_core`` cycles. Meanwhile the core reset's
  minimum of 32 ns (43 cycles; specification, section Resets and modes)
  holds the column and its comparator in reset, and holds the bank too,
  through ``bank_clear``.
- Mutant 93 changes only ``win_record`` while ``win_valid`` is low, which
  no rule defines (``mutants.rst``).

Sign-off's two proofs of mutant 9 ran in BT1 as in TM1. They built their
models (20.4 GB and 20.3 GB at their peaks, about 11 minutes each, side by
side) and then stopped at their CPU limits of 20 s and 101 s without a
verdict.

Memory of the top's mutant proofs
---------------------------------

Sign-off's mutant check builds two proof models of the top: one for
equivalence ("proof") and one for differences that no output uses
("spread"). Each is a single process. Beside them runs sign-off's own
process, which holds 10 to 13.5 GB in a whole top run. The machine has
47 GB and no swap. A memory sampler (``free`` and the four largest
processes every 5 s) watched runs J4 and MS2.

=====  ======  =================================================================  ==========================================
Run    Cores   The two models                                                     Machine at most
=====  ======  =================================================================  ==========================================
BT1    4       side by side (only bench, coverage and mutants ran), 20.4 and       42.1 GB; both built
               20.3 GB at their peaks, 11 minutes each
J4     4       whole top run: spread started at 11 min and ran alone beside the    39.2 GB; stopped at 23 min, before the
               other checks; proof waited for a free slot                           proof started
TS5    4       whole top run in MS2: spread from 8 to 19 min (20.3 GB peak),       39.5 GB; both built, neither stopped
               then proof from 20 to 31 min (20.4 GB peak)
TS4    6       whole top run in MS1, with PR1 beside it: both stopped by the       —
               kernel (``yosys exited with -9``)
J6     6       whole top run alone: proof from 7 min; spread from 14 min beside    48.3 GB; the kernel stopped the proof
               it (18.7 and 7.5 GB), with sign-off's own 11.7 GB                   (19.1 GB) at 16 min; run stopped
=====  ======  =================================================================  ==========================================

At 8 cores, as in a clean-checkout run on a quiet machine, both proofs were
lost to memory too, and at 6 cores alone (J6) the two models overlapped and
the kernel stopped one. At 4 cores each model waits for a free slot, and in
TS5 the two ran one after the other. With sign-off's own 11 GB and about
8 GB of other checks, they left 7.5 GB free at the worst point.
``scripts/signoff.sh`` ran the top's sign-off on 4 cores for this reason.

Two later runs, with the mended bench, changed that setting:

=====  ======  =================================================================  ==========================================
Run    Cores   The two models                                                     Machine at most
=====  ======  =================================================================  ==========================================
TS6    4       whole top run in MS3: spread from 10 to 24 min (about 20 GB),      47.7 GB at 23 min; both built, neither
               proof from 18 to 33 min (20.4 GB peak); they overlapped for 6 min   stopped
TJ12   12      whole top run alone, on MS3's build: both from 6 min; the kernel    48.2 GB; sign-off's own process (8.7 to
               stopped spread (14.9 GB) at 13 min and proof (20.2 GB) at 20 min    11.7 GB) went on
=====  ======  =================================================================  ==========================================

So 4 cores leave the models their memory only by chance of timing. And on
4 cores the top's sign-off would outlast a working session (TS6,
``signoff_top.rst``). ``scripts/signoff.sh`` now runs the top's sign-off
on 12 cores, where the mutant check passes without the proofs, as in TS4,
and then the mutant check alone on 6 cores, where both proofs ran in TM1.

Gate simulation of link_start from a random start (TS5)
-------------------------------------------------------

Release 1.0 never ran ``link_start`` in gate simulation, since it was an
extra run. In TS5, sign-off's gatesim check runs each design run on both
netlists from three random start states and from all ones. It failed
``test=link_start,then=idle_core`` from the second random start, on the
synthesis netlist and on the final one alike::

    81.81 ns ERROR port 7: decoded record never sent or out of order: core 4 pc abb0423b30a5 insn 2f52141d ...

Port 7 is the port whose rx clock stays stopped from power-up. The same
failure shows in the RTL from random start states
(``+verilator+rand+reset+2``). Sign-off's RTL build of the bench (from
BT1) failed from seeds 15 and 38 of seeds 1 to 46. The project's own
build (``make sim-top``) failed from 4 of 60 seeds: 15, 38, 47 and 52.
On 15 and 47 port 7's stops were low with its clock stopped. On 38 and
52 it sent records that were never sent. A
probe of seed 38 (a scratch copy of the bench, reaching into the design)
shows the cause:

* At time zero port 7's registered core reset ``rst_n`` starts low, and
  its rx reset synchronizer's second stage starts at 1. So ``rx_rst_n`` is
  1.
* ``rst_n`` stays low through the reset and then rises. An asynchronous
  clear that is low from time zero has no falling edge, so the simulated
  synchronizer (``always_ff @(posedge clk or negedge rst_in_n)``) never
  acts. With no rx clock it keeps its start value.
* At 60 ns ``rx_rst_n`` is still 1, the rx FIFO's read side has left its
  hold on a write side that was never reset (``wr_cleared`` at its start
  value of 1), and it pops its random entries.

In silicon a flop's asynchronous clear acts on its level: with the core
reset low, the synchronizer is held cleared, ``rx_rst_n`` stays 0 until
the rx clock runs, and the read side stays held. The specification says
as much (section Resets and modes: a port with no ``rx_clk`` pops nothing).
The other runs drive every rx clock, so their synchronizers are cleared at
the first rx edge inside the reset. The top bench's power-up already lets
each reset pin fall just after time zero for the same reason. It now holds
``rst_core_n`` high for its first 5 ns when an rx clock is stopped, so
that each partition's registered copy rises and falls again.

With that power-up, the project's build of the bench passes
``link_start`` then ``idle_core`` from all 60 random starts (seeds 1 to 60).
TS5's flattened synthesis and final netlists were rebuilt with the mended
bench by sign-off's own commands, in scratch folders. On both, the run
passes from all ones and from random starts 1 to 15, the failing start 2
among them.

The failure is in the simulation's model, not in the design. Still, no
sign-off run has yet passed gatesim with this bench. The release waits on
the next ``make signoff``.
