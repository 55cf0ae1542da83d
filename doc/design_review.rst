Gaillardia-LSC design review
============================

Before design work started, the plan was given with the statement of work to
reviewers who had no part in it. They worked concrete cases through it by
hand: areas and pin counts against the floorplan, budgets across boundaries
and corners, the clock and power plans, and the design's own hazards. They
reported only faults that they could show with a failing case. Nothing was
simulated or laid out. A second review of the same kind gave the cases in rows
13 to 18. Rows 19 and 20 were found after the plan was fixed, by the link flow
model and against the first version of the port-reset drain. Every fix below
is now part of the design as built, and of Gaillardia-LSC interface where it
shows at the pins.

A serious finding gives wrong compares, lost or stale data, or a hang. A
moderate one costs throughput, margin or a budget. The testbench runs are
named by their ``+test`` value and described in Gaillardia-LSC specification,
section Verification. The layout runs are those of the run table, and the
status of every covering run is given below the table.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 30 19

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The asynchronous FIFOs were reset one side at a time. With both
       ingress pointers at 5, ``rst_host_n`` alone sets the write pointer to
       0, the core side sees 11 entries and pops stale references, and the
       egress sends 5 beats again. An rx FIFO whose ``rx_clk`` is stopped
       keeps unknown pointers through the reset.
     - serious
     - A reset of either side clears both halves. The read side reads empty,
       with its handshake low, until both halves are out of reset, and the rx
       FIFO's core side waits for the rx side. The read side leaves its hold
       only after the write side has answered with a cleared pointer, so a
       write side whose clock stopped hands over nothing from before the
       reset.
     - ``reset_core``, ``reset_host``, ``reset_port``, ``reset_min``;
       ``reset_min`` in the four-state simulator, with the rx clocks of four
       ports stopped
   * - 2
     - The receiver could not lock again at full rate. Every slot then holds a
       valid record, so after a core or port reset in mid-traffic no idle
       record comes and the port never locks. A beat slip after lock went
       unseen.
     - serious
     - Every stop of a port is high while the port is in reset or unlocked,
       so the link sends idle records. A parity bit and the core range check
       drop the lock.
     - ``reset_port`` and ``reset_core`` at full rate; ``errors`` (beat slip,
       parity error)
   * - 3
     - Core ids at or above ``CORES`` were accepted. With 8 cores a record of
       core 8 gets base 512, wraps to entry 0 and overwrites core 0's oldest
       record. A reference of core 8 waits at the head of its queue for good
       and stops the ingress.
     - serious
     - The receiver and the column check the core id against ``CORES`` and
       CORE_ENABLE. Such records and references are dropped or discarded,
       counted and reported in FIRST_ERROR.
     - ``errors`` (core ids 9 to 15 with nine cores, and disabled cores, in
       traffic)
   * - 4
     - One lost record shifted every later compare. A full window drops record
       200, reference 200 then meets record 201, and so on. A port reset left
       the comparator's held reference and the references on the bus.
     - serious
     - The high-water mark leaves room for every record that the link can
       still send after stop, so an overflow is an error. It marks the core
       out of step, and its references are discarded until the port reset,
       those already queued in their turn (row 19). The port reset also clears
       the comparator, and the column discards the port's references while it
       is held and through the drain that follows (row 20).
     - ``errors`` (forced overflow); ``reset_port`` (references queued, in
       the comparator and on the bus)
   * - 5
     - ``rst_csr_n`` stopped its own clock. The divider was reset through a
       ``clk_csr`` synchronizer, so ``clk_csr`` never started and the register
       port never answered.
     - serious
     - The divider is reset through the ``clk_core`` synchronizer of
       ``rst_core_n``. ``rst_csr_n`` resets only the ``clk_csr`` registers.
     - ``reset_csr`` (at power-up and in mid-traffic, with an access in the
       first cycle after)
   * - 6
     - The reference path was sized for the average rate. With 16-beat bursts
       per TDEST, 4-entry queues behind an 11-cycle credit loop and a 3-cycle
       compare loop give about 666 M records/s, short of 800.
     - serious
     - A valid/ready register stage on the reference bus in each column,
       8-entry queues, and one compare issued per cycle because the read
       pointer advances when the read starts.
     - ``workload`` with 16-beat bursts per TDEST, at 800 M records/s
   * - 7
     - One waiting reference stopped every port. A reference for a core whose
       record is late blocks its port's queue, then the ingress, and within
       4.5 us all 64 stops are high.
     - moderate
     - The comparator takes the oldest queued reference whose core's window
       holds a record. The host keeps at most 8 references of a port waiting
       for records that have not reached the window, which it can count
       against the records sent on the link.
     - ``idle_core``
   * - 8
     - The packer kept partial beats. Up to 223 bits of a port's last records
       never reach the host once the port goes quiet.
     - moderate
     - A partial beat is flushed, padded after an end item, after 32 idle
       cycles and whenever a stop rises.
     - ``egress`` (every record reaches the host by the end of the run)
   * - 9
     - ``clk_csr`` had no latency relation to ``clk_core``. Built only to stay
       below 765 ps, the register clock could arrive 70 to 190 ps before the
       core clock, so setting transfers miss hold and the AXI4-Lite outputs
       lose their margin.
     - moderate
     - Both trees are built to their values, 650 ps and 765 ps, and the
       ``clk_csr`` pin is driven from the leaf level of its tree.
     - clock reports at SS and FF; timing of the ``clk_csr`` and ``clk_core``
       transfers and the register port in ``func`` (no clock tree is built
       yet)
   * - 10
     - The distribution strip, then 14 um, was too narrow. It needs about 430
       horizontal wires and had about 355 usable M4 and M6 tracks.
     - moderate
     - The strip was widened to 22 um (560 usable tracks). The top's own
       logic then came out at 2.6 times its estimate, and the outline step
       now grows the strip to 50.5 um for the cells (die 610.4 x 324.0 um,
       run T7), where the buses take a third of the tracks.
     - placement density of runs T4 to T7; the top's global-route
       congestion (not run yet)
   * - 11
     - IR drop was budgeted on the statement's macro figures alone, but the
       SRAM models charge 1.345 pJ per clock edge. Clocked every cycle that
       is about 3.6 mW a macro and about 3 W/mm2 over a column.
     - moderate
     - Each macro's clock is gated on access, and the drop is judged on the
       models' power plus the statement's figures.
     - the top's IR run (not run yet)
   * - 12
     - Mismatch reports had no route to the log. Eight 332-bit reports would
       meet at one point in the north strip.
     - moderate
     - Reports travel on a chain along the north strip, one across each
       column boundary. Each comparator holds one report and only counts
       further mismatches while it is full.
     - ``mismatch`` (mismatches on several ports at once)
   * - 13
     - The parity bit took part in the compare. With wdata masked, a record
       with wdata = 4 and a reference with wdata = 3 differ in parity, which
       lies in the unmasked flags, so a false mismatch is reported. About half
       of all masked differences fail this way, and a host that leaves the
       bit at 0 gets false mismatches on equal records.
     - serious
     - Parity is checked by the receiver only and never compared, whatever
       the masks. Its value in a reference is ignored.
     - ``mismatch`` (masked differences with differing parity, references
       with either parity)
   * - 14
     - Records lost other than by overflow left their cores unmarked. A bit error
       on port 2 drops the lock, core 3's records on the link are lost, and
       the host's references for them shift every later compare of core 3.
       Once the records end, eight unmatched references fill the queue and
       stop the ingress. ``rst_host_n`` alone likewise clears up to eight
       accepted references while the windows keep their records.
     - serious
     - A loss of lock marks every core of the port out of step, and
       ``rst_host_n`` marks every core of every port. Their references are
       discarded until the port reset.
     - ``errors`` (parity error in traffic); ``reset_host``
   * - 15
     - References sent before a port reset could enter the queue after it.
       Port 5's queue is full and its beat waits at the router, with three
       old references of port 2 behind it. Port 2's reset bit is set and
       cleared meanwhile. When port 5 moves, the three old references enter
       port 2's empty queue and every later compare of that core is off by
       three.
     - serious
     - After the bit is cleared the port stays in reset, discarding its
       references, until every ingress beat accepted before the clear has
       left the ingress FIFO (or a host reset has flushed it) and every beat
       of the port that the router sent has reached its column (row 20).
       PORT_STATUS.ready then rises, and the host sends no reference of that
       port until it reads it.
     - ``reset_port`` (with another port's queue blocking the router)
   * - 16
     - A reset's asynchronous assertion reached synchronous-reset flops whose
       clock keeps running. ``rst_core_n`` falling near a ``clk_core`` edge
       can leave the divider metastable and put a short pulse on
       ``clk_csr``, which clocks registers that are not in reset.
       ``rst_host_n`` clears the ``clk_core`` halves of the host FIFOs while
       the router and egress chain run, so their pointer and handshake flops
       can disagree.
     - serious
     - Where a reset reaches the divider or the FIFO half of a domain that
       keeps running, its assertion is synchronized to that clock as well as
       its release. The minimum reset lengths include it.
     - ``reset_min`` (each cycle of a transfer between clocks),
       ``reset_core`` and ``reset_host``; the sign-off crossing check (raw
       resets reach only synchronizers), not run on the full design yet
   * - 17
     - A port or host reset left the host's trace decoder without a restart
       point. A record half sent when the port is reset is never completed,
       and the decoder reads the next record as its tail and decodes with old
       dictionaries. ``rst_host_n`` alone loses egress beats while the
       compressors keep their state, and no gap item is sent.
     - moderate
     - Bit 255 of a beat is a restart flag. It is set on a port's first beat
       after its port reset, ``rst_core_n`` or ``rst_host_n``, with the
       compressor state cleared, and the decoder then drops its partial item
       and tables.
     - ``egress``, ``reset_port``, ``reset_host`` (the bench's decoder
       restarts on the flag)
   * - 18
     - A core reset alone withdrew ``m_axis_tvalid``. With a beat waiting and
       TREADY low, ``rst_core_n`` cleared both halves of the egress FIFO and
       TVALID fell without a transfer, which AXI4-Stream forbids and which
       can hang a fabric arbiter that has granted the beat.
     - serious
     - The output beat and TVALID sit in a ``clk_host`` register stage that
       only ``rst_host_n`` clears. A core reset empties the FIFO behind it,
       and the held beat stays until the host takes it.
     - ``reset_core`` (a beat waiting with TREADY low)
   * - 19
     - References of a core could be stranded by its out-of-step mark. In
       the link flow model core 0 overflows, and the reference for the
       dropped record enters the queue before the mark reaches the column. It
       is never compared, since the core's records are now dropped. A second
       one fills the queue and stops every port's ingress. A loss of lock or
       ``rst_host_n`` strands references that the host sent ahead of their
       records in the same way.
     - serious
     - A queued reference of an out-of-step core is discarded in its turn,
       without a read. It counts in REF_DISCARDS and gives FIRST_ERROR cause
       6. The core is offered to the queue whether or not its window holds a
       record.
     - ``errors`` (references queued, then a loss of lock), ``reset_host``
       (released after ``rst_core_n``, references queued); the link flow model
   * - 20
     - The first drain waited a fixed 16 cycles for the reference bus to
       empty after the ingress count was reached, which holds only while no
       beat on the branch waits for its own full queue. Port 1's queue is
       full and its beat waits in column 1 while port 0 is reset. Port 0's
       old references wait behind it in columns 2 and 3, and reach port 0's
       new queue after ready has risen.
     - serious
     - The router counts each port's beats as they leave the router head, and
       the column counts every beat of its port that its bus stage takes,
       queued or discarded. The drain ends only when the two counts are
       equal. Both counts and the router's branch stages are cleared by the
       core reset alone, so the drain no longer depends on the host's
       run-ahead rule.
     - ``reset_port`` (a port reset behind the full queue of a port nearer
       the router on the same branch)

Status of the covering runs
---------------------------

Every bench run named above passes. In the CI run of a clean checkout
(runs P7 and T9) sign-off's bench check passed all twelve runs of the top
bench at both levels, ``workload`` at 800 M records/s, and the partition
bench's seven runs passed in the four-state simulator. Both benches also
pass in the four-state simulator, where they fail on any unknown control
output after reset.

The bench's known gaps stand in the project's list of open items: no run
enters scan mode, only the built ``CORES`` is simulated, no run reaches the
top's 16-bit counter limits, only the partition bench varies the rx clock's
duty, the retire latency and the report slot's drops are checked only
loosely, and no run puts a retire in the cycle of a pop that meets a full
window.

Of the layout runs, both levels meet the functional clock after placement
(P7 by 51.2 ps, T9 by 34.4 ps) and the shift clock by over a nanosecond, with
no unconstrained endpoint. The rows that name clock reports, global-route
congestion or the IR run are not covered yet, since no clock tree, routing,
parasitic extraction, IR analysis, DRC or LVS has been run at either level.
