Hand-off of both levels
=======================

The hand-off folder holds what chip integration needs of each level: the
layout, its abstract, the final netlist, timing views and parasitics at SS,
TT and FF, the constraints of each sign-off mode and the pin order, with the
per-lane capture report of all eight ports. ``make handoff`` gathers them
from the last routed layouts into ``build/handoff`` and writes
``manifest.tsv``, which gives each file's size, checksum, and the run and
commit that made it (``scripts/handoff_manifest.py``). It builds no layout,
but runs the view sessions and ``make capture-top`` where their inputs
have changed.
The runs that made the layouts are named on the command line, since the
build folder does not record them::

    make handoff HANDOFF_RUN_lsc_port=P11@ab2fc79 HANDOFF_RUN_lsc_top=T17@ab2fc79

Views
-----

============  ==============================================  ==============================================
View          Partition (``lsc_port``)                        Top (``lsc_top``)
============  ==============================================  ==============================================
GDS           the routed layout                               the routed layout, partitions merged
LEF           the partition's views                           written by make handoff, at SS
Netlist       the final netlist of the layout                 the final netlist of the layout
Liberty       the partition's views, one corner a session     written by make handoff, one corner a session
SPEF          the partition's views, one per corner           extracted by make handoff, one per corner
SDC           func and shift, written by make handoff         func and shift, written by make handoff
Pin order     ``flow/lsc_port/pin_order.cfg``                 ``flow/lsc_top/pin_order.cfg``
============  ==============================================  ==============================================

The top's views are written from its final database as the partition's
are. Each corner takes a session of its own with that corner's cell
libraries and the partition's view of the same corner, since a session
with several corners loaded gives every view the slow clock-to-output. The
layout is extracted, its SPEF written and read back, and the constraints
are read without ``set_driving_cell``, which would count the clock pins'
driver into every arc, with propagated clocks, before the timing view is
written. The SS session also writes the LEF.

The constraints of each mode are written as sign-off reads them, one
session a mode: the level's SDC with ``SIGNOFF_MODE`` set to the mode, read
once before the SS parasitics and once after them with the tree counted as
built, so that the port budgets carry the reference pins of the mean clock
arrival, then written out in full. The reference pins are those of SS.
Times are in ps and capacitance in fF, the units of the libraries.

View check
----------

``scripts/check_views.py`` checks each level's copies in the hand-off
folder against the DEF of the layout they came from, and fails on any
mismatch:

* the LEF's size equals the die, and the LEF, the netlist's module, each
  SPEF and each timing view have the layout's signal pins, with the same
  directions;
* each timing view is at its corner's voltage and temperature, and its
  clock pins are the pins whose nets the layout marks as clock nets;
* every clock input has an arc, every check and clock-to-output arc starts
  at a clock pin, the three views hold the same arcs, and each delay arc is
  slowest at SS and fastest at FF.

``make check-views-bad`` runs it on a small block whose views hold one fault
of each kind (``tests/cases/views_bad``), and passes only if the check
reports exactly the listed misses. The GDS and the mode constraints are not
checked by it. The GDS goes with its checksum only.

On T17 both levels pass. The partition's views (P11) have 505 signal pins
on a 60.048 x 146.34 um die, clock pins ``clk_core`` and ``rx_clk``, and 136
check and 458 delay arcs at each corner. The top's have 905 signal pins on
612.144 x 322.92 um, eleven clock pins (``clk_core``, ``clk_csr``,
``clk_host`` and the eight rx clocks), and 1,128 check and 397 delay arcs.

The top's view against flat timing
----------------------------------

``make handoff-compare`` times ten boundary paths of the top twice at each
corner: flat, with both levels' final netlists and the SPEFs of the
hand-off (each partition copy read with its own path), and through the
top's timing view alone, instanced once in a module with the top's ports.
Both sessions take the same plain constraints: the clocks on their pins
(``clk_core``, ``clk_host``, ``rx0_clk`` and ``rx7_clk``) with propagated
latency, zero input and output delays on the chosen pins, the constraints'
driving cell and load, and their 5% derates. The chosen pins are four rx
lanes at the corners of the lane range (both clock edges), two host stream
inputs, two stop outputs on ``clk_core`` and two host stream outputs. The
slacks themselves mean nothing beyond the comparison, since no budget is
set. On T21 (with the partition of P13), at SS:

=============  ==========  ==========  ==========  =========  =========  ==========
pin            setup flat  setup view  difference  hold flat  hold view  difference
=============  ==========  ==========  ==========  =========  =========  ==========
rx0_data[0]    +1231.0     +1230.9     -0.1        -47.7      -47.8      -0.1
rx0_data[19]   +1230.7     +1230.7     +0.0        -47.4      -47.4      +0.0
rx7_data[0]    +1231.0     +1230.9     -0.1        -47.7      -47.8      -0.1
rx7_data[19]   +1230.8     +1230.7     -0.1        -47.4      -47.5      -0.1
s_axis_tvalid  +904.1      +904.6      +0.5        -78.7      -79.3      -0.6
m_axis_tready  +938.6      +937.9      -0.7        -121.9     -121.7     +0.2
rx0_stop[0]    -167.4      -169.8      -2.4        +791.8     +792.5     +0.7
rx7_stop[0]    -167.6      -170.1      -2.5        +792.6     +793.3     +0.7
m_axis_tvalid  +574.5      +573.2      -1.3        +367.2     +367.9     +0.7
s_axis_tready  -1039.6     -1040.1     -0.5        +406.0     +406.9     +0.9
=============  ==========  ==========  ==========  =========  =========  ==========

At FF:

=============  ==========  ==========  ==========  =========  =========  ==========
pin            setup flat  setup view  difference  hold flat  hold view  difference
=============  ==========  ==========  ==========  =========  =========  ==========
rx0_data[0]    +1239.6     +1239.6     +0.0        -25.0      -25.1      -0.1
rx0_data[19]   +1239.3     +1239.3     +0.0        -24.6      -24.7      -0.1
rx7_data[0]    +1239.6     +1239.6     +0.0        -25.1      -25.1      +0.0
rx7_data[19]   +1239.3     +1239.3     +0.0        -24.7      -24.7      +0.0
s_axis_tvalid  +944.7      +945.1      +0.4        -47.1      -47.8      -0.7
m_axis_tready  +970.2      +969.6      -0.6        -79.4      -79.6      -0.2
rx0_stop[0]    +207.7      +205.5      -2.2        +464.6     +465.4     +0.8
rx7_stop[0]    +208.1      +205.9      -2.2        +464.8     +465.6     +0.8
m_axis_tvalid  +761.2      +759.9      -1.3        +207.4     +208.0     +0.6
s_axis_tready  -602.0      -602.2      -0.2        +233.3     +234.0     +0.7
=============  ==========  ==========  ==========  =========  =========  ==========

The view agrees with flat timing within 2.5 ps on every path, as it did on
T17. It carries no
derate of its own: without the derates on the view's arcs, its output
slacks read 20 to 45 ps better than flat timing at SS, since the whole path
from the clock pin through the tree is then taken at nominal delay. A chip
that instances the view must derate it as it derates a cell. While writing
each view the timer warns that path exceptions given with ``-through`` or
``-to`` are left out, so the view is tighter than the constraints on those
paths: the resets' bound through the synchronizers' bypass inputs, the
resets to the outputs, and the bound on scan exits 0 to 3.

Run on T17
----------

The views and the comparison were made from T17 and the partition of P11,
both from the sources of commit ab2fc79, with ``make handoff`` at commit
40e7ad5. The capture report came from flat sessions on the sign-off
outputs TE2 and PS3 (``runs/capture_lanes.rst``). The manifest names each
file's run and commit.

Run on T20
----------

``make handoff`` ran again on the layouts of the 2.2:1 outline, T20 (from
commit 2c24e2c) and its partition P13 (commit ff7f5e4), in 18.5 minutes
with the flat sessions for the capture report. Both levels' views pass
their check against the layout: the partition 65.232 x 134.460 um with 505
pins, and the top 658.800 x 300.240 um with 905 pins and 11 clock pins,
with the same arcs at SS, TT and FF. The manifest lists 26 files. The
capture report in the hand-off folder is that of run H5. The comparison
of the top's view with flat timing (``make handoff-compare``) has not run
again on T20.

Run on T21
----------

``make handoff`` ran on T21 (from commit e376769), the top's final layout,
whose ECO stage also buffers the host ports that meet a gate, and on its
partition P13 (commit ff7f5e4), at commit 57069e6, in 11.6 minutes; the
flat sessions of the capture report were those of run H6. Both levels'
views pass their check: the partition 65.232 x 134.460 um with 505 signal
pins, clock pins ``clk_core`` and ``rx_clk``, and 136 check and 458 delay
arcs at each corner; the top 658.800 x 300.240 um with 905 signal pins,
the eleven clock pins, and 1,128 check and 397 delay arcs at SS, TT and
FF. The manifest lists 26 files. The capture report passes for all eight
ports. ``make handoff-compare`` then ran on the T21 views (41 s); its
tables are those above.

Run on T25 (release 1.1)
------------------------

``make handoff`` ran on the layouts of release 1.1 in the build of ``make
signoff`` run MS4, T25 and its partition P14, both from a clean checkout
of commit df7b86f, in 4.2 minutes (``make handoff
HANDOFF_RUN_lsc_port=P14@df7b86f HANDOFF_RUN_lsc_top=T25@df7b86f``); the
flat sessions of the capture report were those of run H9. Both levels'
views pass their check: the partition 65.232 x 134.190 um with 505 signal
pins, clock pins ``clk_core`` and ``rx_clk``, and 136 check and 458 delay
arcs at each corner; the top 658.800 x 299.700 um with 905 signal pins,
the eleven clock pins, and 1,128 check and 397 delay arcs at SS, TT and
FF. The manifest lists 26 files. The capture report passes for all eight
ports. ``make handoff-compare`` then ran on the T25 views (22 s), with the
same ten paths and constraints as above. At SS:

=============  ==========  ==========  ==========  =========  =========  ==========
pin            setup flat  setup view  difference  hold flat  hold view  difference
=============  ==========  ==========  ==========  =========  =========  ==========
rx0_data[0]    +1231.1     +1231.0     -0.1        -47.8      -47.8      +0.0
rx0_data[19]   +1230.5     +1230.4     -0.1        -47.1      -47.1      +0.0
rx7_data[0]    +1231.1     +1231.0     -0.1        -47.8      -47.9      -0.1
rx7_data[19]   +1230.5     +1230.4     -0.1        -47.1      -47.2      -0.1
s_axis_tvalid  +970.9      +971.5      +0.6        -222.2     -222.9     -0.7
m_axis_tready  +991.0      +990.8      -0.2        -223.9     -224.1     -0.2
rx0_stop[0]    -151.8      -154.2      -2.4        +776.8     +777.8     +1.0
rx7_stop[0]    -175.5      -177.9      -2.4        +797.2     +798.2     +1.0
m_axis_tvalid  +407.4      +405.9      -1.5        +517.4     +517.8     +0.4
s_axis_tready  -1061.7     -1062.3     -0.6        +570.2     +570.5     +0.3
=============  ==========  ==========  ==========  =========  =========  ==========

At FF:

=============  ==========  ==========  ==========  =========  =========  ==========
pin            setup flat  setup view  difference  hold flat  hold view  difference
=============  ==========  ==========  ==========  =========  =========  ==========
rx0_data[0]    +1239.6     +1239.5     -0.1        -25.0      -25.0      +0.0
rx0_data[19]   +1239.0     +1239.0     +0.0        -24.3      -24.4      -0.1
rx7_data[0]    +1239.6     +1239.5     -0.1        -25.0      -25.0      +0.0
rx7_data[19]   +1239.1     +1239.0     -0.1        -24.4      -24.4      +0.0
s_axis_tvalid  +987.9      +988.4      +0.5        -134.8     -135.4     -0.6
m_axis_tready  +1007.3     +1007.1     -0.2        -146.7     -146.9     -0.2
rx0_stop[0]    +214.3      +212.0      -2.3        +458.3     +459.5     +1.2
rx7_stop[0]    +199.6      +197.2      -2.4        +471.1     +472.3     +1.2
m_axis_tvalid  +661.4      +660.3      -1.1        +297.2     +297.7     +0.5
s_axis_tready  -620.0      -620.2      -0.2        +331.1     +331.5     +0.4
=============  ==========  ==========  ==========  =========  =========  ==========

The view agrees with flat timing within 2.4 ps on every path. The host
stream paths read differently from T21's (``s_axis_tvalid`` hold -222.2 ps
at SS against -78.7 ps). With no budget set these slacks mean nothing
beyond the comparison, and the paths behind the differences were not
traced.
