Scan chains
===========

Run P5 stitched the partition's chains after global placement
(``flow/lsc_port/scan_chains.tcl``). The timer sorts the scan flops by
clock and edge. The clk_core flops are taken in snake order over the die,
in rows of 10 um, and cut into four chains. The rx_clk chain takes the
falling-edge flops first, then the rising-edge ones, so that each shift
clock moves every bit by one flop. No chain ends on a synchronizer's first
stage or on a flop that drives a port, and the tie cells that held
``scan_out`` low in the RTL are removed.

======  ========  ======================
Chain   Flops     Clock
======  ========  ======================
0       2,018     clk_core
1       2,019     clk_core
2       2,018     clk_core
3       2,019     clk_core
4       1,505     rx_clk, falling first
======  ========  ======================

The floorplan check walks each chain from ``scan_in`` to ``scan_out``
through any buffers that repair put on a link, and finds all 9,579 scan
flops in exactly one chain. Placed timing did not move (WNS 50.3 ps, hold
11.0 ps).

The top (T6) then saw the stitched partitions for the first time. Every
functional path met (worst clk_core register path +20.7 ps, at
``u_column2/u_counters/compares[31]``), and all 14 misses are scan links
between the north edge's scan pins and the partitions at the south edge::

  u_port0/scan_in[4] (lsc_port)      916.0  1154.7  -238.7 (VIOLATED)
  u_port1/scan_in[4] (lsc_port)      915.5  1054.5  -139.0 (VIOLATED)
  scan_out[3] (output)               496.3   647.2  -150.9 (VIOLATED)
  u_port0/scan_in[1] (lsc_port)      619.7   679.1   -59.4 (VIOLATED)

The flow reads the constraints with scan_en free, so these links are timed
at the functional clocks, across 300 to 450 um of die. In shift mode they
run at 100 MHz.

Top chains
----------

Run T7 stitched the top's own flops (``flow/lsc_top/scan_chains.tcl``).
The clk_core flops form four chains, each cut into the link from its
``scan_in`` pin to port 0, so chains 0 to 3 run through the top and then
the eight partitions in port order. The clk_csr flops also see clk_core,
through the test bypass of the clock mux, so they are taken out of the
clk_core set first; a first try that left them in broke chains 0 to 3 and
12 where a flop's scan input was wired twice.

======  ========================  ==============
Chain   Top flops                 Partitions
======  ========================  ==============
0-3     10,242 each, clk_core     8 each
4-11    none                      1 each (rx)
12      189, clk_csr              none
13      1,620, clk_host           none
======  ========================  ==============

The floorplan check walks all 14 chains through the partitions and finds
every top scan flop in one. The chains start at the south end of the snake:
starting at the north edge, next to the scan pins, made the partition's
first link so short that it missed hold by 9.3 ps before any repair, and
the top's longest link grew from -591 to -863 ps.

In T7, 15 of the 16 missed endpoints are scan links (worst -573.4 ps, from
``scan_in[4]`` on the north edge to port 0's rx chain). The other is the
delay-bounded crossing into ``u_port7/cfg_host_reset`` at -6.6 ps, and the
worst clk_core register-to-register path has 31.6 ps of slack. The flow times the scan
links at 740.7 ps and repair spends buffers and SLVT cells on them (SLVT
19.1% of the top's cells, against 6% before the chains).
