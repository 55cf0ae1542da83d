First placements of the top
===========================

Runs T0 to T4 took lsc_top from synthesis through detailed placement, with
the eight partitions as the placed partition's abstract (LEF and a slow
Liberty view) and the 32 SRAMs as fixed macros. The floorplan follows the
plan from south to north: the partition row 2.97 um inside the south edge
(P0 to P3, the host column, P4 to P7, all R0, channels of 7.99 um), the
distribution strip, the SRAM row of 89.9 um and the north strip.

T0 and T1: grid and macro faults
--------------------------------

T0 stopped in the grid step::

  [WARNING PDN-0232] The grid "srams - u_column7\/u_bank\/u_bank_b_narrow\/u_macro"
  (Instance) does not contain any shapes or vias.
  [ERROR PDN-0233] Failed to generate full power grid.

The core grid leaves the area of each SRAM to its macro grid, and that grid
had only an M4 to M5 connection and no straps of its own. It now has M5
straps at a 2.7 um pitch across the macros' M4 supply pins, tied to the core
grid's M6. ``check_power_grid`` then finds every shape of VDD and VSS
connected.

T1 stopped in detailed placement::

  [WARNING DPL-9521] Inside the die check failed (1).
   u_column7\/u_bank\/u_bank_b_narrow\/u_macro

A port's four SRAMs span 67 um, but P7 has no channel on its east side.
A port's column is now its partition and the channel on its host side, so
the SRAMs of P0 to P3 extend east of their partitions and those of P4 to P7
west. Every column then fits, and the two halves mirror each other about
the host column.

T2 to T4: placed timing
-----------------------

========================  =========  ==========  ========  =========  ========
Run                       Die (um)   Cells       WNS (ps)  TNS (ps)   Hold
========================  =========  ==========  ========  =========  ========
T2                        610 x 331  156,603     -85.3     -6,296.5   9.7
T3 (RTL update)           610 x 332  156,849     -171.1    -857.3     10.1
T4 (lanes, strip)         610 x 332  154,159     -551.6    -4,981.0   14.9
T5 (RVT barred, new RTL)  610 x 324  138,407     -80.7     -810.7     14.3
========================  =========  ==========  ========  =========  ========

The top's own logic came out at about 96,000 cells and 42,000 flops, not
the planned 35,000 cells. With the plan's strips (610 x 301 um, since the
partition came out taller than planned) the utilization was 69%, over the
62% target. The outline step now grows the die from the
netlist until cells, SRAMs and partitions fill 62% of the core. The first
run split the added height between the distribution and north strips. Its
picture showed the north strip nearly empty and the distribution strip the
densest region outside the SRAM channels, so from T4 on the distribution
strip takes all of it (53.2 um, north strip 34.0 um).

In T3 every trace lane missed by up to 14.3 ps at the partition pin, behind
a port buffer that placement had put on each lane::

  rx0_data[0] (in)                   961.8
  input32/Y (BUFx3_ASAP7_75t_SL)    1003.7
  u_port0/rx_data[0] (lsc_port)     1012.4   data arrival time
                                     998.2   data required time

The lane pin lies 3 um below the partition pin, whose own input buffer
drives the capture flop. A hook after global placement now removes the 160
lane buffers, and the lanes meet with 49.7 ps to spare in T4.

Every remaining miss is in clk_core and starts at the core reset's
synchronizer in the north strip. T4's worst path::

  u_reset_core/stage2$_DFF_PN0_/QN      48.3
  _134369_/Y (OA222x2)                  99.9
  4 x load_slew BUFx2                  381.8
  _141265_/Y (AND2x2)                  495.9
  4 x load_slew BUFx2                  902.0
  _149791_/Y (NOR2x1)                  946.3
  4 x max_length BUFx2                1229.9
  u_column1/u_comparator/ret_valid/D            -551.6 slack

Of the 173 missed endpoints, 162 are the bank pointers and the comparator
of column 1, the column farthest from the synchronizer but one. The
synchronous core reset reaches every column's registers in one cycle,
across some 300 um of die and through the port-hold logic, so the slack
moves with wherever the placer puts the synchronizer (-85, -171 and -552 ps
in three runs). Placement cannot close this. The RTL needs a register stage
for the reset in each column (as the partition already has for
rst_core_n), so that the reset crosses the die over two or three cycles.
T3 also showed a second kind of path, from the bank's read select
(``u_bank/select_b``) through the 160-bit read mux and compare to
``u_comparator/result_mismatch`` (-154 ps). It met in T4, but it holds a
long mux, compare and reduction in one cycle.

T5 has RVT barred, as in the partition, and newer RTL, in which the core
reset no longer reaches the columns in one cycle. Its 41 missed endpoints
are column 6's comparator and bank pointers and two of column 2's
reference-bus stage. The worst starts at the column's own port-hold
register::

  u_column6/u_hold/port_hold$_DFF_P_/QN     88.0
  4 x load_slew BUFx2                      280.7
  _121945_/Y (OR2x4)                       433.7
  6 x rebuffer (fan-out 15, 13, 20 ...)    701.4
  _139932_/Y (AO32x1)                      770.2
  u_column6/u_comparator/slot_valid/D             -80.7 slack

port_hold drives the partition's cfg_port_reset pin at the partition's
north edge and some hundred registers of the column's bank and comparator
in the SRAM row, so the placer puts it between the two and each side gets
a long wire. A second copy of the register in the RTL, one for the
partition pin and one for the column, would let each sit by its loads. The
SLVT share rose to 17.3% of the top's cells, from repair on these paths;
the limit is 25%.

Not checked: clock trees, hold at FF, routing congestion, and the top's
scan chains.
