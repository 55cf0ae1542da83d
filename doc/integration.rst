Gaillardia-LSC integration notes
================================

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface chip, which carries one of it. Its eight trace ports take the
retire records of 64 emulated cores from the link PHY column, and the host
streaming fabric supplies the reference records and takes back a compressed
trace. Each port tracks nine cores, so the block has room for 72. It is a
hard block of 610.4 x 324.0 um with every wide interface on its south edge.
That outline is the one of the latest placement and may still change with
the design.

The pins, registers and formats are in Gaillardia-LSC interface. These notes
say what the chip around the block must provide and what it gets.


Pins
----

==============  =====================================  =====================  =============  =============================
Group           Pins                                   Edge                   Clock          Budget at the pins
==============  =====================================  =====================  =============  =============================
trace port p    ``rx{p}_clk``, ``rx{p}_data[19:0]``    south, in the PHY      ``rx{p}_clk``  valid 300 ps before and after
                                                       column's order                        each clock edge
stop p          ``rx{p}_stop[8:0]``                    south, beside port p   ``clk_core``   output delay 300 ps
host ingress    ``s_axis_*``                           south, host group      ``clk_host``   400 ps in and out
                                                       between ports 3 and 4
host egress     ``m_axis_*``                           south, host group      ``clk_host``   400 ps in and out
host clock      ``clk_host``                           south, host group
core clock      ``clk_core``                           north
register clock  ``clk_csr`` (output)                   north
register port   ``s_axil_*``                           north                  ``clk_csr``    750 ps in and out, from the
                                                                                             ``clk_csr`` pin
resets          ``rst_core_n``, ``rst_csr_n``,         north                  asynchronous
                ``rst_host_n``
test            ``scan_mode``, ``scan_en``,            north                  shift clocks   30% of the 10 ns shift period
                ``scan_in[13:0]``, ``scan_out[13:0]``                                        each way
==============  =====================================  =====================  =============  =============================

The south edge runs, west to east, ports 0 to 3, the host group, then ports 4
to 7, and the order within a port is given in Gaillardia-LSC specification,
section Floorplan. The pin-order files in the hand-off follow it. The block's
constraints assume that each input is driven by a ``BUFx4_ASAP7_75t_L`` and
that each output drives 5 fF.

The block uses M1 to M7 for signals and M8 and M9 for its power mesh, so chip
signals route around it. Its static IR budget of 2% per rail covers the drop
from its M9 straps to its cells. The chip's drop down to those straps adds to
it.


Clocks
------

=============  ===========  ================================================================
Clock          Direction    What the chip provides or gets
=============  ===========  ================================================================
``clk_core``   in           1.35 GHz from the chip clock generator. The mean insertion
                            inside the block is 650 ps at SS, so the chip balances its own
                            ``clk_core`` sinks against the pin plus 650 ps.
``clk_csr``    out          ``clk_core`` divided by two, rising on a rising edge of
                            ``clk_core``. The pin is driven from the leaf level of the
                            register clock tree and toggles about 765 ps after the
                            ``clk_core`` pin at SS. It stops low shortly after
                            ``rst_core_n`` falls and restarts shortly after it rises, so
                            at power-up it is undefined until ``rst_core_n`` has acted.
``clk_host``   in           1.0 GHz from the host streaming fabric, asynchronous.
``rx{p}_clk``  in           400 MHz forwarded by the link PHY with port p's data, duty
                            50 +/- 5%, asynchronous to every other clock.
=============  ===========  ================================================================

The register fabric must be clocked from the ``clk_csr`` pin. Its 750 ps
budgets count from that pin, so any clock tree that the chip builds from the
pin to the fabric's registers comes out of the fabric's share.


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


Host
----

Ingress and run-ahead
^^^^^^^^^^^^^^^^^^^^^

Each ingress beat carries one reference record for the port in TDEST, in
``s_axis_tdata[159:0]``. The upper bits and the reference's parity bit are
ignored. At any time at most 8 references of a port may wait for records that
have not yet reached the port's window. A host that sends each reference only
after its record has been sent on the link keeps this rule whatever its burst
length. Beyond it the port's queue can fill with references whose records
have not arrived, and a beat for a full queue holds back the ingress for
every port until they arrive.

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
``clk_csr``, with one read and one write open at a time. Its budgets are 750 ps
in and out, counted from the ``clk_csr`` pin. During ``rst_core_n`` the clock
is stopped and the port answers nothing, and during ``rst_csr_n`` its ready
signals are low. A transfer that the port accepted before either reset
completes normally, at the latest once ``clk_csr`` runs again. The register
map is in Gaillardia-LSC interface, section Register port.


Resets
------

The three reset pins are active low, asserted asynchronously, and may be
asserted alone, together or in any order. Each must stay low for at least its
minimum length, given in Gaillardia-LSC interface, section Clocks and resets,
with every clock that it clears running. The block releases each one through
its own synchronizers. Each interface closes a few cycles after its reset
falls and accepts a transfer a few cycles after it rises, and the same
section gives these latencies.

At power-up the chip releases ``rst_host_n`` before or with ``rst_core_n``.
``clk_csr`` starts only after ``rst_core_n`` rises, so ``rst_csr_n`` stays
low for at least 16 ns after that. A ``rst_host_n`` released later acts as a
host reset alone, which marks every core out of step and needs a port reset
of every port.


Scan
----

In test mode ``scan_mode`` is 1 and ``scan_en`` is 1 while shifting. Every
clock pin, each ``rx{p}_clk`` included, must then be driven as a 100 MHz shift
clock, so the chip's test logic must reach the forwarded clock pins as well as
``clk_core`` and ``clk_host``. ``clk_csr`` is ``clk_core`` through the bypass
multiplexer, and the reset synchronizers pass the reset pins through. There
are 14 chains, each within one clock domain, and their order is in
Gaillardia-LSC interface, section Test. In functional mode both test inputs are
held at 0.


Hand-off views
--------------

The hand-off is one set of views a level, gathered by ``make handoff`` into
``build/handoff`` from the last routed layout of each level.

=================================  ==================================================  ==========================
View                               Contents                                            Source
=================================  ==================================================  ==========================
partition LEF                      abstract of the routed ``lsc_port``, pins and       ``make port-views``
                                   blocked layers
partition Liberty                  timing view of the routed ``lsc_port`` at the       ``make port-views``, one
                                   slow, typical and fast corners, with propagated     session a corner, from
                                   clocks and extracted wires                          constraints without
                                                                                       ``set_driving_cell``
GDS                                the partition alone, and the top merged with the    ``make route-port``,
                                   eight partitions (the SRAM models have no layout)   ``make route-top``
netlist                            final netlist of each level, with scan chains       the same
SPEF                               parasitics of each level from the flow's            the same
                                   extraction
SDC                                constraints of each level for ``func`` and          in the repository
                                   ``shift``, in one file a level
pin order                          the pin-order files of each level                   in the repository
capture report                     per-lane capture timing of all eight ports from     ``make capture-top``
                                   the top's pins, at SS and FF
=================================  ==================================================  ==========================

The top reads the partition's LEF, GDS and Liberty views in place of the
partition, and its clock tree allows for the partition's own clk_core
insertion that the views carry. No LEF or Liberty view of the top itself is
written, since the chip places the top as its only block of this kind and
reads the top's netlist and SPEF. Sign-off signs a level only with
``SIGNOFF PASS``; the partition has it (run PS3) and the top does not yet.
