# Netlist and estimated parasitics of a placed level, laid out as sign-off's
# output folder, so that flat timing can read a level that is not routed yet

read_db $::env(PLACED_ODB)
foreach lib $::env(PLACED_LIBS) {
  read_liberty $lib
}
read_sdc $::env(PLACED_SDC)
source $::env(PLACED_RC)

set out $::env(PLACED_OUT)
file mkdir $out/layout $out/parasitics
write_verilog $out/layout/final.v

# Clock nets are estimated only once their clocks are propagated. The kit has
# one set of wire values, so both corners get the same estimate.
set_propagated_clock [all_clocks]
estimate_parasitics -placement -spef_file $out/parasitics/SS.spef
file copy -force $out/parasitics/SS.spef $out/parasitics/FF.spef
