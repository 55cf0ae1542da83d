Partition mutants
=================

Sign-off's mutant check of the partition passed in run PS1 with two
survivors in control logic, 93 and 98. Mutant 98 now fails every run of the
partition bench. Mutant 93 still survives, because it shows at the
partition's pins only on ``win_record`` while ``win_valid`` is low, where no
rule gives a value.

Figures
-------

The run after the change is ``signoff run signoff/lsc_port.toml --only
mutants --out build/signoff/mut_port -j 4`` on commit 12b47c9. It took 570 s
on a machine shared with other jobs. The draw is the same as in PS1.

=================  =====================  ===========================  ==========
Run                All draw (bar 26)      Control draw (bar 14)        Survivors
=================  =====================  ===========================  ==========
PS1                30 of 30               18 of 20                     93, 98
commit 12b47c9     30 of 30 (100%)        19 of 20 (95%)               93
=================  =====================  ===========================  ==========

Both count the partition bench with the design's own bench. The design's
own bench alone gives 100% and 75%, which is what binds at a release. One
mutant of the all draw was proved equivalent and one set aside by rule (a
clock gate's test pin). Mutant 101 (the receiver's reset inverted) counts as
caught because it hangs ``reset_core``.

Mutant 98
---------

Mutant 98 inverts ``admit`` as the enable of ``win_core``, so ``win_core``
follows the popped record's core in every cycle without a window write and
holds during a write. It changes ``win_core`` only while ``win_valid`` is
low. The specification now says that ``win_core`` holds its value between
writes (section Partition window write), and the partition bench checks
this in every ``clk_core`` cycle of every run. With the mutant made by hand
in a copy of the RTL, all nine runs fail in Verilator, the first with
``win_core changed to 1 with win_valid low, 0 expected``. The four-state
simulator fails ``reset`` on the same check, where the mutant loads an
unknown core after the reset. In sign-off's run, ``backlog`` was the first
to catch it.

``win_record`` does not hold between writes. It is loaded from the rx FIFO's
read data in every cycle, and in ``capture`` it changed in 476 cycles
without a write. The specification therefore defines it only with
``win_valid``.

Mutant 93
---------

Mutant 93 holds ``wr_side_held`` at 0 in the rx FIFO's ``wr_ready``, so the
write side accepts a record while it is held. That never changes which
records reach the window. The rx reset comes from the partition's combined
reset through the rx synchronizer, which asserts at once, so the two halves
of the FIFO always enter reset together. The read side is held from the
first ``clk_core`` edge of the reset and reads empty. The write pointer is
cleared once the write side sees that hold, and the read side leaves its
hold only after the write side's cleared answer has crossed with the cleared
pointer. A record that the mutant lets in during the hold is erased with the
pointer, just as a refused one is lost. Once the rx reset ends, the receiver
needs eight idle beats to lock, which outlasts the handshake, so it offers
no record during the hold then. What remains is the data in the FIFO entry
under the read pointer, which ``lsc_occupancy`` loads into ``win_record`` in
cycles without a write.

To see this we dumped every partition output in every ``clk_core`` cycle
from the real RTL and from the mutant, with the same seed, and compared
them.

================================================  ====================================================
Runs, seeds                                       Outputs that differ
================================================  ====================================================
``capture``, ``lock``, ``compress``, ``egress``,  none
``occupancy``, ``backlog``, ``saturation``,
``search``, seed 1
``reset``, seeds 1 to 8                           ``win_record`` alone, in 177 to 620 cycles a run,
                                                  every one with ``win_valid`` low
================================================  ====================================================

A test that caught mutant 93 would have to give ``win_record`` a value while
``win_valid`` is low, which the design does not define. It therefore stays
listed as a survivor.

The reset run
-------------

``reset`` was added for the FIFO's reset handshake. It makes 32 resets at
random points of the traffic, alternately the core reset at its minimum
length of 32 ns and the port reset for 16 cycles, and every fourth stops
``rx_clk`` at the end of its word inside the reset. It checks that no window
write comes between a reset and the relock, that nothing from before a reset
is written after it, that every record queued on the link is written once
the port has locked again, that no record is dropped and no core goes out of
step, and that a port whose ``rx_clk`` stopped stays unlocked with every stop
high. With seed 1, 46 records were lost to the 32 resets.

With the read side's wait for the cleared answer removed in a copy of the
RTL, ``reset`` fails with ``window write between a reset and the relock``,
while the seven older runs that we tried (all but ``saturation``) pass. The
run takes about 0.1 s in Verilator and 0.3 s in the four-state simulator. It
passes in Verilator on seeds 1 to 30 and in the four-state simulator on
seeds 1 and 2.

Not run
-------

The top bench was not changed, and the top's mutant check still does not
run on this machine. No whole sign-off run was made.
