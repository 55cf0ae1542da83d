Partition scan chains
=====================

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
run at 100 MHz. The top's own flops are not stitched yet; they will go into
chains 0 to 3 ahead of port 0 and into chains 12 and 13.
