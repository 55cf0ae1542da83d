Partition size against CORES
=============================

Run ``synth-cores-trial``: synthesis of lsc_port alone at the slow corner,
with the partition constraints (clk_core at 740.7 ps, rx_clk at 2500 ps), the
same script and cell restrictions as the flow, 4 threads, on the RTL of
commit 56161ac with only ``CORES`` changed in ``lsc_pkg``.

=======  ========  ==============
CORES    Cells     Area (um2)
=======  ========  ==============
8        32,229    4,879
9        34,270    5,177
10       36,474    5,502
=======  ========  ==============

The partition estimate is 35,000 cells. CORES = 9 comes nearest (2% under),
so the block is built with 9 cores a port. Each added core costs about 2,100
cells, nearly all of it the compressor's 16-entry dictionary and last PC.
With nine cores a port the window gives 56 entries a core and the high-water
mark is 44. The eight ports then track 72 cores, of which the chip uses 64.

What was not run: placement of these netlists, and the top, whose own logic
does not depend much on CORES.
