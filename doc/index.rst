Gaillardia-LSC
==============

Gaillardia-LSC is the retire-trace lockstep comparator of the emulation
host-interface chip: eight trace ports of nine cores each, a window of 512
records a port, and host streams for the reference records and the
compressed trace, in ASAP7 at 1.35 GHz.

=====================================  ==============================================
Document                               Contents
=====================================  ==============================================
Gaillardia-LSC interface               pins, registers, record, link and trace formats
Gaillardia-LSC specification           data flow, clocks, resets, floorplan, clock and
                                       power plans, derived sizes, verification
Gaillardia-LSC reference models        the Python model, the test cases it writes, and
                                       the two Murphi models with their findings
Gaillardia-LSC design review           review findings, their fixes and the runs that
                                       cover them
Gaillardia-LSC integration notes       what the chip provides and gets, hand-off views
Gaillardia-LSC releases                each release's commit, verdicts, bench scores,
                                       listed misses and known limitations (1.0; 1.1 in progress)
=====================================  ==============================================
