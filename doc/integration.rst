Gaillardia-LSC integration notes
================================

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface chip, which carries one of it. Its eight trace ports take the
retire records of 64 emulated cores from the link PHY column, and the host
streaming fabric supplies the reference records and takes back a compressed
trace. Each port tracks nine cores, so the block has room for 72. It is a
hard block of 658.8 x 299.7 um (runs T22 to T27) with every wide interface
on its south edge.

The pins, registers and formats are in Gaillardia-LSC interface. These notes
say what the chip around the block must provide and what it gets, and name
the run behind each figure (see ``runs/README.rst``).


Outline and pins
----------------

The block is built in horizontal rows, south to north: the port buffer row,
the partition row, the distribution strip, the SRAM row and the north strip
(Gaillardia-LSC specification, section Floorplan). The partition row holds
the eight port partitions, each 65.232 x 134.190 um (run P14), 5.13 um
above the south edge, with the host column between ports 3 and 4 at 296.784
to 362.016 um. Every signal pin is on M5 at the die edge. The block routes its
signals on M1 to M7 and its power mesh on M8 and M9, so chip signals route
around it.

==============  =====================================  ==========================  =============
Group           Pins                                   Edge                        Clock
==============  =====================================  ==========================  =============
trace port p    ``rx{p}_clk``, ``rx{p}_data[19:0]``    south, below partition p    ``rx{p}_clk``
stop p          ``rx{p}_stop[8:0]``                    south, beside port p        ``clk_core``
host ingress    ``s_axis_*``                           south, host column          ``clk_host``
host egress     ``m_axis_*``                           south, host column          ``clk_host``
host clock      ``clk_host``                           south, host column
core clock      ``clk_core``                           north, middle of the die
register clock  ``clk_csr`` (output)                   north, beside ``clk_core``
register port   ``s_axil_*``                           north                       ``clk_csr``
resets          ``rst_core_n``, ``rst_csr_n``,         north                       asynchronous
                ``rst_host_n``
test            ``scan_mode``, ``scan_en``,            north                       shift clocks
                ``scan_in[13:0]``, ``scan_out[13:0]``
==============  =====================================  ==========================  =============

The south edge runs, west to east, ports 0 to 3, the host group, then ports 4
to 7. Each port's 30 pins stand at a pitch of 0.96 um straight below its
partition's pins, and the host group's 524 pins fill the host column at
every second or third M5 track. The north pins stand at 0.96 um with
``clk_core`` at the middle of the die. The pin-order file
(``flow/lsc_top/pin_order.cfg``) gives the order, and the table below gives
each pin's place in the final layout of run T27. ``scripts/pin_table.py``
writes it from a final DEF, and it is written again with each new layout::

    python3 scripts/pin_table.py --run T27 --out doc/pin_table.rst build/lsc_top/final.def

.. include:: pin_table.rst

The block's constraints assume that each input is driven by a
``BUFx4_ASAP7_75t_L`` and that each output drives 5 fF.


Clocks
------

=============  ===========  ================================================================
Clock          Direction    What the chip provides or gets
=============  ===========  ================================================================
``clk_core``   in           1.35 GHz from the chip clock generator.
``clk_csr``    out          ``clk_core`` divided by two, rising on a rising edge of
                            ``clk_core``. The pin is driven from the leaf level of the
                            register clock tree, so it toggles with the block's ``clk_csr``
                            registers, about 765 ps after the ``clk_core`` pin at SS. It
                            stops low shortly after ``rst_core_n`` falls and restarts
                            shortly after it rises, so at power-up it is undefined until
                            ``rst_core_n`` has acted.
``clk_host``   in           1.0 GHz from the host streaming fabric, asynchronous.
``rx{p}_clk``  in           400 MHz forwarded by the link PHY with port p's data, duty
                            50 +/- 5%, asynchronous to every other clock.
=============  ===========  ================================================================

The register fabric must be clocked from the ``clk_csr`` pin. Its 750 ps
budgets count from that pin, so any clock tree that the chip builds from the
pin to the fabric's registers comes out of the fabric's share.

Insertion and skew
^^^^^^^^^^^^^^^^^^

The block's trees are built to fixed insertions rather than below a limit,
so that the chip can balance against them. ``clk_core`` reaches the mean of
all its sinks across the hierarchy 650 ps after its pin at SS, and the
``clk_csr`` registers 765 ps after the ``clk_core`` pin, each within 3%. The
chip balances its own ``clk_core`` sinks against the pin plus 650 ps. The
``clk_csr`` registers, and with them the ``clk_csr`` pin, sit 115 ps after
the ``clk_core`` registers.

======================  ====================  ===============  ===============  ====================
Run                     ``clk_core`` mean,    ``clk_core``     ``clk_core``     ``clk_csr`` mean,
                        SS                    skew, SS         skew, FF         SS
======================  ====================  ===============  ===============  ====================
limit                   650 ps, 630.5 to      120 ps           120 ps           765 ps, 742.1 to
                        669.5 ps                                                787.9 ps
T20, flow's extraction  660.4 ps              50.9 ps          85.5 ps          764.1 ps
H5, flat                666.9 ps              51.4 ps          40.9 ps          762.5 ps
H6, flat, T21           666.9 ps              51.4 ps          40.9 ps          762.5 ps
H9, flat, T25           653.4 ps              64.7 ps          47.8 ps          774.0 ps
H10, flat, T27          664.3 ps              43.2 ps          36.5 ps          773.3 ps
======================  ====================  ===============  ===============  ====================

The skew is that across the hierarchy, with each partition's sinks at its
pin's arrival plus its own tree. The T20 means are the ECO stage's measure
after its trim, which put one buffer at the head of the ``clk_core`` chain
(636.1 to 660.4 ps) and one after the ``clk_csr`` bypass gate (748.0 to
764.1 ps) (``runs/top_route.rst``). The skews are those of T20's final stage
reports. At SS the skew is the 50.9 ps that T19 had once routed, since the
trim delays every sink alike. At FF the same reports give means of 427.6 ps
for ``clk_core`` and 441.6 ps for ``clk_csr``, and ``clk_host`` reaches its
registers at 221.5 ps (SS) and 130.5 ps (FF) with no target of its own.

Run H5 times the hierarchy flat, from sign-off's netlists and parasitics of
T20 and PS5 (``make clock-report``). The flat ``clk_core`` mean reads 6.5 ps above the
flow's own, 2.6 ps inside its tolerance, and each partition's skew is
13.0 ps (``runs/hierarchy_timing.rst``). Run H6 times the layout of
release 1.0, T21, the same way, with sign-off's outputs of T21 (TE6), and gives every
figure of H5 to the 0.1 ps: T21 adds only five buffers on host ports, none
on a clock. Run H9 times the layout of release 1.1, T25, the same way, from
sign-off's outputs of TS9 and PS12 (the flat timing step of ``make
signoff`` run MS4), and its figures are the ones that the chip balances
against. Sign-off's parasitics read 3.8 ps above the ECO stage's measure
(649.6 ps), and each partition's skew is 14.5 ps at SS. Run H10 times T27,
the top after the register port's mend, from TS10 and PS13 the same way:
664.3 ps, 14.3 ps inside the window's upper edge, with each partition's
skew at 14.5 ps.


Port budgets
------------

Each budget counts from one reference edge. The rx lanes and the register
port count from a clock pin. The other ports count from their clock's mean
arrival at the block's registers, which is the pin plus the insertion above,
so the chip times them against its own balanced sinks.

==========================  ============================  ===================================  ===============================
Ports                       Reference                     func                                 shift
==========================  ============================  ===================================  ===============================
``rx{p}_data``              ``rx{p}_clk`` pin, both       valid 300 ps before and after each   asynchronous, at most 10 ns,
                            edges                         edge (input delay 300 min, 950 max)  no hold
``rx{p}_stop``              ``clk_core``, mean arrival    output delay 300 ps                  30% of the period each way
``s_axis_*``, ``m_axis_*``  ``clk_host``, mean arrival    400 ps in and out                    30% of the period each way
``s_axil_*``                ``clk_csr`` pin               750 ps in and out                    30% of the period each way
``scan_in``, ``scan_out``   the chain's clock, mean       30% of that clock's period each way  30% of the period each way
                            arrival
``rst_*_n``                 none in func, ``clk_core``    at most 740.7 ps, no hold            30% of the period in, at most
                            mean arrival in shift                                              10 ns, no hold
``scan_mode``, ``scan_en``                                held at 0                            held at 1
==========================  ============================  ===================================  ===============================

Minimum delays are 0 ps except on the rx lanes in func. In shift every
clock pin is a 10 ns shift clock, so 30% is 3 ns each way. In func the scan
pins carry nothing, since no flop takes its scan input with ``scan_en`` low,
but their budgets stand at 30% of their chain's clock (222.2 ps on
``clk_core``, 444.4 ps on ``clk_csr``, 750 ps on an rx clock and 300 ps on
``clk_host``). Two groups are bounded instead. ``scan_in[4]`` to ``scan_in[11]`` are bounded
to 2.5 ns, one rx clock period, and ``scan_out[0]`` to ``scan_out[3]``,
which leave port 7 at the east end of the partition row, to 740.7 ps from
the clock pin with no outside delay.


Link PHY
--------

The link PHY sits next to the south edge and must meet these obligations.

* Send each record as four beats, center-aligned DDR, with the data valid at
  least 300 ps before and after each ``rx{p}_clk`` edge at the block's pins.
  The record layout, beat order and even parity are in Gaillardia-LSC
  interface, section Trace ports.
* Send idle records, exactly the pattern of Gaillardia-LSC interface, section
  Idle record and lock, whenever it has no record to send. While a port is in
  reset or unlocked every stop of that port is high, and the receiver locks
  only on two idle records in a row.
* Sample ``rx{p}_stop`` on ``clk_core``, with 300 ps for the wire and its own
  setup.
* Send no record of core c that starts more than 10 ns after
  ``rx{p}_stop[c]`` rose at the pin. The block's high-water mark counts on
  this, and a record beyond it can overflow the window, which marks the core
  out of step.
* Send no record with a core id at or above 9. Such a record drops the lock.
* Map the chip's 64 cores onto the 72 core ids, for example eight a port.
  The host clears a core's bit in CORE_ENABLE when the link never uses that
  id, so a stray record of it is dropped and reported. A stop bit of an
  unused core stays low except while its port is in reset or unlocked.

At full rate the link carries one record every 10 ns a port, 800 M records/s
in all.

Capture
^^^^^^^

Each port captures its 20 lanes inside its partition, on a rising-edge and a
falling-edge flop for each lane, clocked from the port's ``rx{p}_clk`` pin.
The 40 flops have a clock tree of their own, a root buffer and one leaf
buffer for each half of the lanes, and each lane runs through an input buffer
and a delay built from the same cell types, so the data-to-clock mismatch
tracks across corners. The budget below holds from the block's pins to the
capture flops.

====================================================  =============  ==================
Item                                                  Limit          Corners
====================================================  =============  ==================
insertion, ``rx{p}_clk`` pin to the 40 capture flops  120 ps         SS and FF
skew among the 40 capture flops                       25 ps          SS and FF
data-to-clock mismatch, pin to flop, every lane       +/-40 ps       SS and FF
====================================================  =============  ==================

The data is valid 300 ps on each side of an edge. With 75 ps of setup
uncertainty and 40 ps of mismatch, 185 ps remain for the flop's setup time.
With 8 ps of hold uncertainty and the same mismatch, 252 ps remain for its
hold time.

At the top every trace pin (the 20 lanes, the rx clock and the 9 stop bits
of each port, 240 pins) passes one ``BUFx6f_ASAP7_75t_L`` in the port buffer
row, 3.24 um above the south edge. Each buffer stands straight above its pin
and below the partition pin that it feeds, fixed and in one orientation. The
lanes and their clock thus see the same cell and the same wire length, and
the capture sees the same delay on both
(``flow/lsc_top/port_buffers.tcl``, from run T18 on).

The capture report of all eight ports from the top's pins (``make
capture-top``, run H9 on T25, and H10 on T27 with the same figures) passes at both corners through the port
buffers: insertion 68.3 ps and 37.6 ps, skew 4.7 ps and 1.4 ps, and the
worst mismatch -18.5 ps and -9.0 ps at SS and FF, against 120 ps, 25 ps and
+/-40 ps (``runs/hierarchy_timing.rst``; ``runs/capture_lanes.rst`` has
the worst lanes of H6 on T21).


Host
----

Ingress and run-ahead
^^^^^^^^^^^^^^^^^^^^^

Each ingress beat carries one reference record for the port in TDEST, in
``s_axis_tdata[159:0]``. The upper bits and the reference's parity bit are
ignored. At any time at most 7 references of a port may wait for records that
have not yet reached the port's window. A host that sends each reference only
after its record has been sent on the link keeps this rule whatever its burst
length. Beyond it the port's queue can fill with references whose records
have not arrived. A further beat for that port then waits on the reference
bus until they arrive, and it can hold back later beats of every port
(Gaillardia-LSC interface, section Host ingress).

Port reset
^^^^^^^^^^

A port is reset to recover from an overflow, a loss of lock or
``rst_host_n``, all of which mark cores out of step (OUT_OF_STEP shows them).
The host

1. stops sending references of port p,
2. sets PORT_RESET[p] and keeps it set for at least 8 ``clk_csr`` cycles,
3. clears the bit,
4. reads PORT_STATUS until ready[p] is 1, and only then
5. sends references of port p again.

References accepted before the clear are discarded and never reach the new
queue, even when they wait behind another port's full queue, in which case
ready rises only after they have passed. After ``rst_host_n`` every core of
every port is out of step, so the host resets all eight ports in this way.

Trace decoder
^^^^^^^^^^^^^

The egress carries a lossy copy of the admitted records, coded as in
Gaillardia-LSC interface, section Trace egress. The host's decoder keeps the
same per-port tables as the compressor. On a beat with bit 255 (restart) set
it drops any partial item and clears that port's tables before decoding the
beat from bit 0. A gap item says how many records the compressor dropped while
the egress was full. The compare never waits for the egress.


Register port
-------------

The register port is AXI4-Lite with 12-bit byte addresses and 32-bit data, on
``clk_csr``, with one read and one write open at a time. During
``rst_core_n`` the clock is stopped and the port answers nothing, and during
``rst_csr_n`` its ready signals are low. A transfer that the port accepted
before either reset completes normally, at the latest once ``clk_csr`` runs
again. A register reset that overlaps a core reset, with both pins low at
the same time as at power-up, clears the port's handshakes instead. The
fabric must then be reset too, from the overlap through the first rising
edge of ``clk_csr`` after both pins have risen. The ready signals fall at
once when the overlap begins, the only change of the port's outputs between
clock edges, and stay low through the second edge. An edge of ``rst_csr_n``
must be at least 0.3 ns from the opposite edge of ``rst_core_n``
(Gaillardia-LSC interface, section Clocks and resets). The register map is in
Gaillardia-LSC interface, section Register port.


Resets
------

The three reset pins are active low, asserted asynchronously, and may be
asserted alone, together or in any order. Each must stay low for at least its
minimum length with every clock that it clears running at its nominal
frequency. The block releases each one through its own synchronizers.

==================  ==================  ================================================================
Reset               Minimum             Clears
==================  ==================  ================================================================
``rst_core_n``      32 ns               All ``clk_core`` logic of the top and the ports, every rx domain,
                                        the ``clk_csr`` divider and both halves of the host stream FIFOs.
                                        Register settings keep their values.
``rst_csr_n``       16 ns               The ``clk_csr`` registers, whose settings return to their reset
                                        values. Traffic goes on.
``rst_host_n``      16 ns               All ``clk_host`` logic, both halves of the host stream FIFOs and
                                        the egress output stage. Every core of every port is marked out
                                        of step and every compressor restarts.
PORT_RESET[p]       8 ``clk_csr``       Port p's partition, window pointers, reference queue, comparator
                    cycles              and counters. Its references are discarded until it is ready.
==================  ==================  ================================================================

Each interface closes a few cycles after its reset falls and accepts a
transfer a few cycles after it rises. Gaillardia-LSC interface, section
Clocks and resets, gives these latencies, and the specification derives the
minimum lengths from the longest chain of stages that each reset passes.

``rst_host_n`` is the AXI reset of both host streams, shared with the host
fabric, and the block clears ``s_axis_tready`` and ``m_axis_tvalid`` as soon
as it falls.

At power-up the chip releases ``rst_host_n`` before or with ``rst_core_n``.
``clk_csr`` starts only after ``rst_core_n`` rises, so ``rst_csr_n`` stays
low for at least 16 ns after that. A ``rst_host_n`` released later acts as a
host reset alone, which marks every core out of step and needs a port reset
of every port.


Shift mode
----------

In shift ``scan_mode`` and ``scan_en`` are 1 and every reset pin is held
high. Every clock pin, each ``rx{p}_clk`` included, must then be driven as a
100 MHz shift clock, so the chip's test logic must reach the forwarded clock
pins as well as ``clk_core`` and ``clk_host``. ``clk_csr`` is ``clk_core``
through the bypass multiplexer, so the ``clk_csr`` pin then follows
``clk_core``, and the reset synchronizers pass the reset pins through. The
tester applies each ``scan_in`` bit before the rising edge of its shift clock
in each 10 ns cycle. In functional mode both test inputs are held at 0.

There are 14 chains at the top, each within one clock domain. Every scan
flop of the kit inverts and repair puts inverters on some links, so each
chain's length and parity come from the final netlist. The table gives the
scan report of ``make scan-top`` on the final netlists of T27 (sha256
237c1c6fdfb9) and of the partition of P14 (sha256 1919f015818b), in which
every chain shifts a random pattern exactly. An odd parity means that a chain
delivers its bits inverted.

=======  ================  ========================================  ======  ======
Chains   Shift clock       Route                                     Flops   Parity
=======  ================  ========================================  ======  ======
0        ``clk_core``      10,290 of the top, then ports 0 to 7      26,442  even
1        ``clk_core``      10,299 of the top, then ports 0 to 7      26,451  odd
2        ``clk_core``      10,286 of the top, then ports 0 to 7      26,438  even
3        ``clk_core``      10,292 of the top, then ports 0 to 7      26,444  even
4 to 11  ``rx0_clk`` to    the rx chain of ports 0 to 7              1,506   even
         ``rx7_clk``
12       ``clk_core``      the ``clk_csr`` registers, through the    199     odd
                           bypass
13       ``clk_host``      the ``clk_host`` registers                1,623   odd
=======  ================  ========================================  ======  ======

Each partition adds 2,019 flops to each of chains 0 to 3. Chain 12's flops
belong to ``clk_csr`` in functional mode.

The rx lanes carry nothing in shift. Their only loads, the capture flops,
take their scan input while ``scan_en`` is high, so the constraints treat the
lanes there as asynchronous, bounded to one shift period with hold left out.
The chip's test logic may therefore leave the lanes to the link PHY or drive
them at any time in a shift cycle. The scan shift bench moves every lane at
each edge of its rx clock, and every chain still shifts exactly, on T17
(``runs/scan_shift.rst``) and in the scan reports of T20, of T21 (the
scan step of ``make signoff`` at commit 57069e6), of T25 (the scan step
of ``make signoff`` run MS4, at commit df7b86f) and of T27.


Power
-----

The top's mesh is on M8 and M9 and comes down through the top's M5 to M7
straps to the partitions' M6 straps and the SRAMs' M4 supply pins. Each
partition has its own grid of M1 and M2 rails and M5 and M6 straps. The
block's supply pins are its M9 straps, one pin shape on each
(``flow/lsc_top/pdn.tcl``). In the final layout of T20 the straps stand as
follows, each strap's place being its centre line:

=====  ==========  ======  =======  =======  ===========================  ===========================
Layer  Direction   Width   Gap in   Pitch    VSS                          VDD
                           a pair
=====  ==========  ======  =======  =======  ===========================  ===========================
M8     horizontal  1.6 um  1.6 um   21.6 um  14 straps, y 4.970 to        14 straps, y 8.170 to
                                             285.770 um                   288.970 um
M9     vertical    1.6 um  1.6 um   21.6 um  31 straps, x 5.024 to        30 straps, x 8.224 to
                                             653.024 um                   634.624 um
=====  ==========  ======  =======  =======  ===========================  ===========================

The first strap of each layer stands 2.0 um in from the core's edge, and the
M9 straps run the height of the core (y 2.961 to 297.279 um).

Static IR drop is held to 2% per rail in all. Because the drops of the two
levels add, a partition takes 0.5% and the top 1.5%. The figures come from
the sign-off runs of the partition of P14 (PS13) and the top of T27
(TS10), at the typical corner (0.7 V) and the workload run's
power.

=====================  ============  =================  ======
Level                  Run           Static drop        Limit
=====================  ============  =================  ======
partition, VDD         PS13          0.41% (2.86 mV)    0.5%
partition, VSS         PS13          0.38% (2.66 mV)    0.5%
top, VDD               TS10          1.08% (7.59 mV)    1.5%
top, VSS               TS10          1.07% (7.46 mV)    1.5%
both levels, VDD                     1.49%              2%
both levels, VSS                     1.45%              2%
=====================  ============  =================  ======

The block's 2% ends at its M9 straps. ``signoff/lsc_top.toml`` names no
power sources, so sign-off feeds each net over all of its M9 pin shapes at
once and takes every strap as held at the supply along its whole length (in
TS9, 30 shapes on VDD and 31 on VSS). The chip's grid must deliver that.
It lands on every M9 strap of both nets, with bumps or its own top metal along each strap, and
its own drop down to the straps comes on top of the block's 2%. A chip that
feeds fewer straps, or a strap only at its ends, adds a drop along M9 that
the block's figures do not hold. The block drew 228.8 mW in sign-off's
workload run at TT (TS10, the eight partitions at 20.1 mW each), about
327 mA at 0.7 V.


Hand-off views
--------------

The hand-off is one set of views a level, gathered by ``make handoff`` into
``build/handoff`` from the last routed layout of each level, with a manifest
that gives each file's size, checksum, run and commit
(``runs/handoff.rst``).

============  ==============================================  ==============================================
View          Partition (``lsc_port``)                        Top (``lsc_top``)
============  ==============================================  ==============================================
GDS           the routed layout                               the routed layout, partitions merged (the
                                                              SRAM models have no layout)
LEF           the partition's views                           written by ``make handoff``, at SS
Netlist       the final netlist of the layout, with scan      the final netlist of the layout, with scan
              chains                                          chains
Liberty       the partition's views, one corner a session     written by ``make handoff``, one corner a
                                                              session
SPEF          the partition's views, one per corner           extracted by ``make handoff``, one per corner
SDC           ``func`` and ``shift``, written by              ``func`` and ``shift``, written by
              ``make handoff``                                ``make handoff``
Pin order     ``flow/lsc_port/pin_order.cfg``                 ``flow/lsc_top/pin_order.cfg``
Capture                                                       per-lane capture timing of all eight ports
report                                                        from the top's pins, at SS and FF
============  ==============================================  ==============================================

Each Liberty view is written from the final database with extracted wires
and propagated clocks, so the top's view carries the whole ``clk_core``
insertion in its arcs, the partitions' trees included. The constraints are
read without ``set_driving_cell``, which would count the clock pins' driver
into every arc. The views carry no derate of their own, so a chip that
instances the top's view must derate it as it derates a cell. The view also
leaves out the path exceptions given with ``-through`` or ``-to``, which
makes it tighter than the constraints on the resets' bound, the resets to
the outputs and the bound on scan exits 0 to 3.

The hand-off was last made from T27 and the partition of P14, in the work
tree after TS10 (``make handoff``, ``runs/handoff.rst``), with the same
results as that of release 1.1 from T25 below. On the release 1.1 hand-off
these were run:

* the view check (``scripts/check_views.py``), which holds each level's LEF,
  netlist, SPEF and timing views to the DEF that they came from. It passed at
  both levels: the partition 65.232 x 134.190 um with 505 pins, the top
  658.800 x 299.700 um with 905 signal pins and eleven clock pins, each with
  the same arcs at SS, TT and FF.
* the capture report of all eight ports, from the sign-off outputs of TS9
  and PS12 (run H9).
* ``make handoff-compare``, which times ten boundary paths flat and through
  the top's view alone: the two agree within 2.4 ps at SS and FF on T25, as
  they did within 2.5 ps on T21 and T17.

The GDS goes with its checksum only, and the view check reads neither it
nor the mode constraints. ``make signoff`` run MS4, from a clean checkout of
commit df7b86f, built both layouts, equal byte for byte in their DEFs to
P14 and T25, and judged them (runs PS12 and TS9, ``runs/signoff_top.rst``),
so the hand-off views are those of the layouts that it judged.
