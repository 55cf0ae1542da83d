Gaillardia-LSC interface
========================

This is what the block shows at its pins and registers. A testbench that
drives only the pins must be able to check everything below. Numbers are for
the built size, ``CORES`` = 9 (``lsc_pkg``); where a value depends on
``CORES`` the rule is given as well.

Sizes used below:

=========================  ==================================  ==========
Name                       Rule                                CORES = 9
=========================  ==================================  ==========
``CORES``                  cores tracked per port (2 to 10)    9
``WINDOW``                 floor(512 / CORES) entries a core    56
``HIGH_WATER``             WINDOW - 12                          44
reference queue            entries a port                      8
ingress FIFO               beats                                8
rx FIFO                    records a port                       8
mismatch log               reports                              16
=========================  ==================================  ==========

Clocks and resets
-----------------

==============  =====  ===========================================================
Pin             Dir    Description
==============  =====  ===========================================================
``clk_core``    in     1.35 GHz (740.7 ps), main clock
``clk_csr``     out    ``clk_core`` divided by two, the register port's clock
``clk_host``    in     1.0 GHz, host streams, asynchronous
``rx{p}_clk``   in     400 MHz forwarded trace clock of port p, asynchronous
``rst_core_n``  in     core reset, active low, asynchronous assertion
``rst_csr_n``   in     register reset, active low, asynchronous assertion
``rst_host_n``  in     host stream reset, active low, asynchronous assertion
==============  =====  ===========================================================

A change within N cycles of an event has happened by the Nth rising edge of
that clock after the event.

``clk_csr`` rises on a rising edge of ``clk_core``. The external register
fabric runs on the ``clk_csr`` pin. The divider's reset is synchronized on
both edges and follows the register port's own notice of the reset, so
``clk_csr`` stops low by the sixth rising edge of ``clk_core`` after
``rst_core_n`` falls and restarts a few cycles after it rises. The register
port therefore answers nothing during a core reset, and at power-up
``clk_csr`` is undefined until the sixth rising edge of ``clk_core``.

Each reset is asserted asynchronously and released through a synchronizer in
every domain that it clears. The table gives what each reset clears and its
minimum length, with every clock that it clears running at its nominal
frequency.

==================  ==================  ====================================================================
Reset               Minimum             Clears
==================  ==================  ====================================================================
``rst_core_n``      32 ns               All ``clk_core`` logic of the top and the ports (windows, queues,
                                        comparators, log, counters, compressors, occupancy), every rx
                                        domain, the ``clk_csr`` divider, and both halves of the ingress and
                                        egress FIFOs. Register settings keep their values.
``rst_csr_n``       16 ns               The registers in the ``clk_csr`` domain: settings return to their
                                        reset values. Traffic is not stopped, but the ``clk_core`` copies of
                                        the settings follow within 4 ``clk_core`` cycles.
``rst_host_n``      16 ns               All ``clk_host`` logic, both halves of the ingress and egress FIFOs
                                        and the egress output stage. Every core of every port is marked out
                                        of step, and every compressor restarts (see `Trace egress`_).
PORT_RESET[p]       8 ``clk_csr``       Port p: its partition (receiver, rx FIFO, compressor, occupancy,
                    cycles              out-of-step bits), its window pointers, reference queue, comparator
                                        and counters. Its references are discarded while the bit is set and
                                        until the port is ready again (see `Port reset`_).
==================  ==================  ====================================================================

A reset of either side of an asynchronous FIFO clears both halves. Its read
side reads empty, and its stream handshake stays low, until both halves are out
of reset. The release and also the assertion of the other side's reset are
synchronized into each domain that keeps running, so a reset never reaches a
running register asynchronously except at a reset synchronizer.

No interface accepts a transfer while the logic behind it is in reset.
Because every reset reaches a running domain through a synchronizer, each
interface closes a few cycles after its reset pin falls:

* every ``rx{p}_stop`` of a port rises within 6 ``clk_core`` cycles of
  ``rst_core_n`` falling, and within 12 of the write response that sets
  PORT_RESET[p],
* ``s_axis_tready`` falls within 4 ``clk_host`` cycles of ``rst_host_n``
  falling, and within 8 ``clk_host`` cycles of ``rst_core_n`` falling,
* the register port's ready signals fall within 3 rising edges of
  ``clk_csr`` after ``rst_core_n`` falls, before ``clk_csr`` stops, and
  within 2 after ``rst_csr_n`` falls. Unless the two resets overlap (below), a
  transfer that the register port accepted before then completes normally, at
  the latest once ``clk_csr`` runs again. Its
  response can come while ``rst_csr_n`` is still low, and a write whose
  address alone was accepted takes its data once the ready signals rise. A
  read accepted before ``rst_csr_n`` falls returns the value from before the
  reset. One accepted after the fall, while the ready signals are still high,
  can return the value from before or after it. A setting written by a
  transfer accepted before the fall returns to its reset value with the
  others.

The register fabric keeps running through ``rst_csr_n``, so the register
reset changes the register port's ready signals and responses only on rising
edges of ``clk_csr``, also while it falls. Only a register reset that
overlaps a core reset clears the register port's handshakes, as at power-up.
The two overlap when ``rst_csr_n`` and ``rst_core_n`` are low at the same
time, also while ``clk_csr`` is stopped. A transfer in flight is then lost,
so the fabric must be reset with the block, from the time that both pins are
low together through the first rising edge of ``clk_csr`` after both have
risen. From the second edge on, the port shows no response and holds no
address or data from before. Its ready signals are low from the time that
both pins are low together, falling at once then, through the second rising
edge of ``clk_csr`` after both have risen, so the fabric can offer transfers
from the second edge on and each one that the port accepts is answered.
Power-up is such an overlap. The overlap is taken at the
pins, so an edge of ``rst_csr_n`` must be at least 0.3 ns from the opposite
edge of ``rst_core_n``: it must not rise within 0.3 ns of ``rst_core_n``
falling, nor fall within 0.3 ns of ``rst_core_n`` rising.

``rst_host_n`` is the AXI reset of both host streams, which the host fabric
shares. ``s_axis_tready`` and ``m_axis_tvalid`` therefore fall at once when
it falls, also at power-up, and otherwise change only on rising edges of
``clk_host``.

An access offered from the first cycle after a reset pin rises completes once
the synchronizers have released the logic behind it: ``s_axis_tready`` rises
within 8 ``clk_host`` cycles of the later of ``rst_host_n`` and
``rst_core_n``, and the register port's ready signals within 8 ``clk_csr``
cycles of the later of ``rst_csr_n`` and the restart of ``clk_csr``.

At power-up ``clk_csr`` starts only once ``rst_core_n`` is released, so
``rst_csr_n`` must be held for its minimum length after that, that is, at
least 16 ns after ``rst_core_n`` rises. The two resets then overlap, so the
register port's ready signals are low from power-up. ``rst_host_n`` should be released
before or with ``rst_core_n``, that is, no more than 8 ns after it. If it is
released later, it acts as a host reset alone and marks every core out of
step, and each port then needs a port reset. A ``rst_csr_n`` pulse that falls wholly while ``clk_csr`` is
stopped takes effect on the first ``clk_csr`` edges after the restart.

A core reset alone does not withdraw a beat that waits on the egress stream.
``m_axis_tvalid`` and ``m_axis_tdata`` come from a ``clk_host`` register stage
that only ``rst_host_n`` clears, so a waiting beat stays until the host
accepts it. Later beats come only after the core side has restarted.

Trace ports
-----------

=======================  =====  ===========  ==========================================
Pin                      Dir    Clock        Description
=======================  =====  ===========  ==========================================
``rx{p}_clk``            in                  forwarded clock, 400 MHz, duty 50 +/- 5%
``rx{p}_data[19:0]``     in     rx{p}_clk    DDR lanes, center-aligned
``rx{p}_stop[8:0]``      out    clk_core     stop request, one bit a core
=======================  =====  ===========  ==========================================

Data is valid at least 300 ps before and after each clock edge. Four clock
cycles carry one 160-bit record, in four beats of 40 bits. Beat k (0 to 3)
carries record bits [40k+39:40k]. On the rising edge lane i carries bit
40k+i, and on the following falling edge bit 40k+20+i. Beat 0 is sent first.

Record fields (also the reference layout in ``s_axis_tdata[159:0]``):

=========  ===========  ===============================================
Bits       Field        Notes
=========  ===========  ===============================================
159:112    pc           48 bits
111:80     insn         32 bits
79:16      wdata        64 bits
15:10      rd           6 bits
4          valid        flags[0]; 0 for an idle record
5          writes_rd    flags[1]
6          branch       flags[2]
7          trap         flags[3]
8          parity       flags[4]; even parity over all 160 bits
9          spare        flags[5]; compared like the other flags
3:0        core         core id
=========  ===========  ===============================================

The parity bit makes the XOR of all 160 bits of a valid record zero. It is
checked by the receiver only. It never takes part in a compare, and its value
in a reference record is ignored.

Idle record and lock
^^^^^^^^^^^^^^^^^^^^

An idle record has valid = 0 and is exactly this pattern, beat by beat:

======  ==================
Beat    Bits [40k+39:40k]
======  ==================
0       ``40'h963CA50000``
1       ``40'h5AF00FC369``
2       ``40'hA5F00F3C69``
3       ``40'h693CC35AA5``
======  ==================

Lane 4 is low on both edges of every idle beat (bits 4 and 24). A record
assembled across a slip of whole beats, or of one clock edge, therefore has
valid = 0 and differs from the pattern.

After reset the receiver is unlocked. It locks when it has seen two idle
records in a row at one beat phase, that is, the eight 40-bit words beat 0,
1, 2, 3, 0, 1, 2, 3 on eight consecutive clock cycles. The record that
follows is the first one delivered. While locked, each assembled record is
judged:

* valid = 0 and equal to the idle pattern: skipped.
* valid = 0 and not the idle pattern: framing error.
* valid = 1 with odd parity: parity error.
* valid = 1 with core at or above CORES: core range error.
* otherwise: delivered to the rx FIFO.

An error drops the lock. The record is lost, the port's LOCK_LOSSES counter
counts it, and every core of the port is marked out of step. Every stop of
the port is high within 2 ``rx{p}_clk`` cycles plus 10 ``clk_core`` cycles of
the falling edge that carries the second half of the bad record's last beat.
The receiver then searches for the pattern again, from the next 40-bit word.
Records that arrive while the port is unlocked are discarded and not counted.
A beat slip shows as one of these errors on the first idle or badly framed
record after it. A misframed valid record passes the parity and core checks
about one time in eight, so a few records after a slip can be admitted before
the lock drops.

Stop
^^^^

``rx{p}_stop[c]`` asks the link to stop sending records of core c. Every stop
of a port is high while the port is in reset or its receiver is unlocked, so
the link can send idle records. Otherwise stop c is high while the port's
occupancy count of core c is at or above ``HIGH_WATER``.

The count of core c rises by one when a record of core c leaves the rx FIFO
and is admitted, and falls by one when the top retires a record of core c.
Stop rises within 5 ``clk_core`` cycles of the FIFO pop that takes the count
to ``HIGH_WATER``; seen at the pins, within 2 ``rx{p}_clk`` cycles plus 10
``clk_core`` cycles of the falling edge that carries the second half of the
record's last beat.

The link must send no record of core c that starts more than 10 ns after its
stop rose at the pin. After stop rises, at most 11 more records of that core
can reach the window: up to 7 in the rx FIFO behind the one that reached the
mark, one in assembly and three on the link. ``HIGH_WATER`` = ``WINDOW`` - 12
leaves one entry spare, so a window overflow is always an error of the link
and never flow control.

Admission
^^^^^^^^^

A record that leaves the rx FIFO is dropped, and counted in REC_DROPS, if its
core is not enabled (CORE_ENABLE), is out of step, or has a count equal to
``WINDOW``, judged in that order. The count is the one before a retire of the
same cycle, so a record that meets a full window is dropped even if a retire
of that core arrives with it. An overflow also marks that core out of step.
Every other record is admitted: it is counted, written into its core's window
and compressed. A dropped record leaves no marker in the trace.

An out-of-step core drops all of its records and has its references
discarded until the port reset, which clears the mark. References of that
core already in the queue when it is marked are discarded too, in their turn,
without a compare. The mark applies to every reference that ``s_axis``
accepts 2 ``rx{p}_clk`` cycles plus 10 ``clk_core`` cycles or more after the
falling edge that carries the second half of the last beat of the record that
caused it, or after ``rst_host_n`` falls. A reference accepted earlier may
still be compared. A core is marked out of step by an overflow of its own
window, by a loss of lock of its port (every core of the port), and by
``rst_host_n`` (every core of every port).

Host ingress
------------

=========================  =====  =========================================
Pin                        Dir    Description
=========================  =====  =========================================
``s_axis_tdata[255:0]``    in     [159:0] reference record, [255:160] ignored
``s_axis_tdest[2:0]``      in     port
``s_axis_tvalid``          in
``s_axis_tready``          out
=========================  =====  =========================================

One beat carries one reference record for port TDEST. The router passes the
beats in order at up to one a ``clk_core`` cycle, each into its port's
8-entry reference queue. A beat for a port whose queue is full waits on the
reference bus in front of that port's column, unless the port discards it.
Later beats that must reach or pass that column wait behind it, and a beat
for a column nearer the router waits once one of them holds the bus in front
of its own column. Once a beat waits at the router head, every later beat
waits, whatever its port. Beats of one port keep their order.

A reference is discarded, and counted in the port's REF_DISCARDS, when one of
these holds, judged in this order: the port is not ready (PORT_STATUS, no
FIRST_ERROR cause), its core is at or above CORES (cause 4), its core is not
enabled (5), or its core is out of step (6).

Run-ahead rule: at any time at most 7 references of a port may wait for
records that have not yet reached the port's window. A host that sends each
reference only after its record has been sent on the link keeps the rule
whatever its burst length. With more, the port's queue can fill with
references whose records have not arrived, and its next beat then waits as
above until they arrive.

Compare
^^^^^^^

Each cycle the comparator of a port may issue one compare. It takes the
oldest reference in its queue whose core's window holds a record that no
earlier compare has taken, and reads that core's oldest record. References of
one core are compared in the order received. References of different cores may
overtake each other.

A record and its reference are equal when every field that FIELD_MASK does not
ignore is equal. The flags field includes valid, writes_rd, branch, trap and
spare. The core field is equal by construction, and the parity bit is never
compared. Every compare retires the record, equal or not. A mismatch
increments MISMATCHES and, if the comparator's report slot is free, makes a
report for the mismatch log. A mismatch found while the slot is full is only
counted.

When requests meet:

* A window write and a compare read of one bank in one cycle: the write goes
  first and the read waits one cycle.
* A retire and a new record of one core in one cycle: the count is unchanged.
* Two references of one core in the queue: compared in the order received.
* A register write during traffic: the setting takes effect in the
  ``clk_core`` logic within 4 ``clk_core`` cycles of the write response.
  Which records and references in flight see the old or the new value is free.
* A port reset during a compare: the compare is abandoned, with no retire and
  no report.

Port reset
^^^^^^^^^^

Setting PORT_RESET[p] holds port p in reset: its stops go high, its receiver
unlocks, its counts, out-of-step marks, window pointers, queue, comparator and
counters clear, and its references are discarded. When the bit is cleared the
port stays in reset, still discarding its references, until every ingress
beat that had been accepted before the clear has left the ingress FIFO (or
the FIFO has been emptied by ``rst_host_n``), and every reference of port p
that the router has sent toward the port has reached the port's column.
PORT_STATUS.ready[p] then rises. A beat already in the router or on the
reference bus is not cleared by ``rst_host_n``; it goes on and is judged as
usual. The host must stop sending references of
port p before it sets the bit, and send none until it reads ready = 1. A
reference accepted before the clear never reaches the new queue.

While PORT_RESET[p] is set, the port's counters stay at 0. References
discarded after the bit is cleared, until ready[p] rises, are counted in
REF_DISCARDS. PORT_STATUS.ready[p] is 1 after ``rst_core_n`` unless
PORT_RESET[p] is set, so references are judged as usual as soon as
``s_axis_tready`` rises.

Trace egress
------------

=========================  =====  =====================================================
Pin                        Dir    Description
=========================  =====  =====================================================
``m_axis_tdata[255:0]``    out    [255] restart, [254:0] packed trace of port TDEST
``m_axis_tdest[2:0]``      out    port
``m_axis_tlast``           out    1 on a flushed beat
``m_axis_tvalid``          out
``m_axis_tready``          in
=========================  =====  =====================================================

Each port's compressor turns its admitted records into a bit stream that is
cut into beats of 255 bits. Items are packed from bit 0 upwards and may cross
from one beat of a port to its next. Beats of one port keep their order; the
order between ports is free.

Every item starts with a 2-bit code. Fields follow in the order listed. Every
field, the code and the control kind included, is sent least significant bit
first, so code 01 is a 1 followed by a 0.

=====  ==============================  =======================================================
Code   Item                            Fields after the code
=====  ==============================  =======================================================
00     record, sequential PC           core (4), insn, rd (6), flags (4), wdata (64)
01     record, PC delta                core (4), delta (16), insn, rd, flags, wdata
10     record, full PC                 core (4), pc (48), insn, rd, flags, wdata
11     control                         kind (2): 00 end, 01 gap with count (16), 10 and 11 unused
=====  ==============================  =======================================================

* insn is a hit bit followed by either a 4-bit dictionary index (hit = 1) or
  the 32-bit word (hit = 0).
* flags are writes_rd, branch, trap and spare, in that order; valid and parity
  are not sent.
* A record is 85 to 161 bits long, a gap 20 and an end 4.

Each core has a last PC, reset to 0, and a 16-entry dictionary of instruction
words, reset to zeros, with a refill pointer reset to 0. A record's PC is
sequential when it equals last PC + 4, and a delta when pc - (last PC + 4)
fits a signed 16-bit number; otherwise the full PC is sent. PC arithmetic is
modulo 2^48. The insn word is a
hit when a dictionary entry equals it, and the lowest such entry is sent. On a
miss the word replaces the entry at the refill pointer, which then advances by
one modulo 16. Last PC becomes the record's pc. The host's decoder repeats the
same steps.

The compressor drops a record, counting it in TRACE_DROPS and leaving its
tables unchanged, when the packer cannot take it because the egress is full.
Immediately before the next record that it sends, it sends a gap item with
the number of records dropped since the last one (saturating at 65535). The
gap and that record are packed together, so if the record is dropped too no
gap is sent and the count goes on. The compare path is never held back by the
egress. Which records are dropped depends on the packer's buffering, so the
pins show drops only through the gap items and TRACE_DROPS.

A partial beat is flushed once the port has packed nothing for 32 ``clk_core``
cycles, and whenever one of its stops rises. The flush writes an end item,
fills the rest of the beat with zeros and sends it with TLAST = 1. In a beat
with TLAST = 1 the decoder stops at the end item, or at bit 252 when fewer
than four bits remain. An item that ends exactly at bit 254 is followed by the
next item at bit 0 of the next beat. A flush with nothing packed sends
nothing.

Bit 255 (restart) is set on the first beat of a port after its port reset,
``rst_core_n`` or ``rst_host_n``. The compressor state of that port was cleared
then, and items start at bit 0 of that beat. A partial beat and a pending
gap count are discarded at the reset, without a flush. The decoder drops any
partial item and clears its tables for that port.

Register port
-------------

AXI4-Lite, 32-bit data and 12-bit byte addresses, on ``clk_csr``. Pins:
``s_axil_awaddr[11:0]``, ``s_axil_awvalid``, ``s_axil_awready``,
``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``,
``s_axil_wready``, ``s_axil_bresp[1:0]``, ``s_axil_bvalid``,
``s_axil_bready``, ``s_axil_araddr[11:0]``, ``s_axil_arvalid``,
``s_axil_arready``, ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``,
``s_axil_rvalid``, ``s_axil_rready``. One read and one write can be open at a
time. The write address and data may come in either order. Every response is
OKAY. Unmapped addresses read 0, and writes to them or to read-only registers
are ignored. Reserved bits and LOG_POP read 0, and writes to reserved bits are
ignored. Byte strobes and address bits [1:0] are ignored, so every write
writes the whole word.

Global registers:

=======  ===============  ====  ==========  =========================================
Offset   Name             Type  Reset       Fields
=======  ===============  ====  ==========  =========================================
0x000    ID               RO    0x4C534301
0x004    PARAMS           RO                [3:0] CORES, [19:8] WINDOW, [31:20] HIGH_WATER
0x008    PORT_RESET       RW    0x00        [7:0] one bit a port
0x00C    PORT_STATUS      RO                [7:0] locked, [15:8] ready
0x010    LOG_STATUS       RO    0           [4:0] reports held (0 to 16),
                                            [31:16] reports lost, saturating at
                                            65535
0x014    LOG_POP          WO                a write removes the oldest report, if any
0x020    LOG_DATA0        RO    0           oldest report: [2:0] port, [7:4] core,
                                            [12:8] differing fields (bit 8 pc, 9 insn, 10 wdata,
                                            11 rd, 12 flags)
0x024    LOG_DATA1..5     RO    0           record bits [31:0] to [159:128]
0x038    LOG_DATA6..10    RO    0           reference bits [31:0] to [159:128]
=======  ===============  ====  ==========  =========================================

LOG_DATA1 to LOG_DATA5 lie at 0x024, 0x028, 0x02C, 0x030 and 0x034, and
LOG_DATA6 to LOG_DATA10 at 0x038 to 0x048. They read 0 while the log is
empty. The differing fields are those that differ and are not masked.

Port registers, at 0x100 + 0x40 * p:

=======  ===============  ====  ==========  ==========================================
Offset   Name             Type  Reset       Fields
=======  ===============  ====  ==========  ==========================================
+0x00    CORE_ENABLE      RW    all ones    [CORES-1:0]
+0x04    FIELD_MASK       RW    0           [4:0] bit 0 pc, 1 insn, 2 wdata, 3 rd, 4 flags;
                                            1 ignores the field
+0x08    OUT_OF_STEP      RO    0           [CORES-1:0]
+0x0C    FIRST_ERROR      RO    0           [0] valid, [3:1] cause, [11:8] core
+0x10    REC_DROPS        RO    0           [15:0] records dropped at admission
+0x14    REF_DISCARDS     RO    0           [15:0] references discarded
+0x18    TRACE_DROPS      RO    0           [15:0] records dropped by the compressor
+0x1C    MISMATCHES       RO    0           [15:0] mismatches found
+0x20    LOCK_LOSSES      RO    0           [15:0] losses of lock
+0x24    COMPARES         RO    0           [31:0] records compared, wrapping
=======  ===============  ====  ==========  ==========================================

The 16-bit counters saturate at 65535. Counters, OUT_OF_STEP and FIRST_ERROR
are cleared by the port reset and by ``rst_core_n``. FIRST_ERROR holds the
first error since then. Its causes: 1 window overflow, 2 record of a disabled
core, 3 loss of lock, 4 reference core at or above CORES, 5 reference of a
disabled core, 6 reference of an out-of-step core. The core field is 0 for
cause 3. A reference discarded while the port is not ready is not an
error. A record dropped because
its core is already out of step is counted but is not an error of its own.

Mismatch log
^^^^^^^^^^^^

Reports travel from the comparators to the log one at a time. The log keeps 16
in the order they arrive. A report that finds the log full is lost and counted
in LOG_STATUS. The order of reports from different ports is free; those of one
port keep their order.

Test
----

=======================  =====  ===========================================
Pin                      Dir    Description
=======================  =====  ===========================================
``scan_mode``            in     1 in every test mode
``scan_en``              in     1 while shifting
``scan_in[13:0]``        in     chain inputs
``scan_out[13:0]``       out    chain outputs
=======================  =====  ===========================================

In scan mode every clock pin is a shift clock, ``clk_csr`` is ``clk_core``
through the bypass multiplexer, and the reset synchronizers pass their reset
pins straight through. While it shifts, the tester holds every reset pin
high. Chains 0 to 3 are ``clk_core`` chains through the top
and then ports 0 to 7 in order, chains 4 to 11 the rx chains of ports 0 to 7,
chain 12 ``clk_csr`` and chain 13 ``clk_host``. The tester applies each
``scan_in`` bit before the rising edge of its shift clock in each 10 ns
cycle. Every scan flop of the kit inverts, and repair can add inverters on
links, so each chain's length and inversion parity come from the final
netlist; the project's scan shift check traces and prints them. In functional mode both test
inputs are 0 and the chain outputs are don't-care.
