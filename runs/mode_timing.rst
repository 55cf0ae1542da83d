Placed timing by sign-off mode
==============================

Runs P6 and T8 are the flow at commit 1032f2c, both levels from synthesis
through detailed placement (``make flow``, 8 threads, 3 minutes 16 seconds
for the two levels). They are the first runs with a placed timing report
for each sign-off mode, read with that mode's case analysis as sign-off
applies it, beside the flow's own report. The flow's report leaves
``scan_en`` and ``scan_mode`` free so that repair sees the shift paths too,
and so times every scan link at the functional clock; from T6 on nearly all
of the top's flow misses were such links.

Figures at SS with 5% derates and placement parasitics:

======  ======  ===========  ===========  ===========  ==============
Run     Mode    Setup WNS    Setup TNS    Hold WNS     Unconstrained
======  ======  ===========  ===========  ===========  ==============
P6      flow    +51.1 ps     0            +11.1 ps     not counted
P6      func    +51.1 ps     0            +11.1 ps     5
P6      shift   +1548.2 ps   0            +6.9 ps      0
T8      flow    -115.3 ps    -172.9 ps    +22.4 ps     not counted
T8      func    +14.6 ps     0            +22.4 ps     6
T8      shift   -113.8 ps    -168.4 ps    +8.1 ps      31
======  ======  ===========  ===========  ===========  ==============

Both levels meet the functional clock after placement, the top by 14.6 ps
and the partition by 51.1 ps, against the 5% allowance of -37 ps. The top's
SLVT share is 17.5% of its cells and the partition's 2.5%.

What failed. In func, the first flop of each scan chain has no constrained
path, because the constraints cut every path from ``scan_in``. In shift, the
inputs of the reset synchronizers that synchronize both edges, the columns'
reset registers and the partitions' ``rst_core_n`` and ``cfg_host_reset``
pins have no constraint, and the paths into ``cfg_host_reset`` of ports 0,
1 and 7 miss by up to 113.8 ps::

  u_port0/cfg_host_reset (lsc_port)     656.3  770.0 -113.8 (VIOLATED)
  u_port1/cfg_host_reset (lsc_port)     648.1  672.8  -24.7 (VIOLATED)
  u_port0/rst_core_n (lsc_port)         691.0  707.9  -16.9 (VIOLATED)
  u_port7/cfg_host_reset (lsc_port)     656.2  669.3  -13.1 (VIOLATED)

These are constraint faults: the shift mode keeps the functional 740.7 ps
bound on these reset paths. The slack check (``make check-slack``) fails on
all of them, as it must while they are not listed as open items. The next
step is the constraints, not the RTL.
