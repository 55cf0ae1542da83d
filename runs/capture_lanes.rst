Capture timing by lane, all eight ports
=======================================

Each trace port captures its 20 DDR lanes in the partition, on a rising-edge
and a falling-edge flop for each lane, clocked from the port's forwarded
clock pin. The capture report times every lane and edge of all eight ports
from the top's pins, in flat sessions that link the top's final netlist
with the partition's at SS and at FF in func mode (``make capture-top``, in
the tools' hierarchy include). For each flop it gives the data arrival from
the lane's pin, the clock arrival from the port's clock pin, their
mismatch, and the worst setup and hold slack into the flop's data pin. For
each port it gives the insertion (latest clock arrival) and the skew over
its 40 flops. Limits are a mismatch within +/-40 ps, an insertion of at
most 120 ps and a skew of at most 25 ps.

The sessions also trace each lane and the clock back from the flop. A
lane's fanin must start at its own pin and nowhere else, and it may pass at
most one cell of the top, a buffer (the port buffers that the top's next
layout places on every rx lane and clock). The report fails on a miss of
either kind as well as on the budget.

Run on T17
----------

The sessions read the top's sign-off netlist and parasitics of T17 (TE2)
and the partition's of PS3, as run H4 did, with the constraints of commit
40e7ad5. T17 has no port buffers yet, so every lane and clock reaches its
partition pin straight. The table below is the worst lane of each port and
corner, as ``scripts/capture_report.py --worst`` writes it (times in ps,
midway between early and late; data r and f are the rising and falling
data edges, mismatch the larger of the two less the clock arrival):

=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======
port     corner  lane  edge  clock  data r  data f  mismatch  insertion  skew  setup  hold
=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======
u_port0  SS      1     fall  50.7   34.2    38.3    -16.5     50.8       2.6   +83.0  +248.6
u_port1  SS      1     fall  50.7   34.2    38.3    -16.5     50.8       2.6   +83.0  +248.6
u_port2  SS      1     fall  50.7   34.2    38.3    -16.5     50.8       2.6   +83.0  +248.6
u_port3  SS      1     fall  50.7   34.2    38.3    -16.5     50.8       2.6   +83.0  +248.6
u_port4  SS      1     fall  50.7   34.2    38.3    -16.5     50.8       2.6   +83.0  +248.6
u_port5  SS      1     fall  50.7   34.2    38.3    -16.5     50.8       2.6   +83.0  +248.6
u_port6  SS      1     fall  50.7   34.2    38.3    -16.5     50.8       2.6   +83.0  +248.6
u_port7  SS      1     fall  50.8   34.3    38.4    -16.5     50.9       2.6   +83.0  +248.6
u_port0  FF      0     rise  28.4   19.7    20.3    -8.7      28.4       1.4   +93.2  +273.8
u_port1  FF      0     rise  28.4   19.7    20.3    -8.7      28.4       1.4   +93.2  +273.8
u_port2  FF      0     rise  28.4   19.7    20.3    -8.7      28.4       1.4   +93.2  +273.8
u_port3  FF      0     rise  28.4   19.7    20.3    -8.7      28.4       1.4   +93.2  +273.8
u_port4  FF      0     rise  28.4   19.7    20.3    -8.7      28.4       1.4   +93.2  +273.8
u_port5  FF      0     rise  28.4   19.7    20.3    -8.7      28.4       1.4   +93.2  +273.8
u_port6  FF      0     rise  28.4   19.7    20.3    -8.7      28.4       1.4   +93.2  +273.8
u_port7  FF      1     rise  28.4   19.6    20.2    -8.8      28.4       1.3   +93.3  +273.7
=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======

Every port passes at both corners: the worst mismatch is -16.5 ps at SS and
-8.8 ps at FF, insertion 50.9 ps and 28.4 ps, skew 2.6 ps and 1.4 ps. The
worst setup slack of any capture flop is +82.2 ps at SS and +89.6 ps at FF,
the worst hold slack +248.6 ps and +268.8 ps. These equal H4's figures.
The whole report, with every lane and edge, goes with the hand-off
(``capture/capture_top.rst``).

Faulty cases
------------

==============================  ==============================================  ==========================
Target                          Case                                            Must report
==============================  ==============================================  ==========================
``check-capture-top-bad``       H1's arrivals at SS, one flop clocked late and  port 5's skew and two
                                one lane late                                   mismatches
``check-capture-traced-bad``    T17's traced arrivals at SS, port 4 all 80 ps   port 4's insertion and
                                later, one flop without a hold check            that flop, nothing else
``check-capture-buffers-bad``   a small netlist of port 0 behind BUFx6f port    lanes 3, 5, 6 and 9 alone
                                buffers, lane 3 through two, lanes 5 and 6
                                crossed, lane 9 through an inverter
==============================  ==============================================  ==========================

The last case runs the same arrival script in a session of its own, so it
shows that sixteen lanes behind one buffer each pass and that the tracing
finds each fault through the buffers.

Run on T20 (H5)
---------------

The sessions read the top's sign-off netlist and parasitics of T20 and the
partition's of PS5, as run H5 did. Every lane, rx clock and stop pin now
passes one BUFx6f port buffer in the row below the partitions, and the
trace finds each lane and each clock through exactly that buffer. The
report passes for all eight ports:

=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======
port     corner  lane  edge  clock  data r  data f  mismatch  insertion  skew  setup  hold
=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======
u_port0  SS      1     fall  68.2   49.7    55.7    -18.5     68.2       3.9   +80.7  +244.5
u_port1  SS      1     fall  68.2   49.7    55.7    -18.5     68.2       3.9   +80.7  +244.5
u_port2  SS      1     fall  68.2   49.7    55.7    -18.5     68.2       3.9   +80.7  +244.5
u_port3  SS      1     fall  68.2   49.7    55.7    -18.5     68.2       3.9   +80.7  +244.5
u_port4  SS      1     fall  68.2   49.7    55.7    -18.5     68.2       3.9   +80.7  +244.5
u_port5  SS      1     fall  68.2   49.7    55.7    -18.5     68.2       3.9   +80.7  +244.5
u_port6  SS      1     fall  68.2   49.7    55.7    -18.5     68.2       3.9   +80.7  +244.5
u_port7  SS      1     fall  68.2   49.7    55.7    -18.5     68.2       3.9   +80.7  +244.5
u_port0  FF      2     fall  37.6   28.5    29.4    -9.1      37.6       1.2   +89.6  +267.1
u_port1  FF      2     fall  37.6   28.5    29.4    -9.1      37.6       1.2   +89.6  +267.1
u_port2  FF      2     fall  37.6   28.5    29.4    -9.1      37.6       1.2   +89.6  +267.1
u_port3  FF      2     fall  37.6   28.5    29.4    -9.1      37.6       1.2   +89.6  +267.1
u_port4  FF      2     fall  37.6   28.5    29.4    -9.1      37.6       1.2   +89.6  +267.1
u_port5  FF      2     fall  37.6   28.5    29.4    -9.1      37.6       1.2   +89.6  +267.1
u_port6  FF      2     fall  37.6   28.5    29.4    -9.1      37.6       1.2   +89.6  +267.1
u_port7  FF      2     fall  37.6   28.5    29.4    -9.1      37.6       1.2   +89.6  +267.1
=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======

The port buffers add about 17 ps at SS (9 ps at FF) to the clock and to
every lane alike, so the insertion rises from 50.8 to 68.2 ps at SS while
the worst mismatch moves only from -16.5 to -18.5 ps. All eight ports
agree to 0.1 ps, since their buffers and wires are copies.

Run on T21 (H6)
---------------

On T21, the top's final layout, with the partition of PS5 (run H6), the
worst lane of each port and corner gives the figures of the T20 table above
to the 0.1 ps, and the report passes for all eight ports. This is the report in the
hand-off folder (``capture/capture_top.rst``, ``make handoff`` on T21).

Run on T23 (H7)
---------------

On T23, the layout of the mended RTL, with the partition of P14 (the
sign-off runs TS7 and PS10, run H7), the report passes for all eight
ports. The worst lane of each port and corner (generated by
``scripts/capture_report.py --worst``):

=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======
port     corner  lane  edge  clock  data r  data f  mismatch  insertion  skew  setup  hold
=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======
u_port0  SS      0     fall  68.3   49.8    55.7    -18.5     68.3       4.7   +80.7  +244.5
u_port1  SS      0     fall  68.3   49.8    55.7    -18.5     68.3       4.7   +80.7  +244.5
u_port2  SS      0     fall  68.3   49.8    55.7    -18.5     68.3       4.7   +80.8  +244.5
u_port3  SS      0     fall  68.3   49.8    55.7    -18.5     68.3       4.7   +80.8  +244.5
u_port4  SS      0     fall  68.3   49.8    55.7    -18.5     68.3       4.7   +80.7  +244.5
u_port5  SS      0     fall  68.3   49.8    55.7    -18.5     68.3       4.7   +80.7  +244.5
u_port6  SS      0     fall  68.3   49.8    55.7    -18.5     68.3       4.7   +80.8  +244.5
u_port7  SS      0     fall  68.3   49.8    55.7    -18.5     68.3       4.7   +80.8  +244.5
u_port0  FF      0     fall  37.6   28.6    29.5    -9.0      37.6       1.4   +89.4  +267.2
u_port1  FF      0     fall  37.6   28.6    29.5    -9.0      37.6       1.4   +89.4  +267.2
u_port2  FF      0     fall  37.6   28.6    29.5    -9.0      37.6       1.4   +89.4  +267.2
u_port3  FF      0     fall  37.6   28.6    29.5    -9.0      37.6       1.4   +89.4  +267.2
u_port4  FF      0     fall  37.6   28.6    29.5    -9.0      37.6       1.4   +89.4  +267.2
u_port5  FF      0     fall  37.6   28.6    29.5    -9.0      37.6       1.4   +89.4  +267.2
u_port6  FF      0     fall  37.6   28.6    29.5    -9.0      37.6       1.4   +89.4  +267.2
u_port7  FF      0     fall  37.6   28.6    29.5    -9.0      37.6       1.4   +89.4  +267.2
=======  ======  ====  ====  =====  ======  ======  ========  =========  ====  =====  ======

The partition alone, from its own pins (``make capture-port`` on P14),
gives insertion 50.7 and 28.2 ps, skew 2.7 and 1.2 ps and a worst mismatch
of -16.8 and -8.8 ps at SS and FF.

Run on T25 (H9, release 1.1)
----------------------------

On T25, the top of release 1.1, with the partition of P14 (the sign-off
runs TS9 and PS12 of ``make signoff`` run MS4, run H9), the worst lane of
each port and corner gives the figures of the T23 table above to the
0.1 ps, and the report passes for all eight ports. This is the report in
the hand-off folder (``capture/capture_top.rst``, ``make handoff`` on T25).
