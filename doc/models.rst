Gaillardia-LSC reference models
===============================

The block has three models beside its RTL. A Python model in ``model/``
follows the rules of Gaillardia-LSC interface for records, references and
trace beats, and writes the test inputs and expected streams in
``tests/cases``. Two Murphi models in ``model/murphi`` check the parts where
requests meet: the trace link's flow control, and the window bank with the
occupancy pipeline cycle by cycle.

=====================  =======================================================  ================
Target                 What it does                                             Output
=====================  =======================================================  ================
``make model``         builds and runs both Murphi models (outside CI)          ``build/model``
``make cases``         rewrites every file in ``tests/cases`` that we generate  ``tests/cases``
``make model-test``    runs the Python self-checks, then fails if               ``build/model``
                       ``tests/cases`` differs from what ``make cases`` writes
=====================  =======================================================  ================

``make model`` needs the Debian package rumur. Each verifier is generated with
four threads and compiled with ``-O2 -mcx16``. Both models together take a
little over two minutes.

Python reference model
----------------------

The model uses the standard library only.

====================  ==================================================================
File                  Contents
====================  ==================================================================
``lsc_record.py``     sizes, record layout, parity, idle pattern, field compare with masks
``lsc_port.py``       receiver with framing lock, admission and counts, stop, window,
                      reference queue and compare, counters and FIRST_ERROR, mismatch log
``lsc_trace.py``      compressor with its per-core tables, packer, host decoder
``lsc_cases.py``      writes the cases (``python3 model/lsc_cases.py --out DIR [NAMES]``)
``test_lsc.py``       self-checks
====================  ==================================================================

The receiver takes one 40-bit word per ``rx{p}_clk`` cycle. The port model
works at the level of records: a record leaves the rx FIFO, a reference
arrives, a compare is issued, and a retire reaches the count at once. The
compressor and packer are exact to the bit. The decoder repeats the
compressor's table updates and returns records and gap items.

The self-checks include streams worked out by hand (a delta with a dictionary
miss, a sequential record with a hit, a gap of two, three short records that
fill one beat exactly, and flushes with and without room for the end item),
and random streams with drops, flushes and restarts that must decode back to
the records that went in. Other checks cover the lock rules, each receiver
error, overflow and stop at ``HIGH_WATER``, queue and log limits, and masks.
One check alters a bit of a generated beat and is seen to fail.

Test cases
^^^^^^^^^^

Every file starts with a comment line naming the command that wrote it and a
second comment line giving its layout, and can be read with ``$readmemh``.
A list ends with an all-zero line. All values are hexadecimal.

==============================  ===========================================================
File                            Layout of one line
==============================  ===========================================================
``trace_NAME.events.hex``       [175:172] operation, [171:160] idle records before, [159:0]
                                record
``trace_NAME.beats.hex``        [257] beat present, [256] TLAST, [255] restart, [254:0]
                                payload
``trace_NAME.counts.hex``       one value a line: records admitted, record drops, trace
                                drops, losses of lock, out-of-step mask at the end
``rx_lock.words.hex``           [40] word present, [39:20] falling-edge lanes, [19:0]
                                rising-edge lanes
``rx_lock.events.hex``          [163:160] 1 record delivered, 2 loss of lock (with the bad
                                record), 3 lock, then [159:0]
``compare_ports.events.hex``    [175:172] operation, [171:168] port, [159:0] record,
                                reference or setting
``compare_ports.reports.hex``   [332] report present, then the report as the chain carries
                                it: port, core, fields, record, reference
``compare_ports.counts.hex``    per port: port, REC_DROPS, REF_DISCARDS, MISMATCHES,
                                COMPARES, OUT_OF_STEP, FIRST_ERROR
==============================  ===========================================================

The trace cases are for the partition testbench, which locks the receiver
with idle records and then sends each record on the lanes. Operation 1 sends
the record after the given number of idle records. Two or more idle records
leave about 40 ``clk_core`` cycles without a pop, so the packer flushes first,
and one idle record leaves 27 cycles, so it does not; no case uses a spacing
between these. Operation 3 sends a bad record; the bench expects a loss of
lock and sends idle records until the port locks again. Operation 4 waits three
idle records, pulses ``cfg_port_reset`` and relocks. Operation 2 is a record
offered while the egress is full, for a compressor bench that can force that
condition; only ``trace_gaps`` uses it. The bench keeps ``egr_ready`` high,
enables every core and sends no retires, so no core reaches ``HIGH_WATER``
except core 5 in ``trace_stop``, which runs on to an overflow. The expected
beats are those of the port from its first beat on, with the restart flag.

==================  ====================================================================
Trace case          Contents
==================  ====================================================================
sequential          120 records of eight cores, mostly sequential PCs, a 12-word program
branches            deltas at both limits of 16 bits, full PCs, the PC wrapping to 0,
                    more instruction words than the dictionary holds
flush               flushes by silence at many fill levels, four with 252 to 254 bits used
stop                core 5 reaches ``HIGH_WATER`` (flush on stop), then overflows
errors              parity, core-range and framing errors, each followed by records that
                    are dropped as out of step, a port reset and a restart beat
gaps                30% of records refused by a full egress, with gap items
==================  ====================================================================

The compare case drives two ports of the top. Operation 1 sends a record on
the port's link, operation 2 a reference on the ingress stream, operation 3
writes FIELD_MASK and operation 4 writes CORE_ENABLE. Before a register write
the bench waits until every earlier record and reference of that port has been
compared or dropped. The case mismatches each field once on each port, flips a
parity bit (no mismatch), masks pc and wdata, lets references of four cores
arrive before their records in reverse order, disables a core and sends a
reference for core 9. Reports of one core keep the order of the file; reports
of different cores of one port may come in another order.

Link flow model
---------------

``model/murphi/link_flow.m`` follows one port with two cores from the link to
the retire. Records and references carry a number for each core, so the model
sees whose record each compare reads.

==============================  =====  ====================================
Size                            Model  Built design
==============================  =====  ====================================
cores                           2      9
window entries a core           4      56
records between link and pop    2      8 in the rx FIFO, one in assembly
records after stop rises        1      3 on the link
``HIGH_WATER``                  1      44
reference queue                 2      8
run-ahead                       2      7
==============================  =====  ====================================

``HIGH_WATER`` keeps the built design's rule: the window less the records that
can still arrive after the one that reached the mark, less one spare entry.
The link may send a record of a core while its stop is low, and one more after
the stop rose. A faulty link may send two records past that budget in a run,
which is enough for one overflow, or the receiver may lose one record to a
framing or parity error, which marks both cores out of step. The host sends references in order for each
core, at most two outstanding, and may run ahead of the link. The router
discards a reference of an out-of-step core, and otherwise waits for room in
the queue. The comparator takes the oldest reference whose core's window holds
a record. Retires reach the count, and the out-of-step mark reaches the top,
after any delay.

It checks ownership (each entry is written while free and read while full,
and a retire never meets a count of zero), data (each reference meets the
record with its own number), order (each core's compares come in sequence),
that the count equals the window's records plus the retires on their way, that
no overflow happens without a link fault, and that no state is stuck. A
liveness property asks that from every state, a state can be reached in which
the queue and the ingress are empty, no retire is on its way and every core in
step has an empty window.

Result: 6,984,032 states and 30,476,576 rules in about 120 s, no error.
Before the receiver error was added, the model took 1,454,432 states in 30 s
with a window of 4, and 5,677,250 states in 132 s with a window of 5
(``HIGH_WATER`` 2), both without error.

Window and occupancy pipeline model
-----------------------------------

``model/murphi/window_pipeline.m`` fires one rule a ``clk_core`` cycle, whose
parameters are the cycle's inputs: a pop of either core or none, and a
reference of either core or none. The stages are those of Gaillardia-LSC
specification, section Pipelines and fixed latencies.

=======  ========================================================================
Cycle    Stage
=======  ========================================================================
p        rx FIFO pop into the pop register (pops at least 4 cycles apart)
p + 1    admission against the registered count; count, stop and the window
         output register load together
p + 2    column input register
p + 3    bank write, which goes first; a compare read of the bank waits
i        selection of the oldest ready reference, read pointer advances
i + 1    macro access, read register beside the macro
i + 2    compare, result register
i + 3    column retire register
i + 4    partition input register
i + 5    count (a retire and an admission of one core leave it unchanged)
=======  ========================================================================

Both cores share one bank, as cores 0 to 3 do in bank A, with a window of 3
entries each, ``HIGH_WATER`` 2 and a queue of 2. Pops are free, so cores
overflow and are marked out of step. A reference arrives only for a record
that has been admitted (the link flow model covers run-ahead). The model
checks that the count never falls below the window's occupancy (records
admitted and not yet read), that no write lands on a full entry, that stop
rises within 5 cycles of the pop, that no retire takes more than 4 cycles from
the result register, that a compare read never waits two cycles in a row, the
data and order of compares, and that every queued reference can be compared.

Result: 546,984 states and 1,580,796 rules in about 10 s, no error.

Seeing the checks fail
^^^^^^^^^^^^^^^^^^^^^^

Each model was also run with one change that must break a check.

====================================================  ================================================
Change                                                Result
====================================================  ================================================
link flow: queued references of an out-of-step core   liveness violated (finding 1), 4,792,160
are kept                                              states
link flow: ``HIGH_WATER`` two higher                  overflow without a link fault, 17,584 states
link flow without faults: ``HIGH_WATER`` one higher   no error, 328,640 states
pipeline: stop flip-flop never set                    stop later than its limit, 51 states
pipeline: pops in every cycle                         compare read waited twice, 96 states
pipeline: admission up to ``WINDOW`` + 1              count out of range, 3,314 states
pipeline: pops 2 cycles apart                         no error
pipeline: admit at count = ``WINDOW`` when a retire   no error
of the core arrives in that cycle
====================================================  ================================================

Findings
--------

1. References stranded by an out-of-step mark. Gaillardia-LSC interface
   discards a reference of an out-of-step core when it arrives, but says
   nothing of references already in the queue. The link flow model, with the
   queued ones kept, finds two ways to strand one. In the first, core 0
   overflows and its reference for the dropped record enters the queue before
   the mark reaches the column. In the second, with the mark made immediate,
   core 0's window has been compared empty while its count is still at the
   window size, because the retires are on their way; the next record
   overflows, and its reference is already queued. Either reference is never
   compared. With a second one the queue is full and every port's ingress
   stops.

   In the built design an overflow cannot strand a reference while the host
   keeps its run-ahead rule. At the overflow the count is at most 4 above the
   window's records (the retire path), so at least 52 records of that core
   wait, and with at most 7 references outstanding the host sends the dropped
   record's reference only after some 45 more compares, long after the mark has
   reached the column. A loss of lock or ``rst_host_n`` can strand references
   that the host sent ahead of their records. Every core is then out of step,
   so later references are discarded without queue room, and the stale ones
   stay until the port reset clears the queue. The models discard a queued
   reference of an out-of-step core once the column sees the mark, counting it
   in REF_DISCARDS with cause 6, which removes the reliance on these margins.
   The interface has taken this rule, and the column discards such references
   in their turn.

   Testbench case: on one port the host sends references for records 1 to 3 of
   core 0 before the link has sent them. The link then sends record 1 with a
   parity error. The port loses lock and every core is marked out of step. The
   bench then resets the port, relocks and sends new records and references of
   core 0. No new reference may meet a stale one, MISMATCHES stays 0 and
   COMPARES counts only the new records.

2. Pop spacing carries the bank's write priority. A compare read waits one
   cycle behind a window write, and the plan states no further stall. The
   pipeline model shows that this holds while window writes of one bank are at
   least 2 cycles apart (pops are at least 4). With a pop in every cycle a read
   waits twice and a stall that the plan does not describe is needed.

   Testbench case: an assertion that ``win_valid`` is never high in two
   consecutive cycles.

3. The high-water margin. With ``HIGH_WATER`` two above the rule, a link that
   honours its stop budget overflows a window (link flow model without faults,
   1,635 states). With ``HIGH_WATER`` one higher, which gives up the spare
   entry, the same model passes (328,640 states, 6 s). The count of records
   that can arrive after stop rises is therefore exact, and the spare entry is
   margin only.

   Testbench case: with no references for core c, the link sends core c's
   records back to back and starts new ones for 10 ns after stop rises at the
   pin. REC_DROPS and OUT_OF_STEP must stay 0.

4. A beat slip is seen late. A record assembled across a slip takes its valid
   bit, parity and core id from bits of other beats, and passes all three
   checks in about one case in eight for random contents. Such records are
   delivered, admitted and compared before the next idle record drops the
   lock, as the Python model's receiver check shows.

   Testbench case: in ``+test=errors``, expect the loss of lock by the first
   idle record after a slip, and accept that records delivered between the
   slip and the loss may mismatch.

Decisions
---------

The interface left these points open when the models were written. The
Python model decided them as follows, and the interface has since taken the
same rules. The cases depend on the decisions marked with an asterisk.

* Item codes and control kinds are numbers sent least significant bit first,
  like the fields, so code 01 sends 1 and then 0.\*
* Last PC plus 4 and the delta are taken modulo 2^48, so a PC of 0 after
  2^48 - 4 is sequential.\*
* A beat that fills exactly is sent at once with TLAST = 0. A flush with no
  partial beat sends nothing.\*
* A gap item is packed together with the record that follows it. When the
  packer cannot take both, that record is dropped as well and the gap grows.
* A restart clears the tables, the pending gap count and the partial beat,
  which is not flushed. TRACE_DROPS is a counter and survives ``rst_host_n``.
* A flush on a stop rise follows the record whose admission raised the stop.\*
  A flush on a loss of lock sends the partial beat. At a port reset the
  partial beat is lost; the cases flush it by silence first.
* After a receiver error the search for the idle pattern starts with the words
  after the bad record. Records that arrive while unlocked are lost without
  being counted.\*
* FIRST_ERROR.core is 0 for cause 3 (loss of lock).
* The valid bit of a reference is compared as one of the flags, so a reference
  with valid = 0 mismatches.
* Admission checks the enable bit first, then the out-of-step mark, then the
  count, so a disabled core that is also out of step reports cause 2.
* Admission compares the registered count. A record that meets a count of
  ``WINDOW`` is dropped, even if a retire of its core reaches the count in the
  same cycle (the pipeline model shows that admitting it would also be safe).
* A queued reference of an out-of-step core is discarded (finding 1). Records
  already in that core's window are then never compared, and stay until the
  port reset.
* Which record the compressor drops while the egress is full depends on the
  packer's buffering, which the interface leaves to the design. The cases mark
  such drops explicitly, and a bench that cannot force them checks the decoded
  trace instead (gap counts plus packed records equal the records admitted).
* For the run-ahead rule the host counts a discarded reference as no longer
  outstanding; otherwise each discard lowers its limit for good. The host can
  see discards in REF_DISCARDS and OUT_OF_STEP.
* A reference discarded because the port is not ready counts in REF_DISCARDS
  and sets no FIRST_ERROR cause.

What the models leave out
-------------------------

The Python model has no clock crossings, reset lengths, register port, port
reset drain or rx FIFO timing. Its report slot empties at once, so the count
of mismatches found while a comparator's slot is full depends on the report
chain and is left to the testbench. The order of beats between ports is free
and not modelled. The trace gives the host no sign of records dropped at
admission (only compressor drops make gap items), and the model does not
add one.

The link flow model leaves out the port reset and its drain, ``rst_host_n``
(which marks every core out of step as the receiver error does), the stops
that rise while the receiver is unlocked, the contents of records, field masks,
and other ports sharing the ingress stream. Its window of 4 cannot show the
margin that protects the built design in finding 1.

The pipeline model leaves out the second bank, so collisions between cores in
different banks (which are fewer) are not run. References arrive only for
admitted records. It has no port reset, and the SRAM's output change on a
write in the cycle after a read is taken as caught by the read register.
