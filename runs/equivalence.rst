Equivalence of the netlists with the RTL
========================================

The equivalence checker proves the last netlist of each level's flow equal
to that level's RTL. For the partition this is the routed netlist of P10
(9,582 scan flops, 37,207 cells). The top is not routed yet, so its input is
its placed database (``3_place.odb``), written out as Verilog by the layout
tool (42,901 flops and 116,290 cells without the taps). ``make equivalence-port`` and ``make equivalence-top``
run the two proofs, and ``make equivalence-top EQ_TOP_INPUT=FILE`` takes the
routed netlist or database once there is one. Both targets read their inputs
and never rebuild them.

Method
------

Synthesis writes the RTL of each level as a flat reference of word-level
logic, with nothing optimized. In functional mode both test inputs are 0
and the chain outputs are don't-care, so both designs lose their
``scan_out`` ports, and ``scan_en`` and ``scan_mode`` are held at 0. In the
netlist the port becomes an inner wire, so the last flop of each chain stays
in place. Tap, fill and decap cells, which have no connections, are taken
out of the netlist copy. Every clock of the level's design description is
declared.

Registers are matched by their behaviour, not one to one by name.
Synthesis drops registers whose values reach no output, such as the
assertion enables and the unused reference stages of the outer columns. The
reference keeps a few of them (6 bits more than the netlist in the
partition, 94 at the top), and a one-to-one pairing then stays open. The claim is therefore that every power-up state of the
netlist behaves as some power-up state of the RTL, at every output and, at
the top, at every pin of the partitions and SRAMs. Glitches on clocks and
resets are not looked for, since the checker does that with one clock only.
The certificate of each proof is checked independently of the search.

At the top the eight partitions and the 32 SRAMs are black boxes, compared
at their pins. The partition's own proof stands for its contents. The
partitions' ``scan_in`` pins are tied to 0 in both designs. In the netlist
the top's stitched chains reach them through flops that the RTL lacks, and
the partition's proof shows that its outputs do not depend on ``scan_in``
while ``scan_en`` is 0.

The top is too large for the checker to find the relation of its registers
unaided. A first run ended after 16 minutes without one, which the target
reports as a failure. We now synthesize the top once more as the flow does,
with the inner stages of synthesis written out, and pass them as hints. The
hints only guide the search, and nothing in them is taken as proved, so a
netlist from a slightly different synthesis run is still judged on its own.

A run passes only when the checker ends with a proof. No answer, a time-out
(20 minutes of search, 25 in all), a crash, a memory limit (14 GB, with a
20 GB address limit behind it) or a missing report fails the target.

Results
-------

Runs at 4 threads. The first pair used copies of the partition's final
netlist and the top's placed database taken before the flow's next rerun,
and the second pair the same files after that rerun, in which nets were
renamed and the top was placed again (117,977 cells):

=========  ==============  ==============  ================  ==========  =========  ===========  ======
Level      Netlist         Compare points  Register bits     Search      Target     Peak memory  Result
                                           (RTL / netlist)
=========  ==============  ==============  ================  ==========  =========  ===========  ======
lsc_port   routed          477             9,598 / 9,592     55 s        58 s       0.55 GB      equal
lsc_top    placed          4,243           43,188 / 43,094   46 s        74 s       2.5 GB       equal
lsc_port   routed, rerun   477             9,598 / 9,592     55 s        58 s       0.58 GB      equal
lsc_top    placed, rerun   4,243           43,188 / 43,094   56 s        85 s       2.5 GB       equal
=========  ==============  ==============  ================  ==========  =========  ===========  ======

The partition's 477 points are its 453 output bits and 24 register inputs
that the match could not merge. The top's 4,243 are its 376 output bits
without ``scan_out``, the 3,288 input pins of the partitions and SRAMs, and
579 register inputs. The top's target time includes writing the netlist
(5 s), the reference (1 s) and the synthesis run for the hints (24 s, 1.1 GB).
In the first pair the hints came from a synthesis run with the partition's
newer timing views, so its netlist differed slightly from the placed one,
and they still served. In the second the two netlists were equal.
Without hints the top's search held up to 1.5 GB for its 16 minutes.

Faulty case
-----------

``make check-equivalence-bad`` applies ``tests/cases/equivalence_bad`` to a
copy of the partition's netlist. The output buffer that drives
``sts_locked`` becomes an inverter, and the target passes only when the
check answers that the designs differ, at ``sts_locked``. It did so in
29 s, with a trace of six cycles. A run cut short on purpose (a search
budget of 10 s on the partition) answered nothing and failed
``make equivalence-port``, as a run without an answer must.

What was not checked
--------------------

The proofs hold with both test inputs at 0, so scan mode, the shift path
and the chain outputs are not covered (the scan shift check covers the
chains). Glitches and the crossings between clocks are not examined. The
top is proved placed, before its clock trees, hold buffers and routing. The
SRAMs' contents are not modelled, only their pins.
