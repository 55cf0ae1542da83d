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
       holds a record. The host keeps at most 7 references of a port waiting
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

Floorplan at 2.2:1
------------------

The floorplan at 2.2:1 (658.8 x 300.0 um, eight partitions of 65.232 x
134.46 um and a port buffer row below them) was reviewed in the same way,
from the statement of work and from Gaillardia-LSC specification, sections
Floorplan and Clock structure with Capture budget and clk_core skew. The
review worked every case below by hand. Cell and macro sizes come from the
ASAP7 library views, and the delays are estimates from its LVT timing tables
at SS and FF with the platform's clock-wire RC (51 ohm and 0.145 fF a
micron). Nothing was simulated or laid out for the review. The layout runs
were set against the cases only after every case was settled. Run T18 is
the first of this floorplan and T19 follows with the same floorplan.

.. list-table::
   :header-rows: 1
   :widths: 4 20 46 30

   * - No.
     - Case
     - Finding
     - Covered by
   * - 21
     - The partition's north edge carries about 480 pins on M5 at every
       second track (96 nm) of its 65.232 um.
     - Holds. The edge has 679 places, so the pins take 71% of them and
       leave 199 places (19.1 um) for the partition's M5 straps where they
       reach the edge.
     - None yet. No record of P12, T18 or T19 gives the pins' places or a
       detailed route of them.
   * - 22
     - The partition's south edge carries 30 pins a port (20 lanes,
       ``rx_clk`` and 9 stop bits), and each passes one BUFx6f placed
       straight above its pin in one row.
     - Fails at a packed pitch. The pins take 30 of the 679 places, but a
       BUFx6f is 0.54 um wide, so the 30 buffers take 16.2 um of the row
       and each stands over its pin only if the pins are at least six places
       (0.576 um) apart, 17.3 um a port. Packed at every second track, as
       the host pins are, the 30 pins span 2.8 um and at most six buffers
       can stand over their pins. The specification gives no pitch for the
       trace pins and must give one of at least 0.576 um.
     - None yet. No record of T18 or T19 gives the trace pins' pitch or the
       buffers' places.
   * - 23
     - The top's south edge carries 8 x 30 trace pins under their
       partitions and about 525 host pins in the host column.
     - Holds. The host column's 65.232 um gives 679 places, of which the
       host group takes 77%. The whole edge of 658.8 um gives 6,862 places
       for about 765 pins.
     - T18 (record Route capacity) confirms that the host streams stay in
       their column. Every net that crosses the partition row at mid-height
       does so there (294 on M3, 219 on M5, 187 on M7), under a fifth of
       the column's tracks. No record gives the pins' places.
   * - 24
     - The top's north edge carries the register port, ``clk_core``,
       ``clk_csr``, the resets and the test pins.
     - Holds. With 32-bit data the AXI4-Lite port has about 110 pins, and
       with the clocks, resets and scan pins the edge needs fewer than 200
       of its 6,862 places.
     - None yet. No record gives the north pins.
   * - 25
     - The distribution strip (36.45 um) carries about 430 bus wires on M4
       (48 nm) and M6 (64 nm) at 70% usable.
     - Holds. The strip has 759 M4 and 569 M6 tracks, 930 usable. The
       egress chain (256 data, 3 dest, last and valid bits) and the
       reference bus (160 record, 3 port and valid bits) with their two
       ready wires are 427 wires at a column boundary, 46% of the usable
       tracks and 32% of all. The plan's 22 um strip (560 usable) gives
       77%, as the specification says.
     - T18 (record Route capacity) confirms that the buses fit, and shows
       the top's own wiring doubling the demand. The worst cut (P2 to P3)
       carries 517 nets on M4 and 329 on M6. Its 62.6% is taken over 826
       M4 tracks, because the check's strip runs up to the macros' bottom
       (39.69 um). Over the specification's 759 tracks the same 517 nets
       are 68.1%, and the 534 at the gcell edge west of the boundary are
       70.4%, over the limit. The margin therefore rests on the 3.24 um of
       SRAM row below the macros, which the specification's strip, and its
       quote of 62.6% as a share of that strip, leave out.
   * - 26
     - The channels between partitions (8.21 um) against the plain-channel
       limit of 12 um, and the width of the nine columns.
     - Holds. A channel is 152 sites (8.208 um) and a partition 151 steps
       of 0.432 um, the common pitch of sites and M5 tracks, so a column is
       73.44 um and every partition's origin is a multiple of 0.432 um.
       3.024 + 4 x 73.44 + 65.232 + 4 x 73.44 + 3.024 gives 658.8 um, and
       the host column lies at 296.784 to 362.016 um, centred on the die.
     - T18 (record Route capacity) confirms it. Its DEF has channels of
       8.208 um and the host column at 296.784 to 362.016 um, and no net
       crosses any channel at mid-row.
   * - 27
     - Each port's capture. The lanes and ``rx_clk`` pass the port buffer
       row, the clock then a root buffer and one leaf buffer for each half
       of the lanes, and the 40 capture flops sit in a fence at the rx pins.
       The limits are 120 ps insertion, 25 ps skew and +/-40 ps mismatch.
     - Holds on the estimates. With an LVT BUFx6f at each stage, a 30 ps
       slew at the pin and 20 flops on each leaf, the clock takes 24 + 22
       + 31 = 78 ps at SS and 43 ps at FF from the top's pin, which leaves
       42 ps of the insertion limit. The clock pin sits between
       ``rx{p}_data[9:0]`` and ``rx{p}_data[19:10]``, so the two leaves
       serve mirrored halves and their skew is a few ps. The port buffers
       of lanes and clock cancel, so each lane's delay must equal the root
       and leaf, about 54 ps at SS and 28 ps at FF. The 40 scan flops
       (1.35 um each) fill about five rows of a fence as wide as the 21 rx
       pins at 0.576 um. The window leaves 300 - 75 - 40 = 185 ps for setup
       and 300 - 8 - 40 = 252 ps for hold.
     - None on this floorplan yet. On T17, which had no port buffers, the
       capture report gave 50.9 ps insertion, 2.6 ps skew and -16.5 ps
       mismatch at SS (record Capture timing by lane), close to the 54 ps
       estimated here for root and leaf.
   * - 28
     - Each SRAM column holds two 256x128 macros (16.72 um), two 256x32
       macros (8.36 um) and two lanes of 10.64 um in 73.44 um.
     - Holds. The row takes 71.44 um from 1 um inside the column, which
       leaves 1 um at its other end and 2 um between neighbouring columns.
       Bank A's 256x32 and bank B's 256x128 abut on edges without signal
       pins, and their M4 supply pins stop 48 nm inside each edge and meet
       the same net across it. The 84 um macros, 3.24 um into the 89.91 um
       row, end 2.67 um below the north strip, and the orientations (MY,
       R0, MY, R0) turn every pin edge to a lane.
     - T18 (record Route capacity) puts the macros' bottom at 179.280 um,
       3.24 um into the SRAM row as specified. No detailed route of this
       floorplan is recorded.
   * - 29
     - The ``clk_core`` trunk from the north pin reaches every sink at a
       mean of 650 ps.
     - Holds. The trunk runs 142 um down to the middle of the strip and
       294 um along it, about 454 um to P0's pin, and the partition's far
       corner lies some 167 um beyond. With a BUFx12f every 60 um a stage
       takes about 39 ps at SS (24 ps of cell and 15 ps of wire), so P0's
       pin is reached at about 300 ps and its farthest sinks under 500 ps
       with a four-level partition tree. The nearer taps are padded to
       match, and 650 ps leaves room for that.
     - None on this floorplan yet. On the previous floorplan the tree
       builder's own tree reached 434.5 ps over the hierarchy and a delay
       chain made up the rest (T10, record Top clock trees and routing).
   * - 30
     - The ``clk_core`` skew is at most 60 ps in a partition and 120 ps
       across the hierarchy, at every corner.
     - Holds at SS. At FF it holds only with the trunk on M6 or M7, or
       with room left at SS. The macro clocks lead the column registers by
       about 50 ps, so every register sink must arrive within 70 ps after
       those registers, of which a partition may use 60 ps by itself. The
       padding of the near taps is cells, which at FF keep 0.54 of their SS
       delay, while the wire of the far taps does not shrink, so the far
       taps fall behind by about half their extra wire delay. P0's 113 ps
       of trunk wire on the clock-wire RC opens about 51 ps at FF beyond
       the balance at SS, and on M7 (12.5 ohm a micron) about 13 ps. The
       specification must name the trunk's layers.
     - None on this floorplan yet. On the previous floorplan T16 gave
       116.5 ps at SS and 132.6 ps at FF, over the limit at FF as this case
       warns (record Top clock trees and routing).
   * - 31
     - The ``clk_csr`` divider sits beside the ``clk_core`` pin, its output
       passes the bypass multiplexer and its own tree reaches the register
       block at 765 ps, each insertion within 3%.
     - Fails unless the specification says where the divider takes its
       clock. The divider's flip-flop is a ``clk_core`` sink. Clocked from a
       tap balanced at 650 ps, its clock to output (72 ps at SS for a
       DFFHQNx1), the multiplexer (about 25 ps) and one tree level (about
       30 ps) give about 777 ps, within 742.1 to 787.9 ps. Clocked beside
       the pin at some 20 to 30 ps, it is about 620 ps ahead of the mean,
       far beyond the 120 ps of skew, and the ``clk_csr`` tree needs about
       620 ps of delay cells. Either the divider takes a balanced tap, or
       the specification excludes it from the skew with its reason. Within
       both tolerances the offset between the domains ranges from 72.6 to
       157.4 ps, so settings keep 583.3 ps for setup and status paths must
       hold for up to 165.4 ps, not the 115 ps that the specification
       counts.
     - None on this floorplan yet. The previous floorplan's runs clock the
       divider early on purpose (466.7 ps in T14c) and report it apart from
       the skew, which the Clock structure section does not say (record Top
       clock trees and routing).
   * - 32
     - The outline against an aspect ratio of 2.09 to 2.31, the die-area
       goals (partition 8,520 to 9,050 um2, top 191,700 to 203,600 um2)
       and utilizations of 68% and 62%.
     - Holds. The height is 1,111 rows of 0.27 um (299.97 um, which the
       specification rounds to 300.0). The die is 197,620 um2 at 2.196:1,
       and the partition 8,771 um2. The top's core (652.8 x 294.0 um,
       191,900 um2) holds 70,169 um2 of partitions and 28,090 um2 of SRAMs,
       51.2%, so 62% leaves 20,700 um2 for the top's own cells. Neither
       utilization can be checked from these sections, which give no cell
       area.
     - T18, as the specification's section Utilization, area and threshold
       voltage quotes it, gives 658.8 x 300.0 um and 62% with 20,700 um2
       of cells at placement start, and P12 the partition's 68%. Neither
       run has a record of its own yet.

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
no unconstrained endpoint. The rows that name clock reports or the IR run
are not covered yet, since no clock tree, parasitic extraction, IR analysis,
DRC or LVS has been run at either level.

Row 10's strip is now the 36.5 um strip of the floorplan at 2.2:1, and its
global-route congestion is covered by run T18 (record Route capacity). Its
worst column boundary takes 62.6% of the M4 tracks of the check's strip,
which on the specification's narrower strip would be 68.1%, or 70.4% at the
gcell edge west of the boundary (row 25). Of the floorplan's rows, T18
covers row 26 in full and rows 23, 25 and 28 in part, and gives the outline
of row 32 as the specification quotes it. No record of run T19 exists yet,
and no run of this floorplan has a recorded pin placement, clock report,
capture report or detailed route, so rows 21, 22, 24, 27, 29, 30 and 31 are
not covered. Rows 22, 30 and 31 need a change before they can hold: a pitch
for the trace pins, the trunk's layers, and a rule for the divider's clock.
