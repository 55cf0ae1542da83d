# Partitions and SRAMs
#
# The partitions stand in one row above the port buffers, all R0. Each port's four
# SRAMs stand in the SRAM row of its column, in two banks. Each bank is a
# wide and a narrow macro facing each other across a channel, so its
# 160-bit record is wired within that channel. The pins are all on the
# macros' west edge, so the wide macros are mirrored to face east.

source $::env(FLOW_ROOT)/flow/lsc_top/geometry.tcl

proc place_fixed {name x y orientation} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "macro placement: no instance $name"
  }
  $inst setOrient $orientation
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# partitions
for {set port 0} {$port < 8} {incr port} {
  place_fixed u_port$port [column_x [port_column $port]] $partition_y R0
}

# SRAMs
# A port's column is its partition and the channel on the host side of it.
# Across the column: wide A, bank channel, narrow A, wide B back to back
# with narrow A, bank channel, narrow B. The macros sit 3 um into the SRAM
# row and the narrow ones at its south end, near the partition.
set wide_width 16.72
set narrow_width 8.36
set bank_channel [expr {floor(($column_pitch - 2 * $wide_width - 2 * $narrow_width - 2.0) / 2 / $site_width) * $site_width}]
# The SRAMs' pins lie on M4, so the macros' lower edge goes on a multiple
# of 2.16 um, the least common step of the rows (0.27 um) and the M4
# tracks (0.048 um). Off that grid the router finds no pin access.
set sram_y [expr {floor(($sram_row_y + 3.24) / 2.16 + 1e-6) * 2.16}]
for {set port 0} {$port < 8} {incr port} {
  set x [expr {[column_x [port_column $port]] + ($port < $host_column ? 1.0 : 1.0 - $channel)}]
  set bank u_column$port/u_bank
  place_fixed $bank/u_bank_a_wide/u_macro $x $sram_y MY
  set x [expr {$x + $wide_width + $bank_channel}]
  place_fixed $bank/u_bank_a_narrow/u_macro $x $sram_y R0
  set x [expr {$x + $narrow_width}]
  place_fixed $bank/u_bank_b_wide/u_macro $x $sram_y MY
  set x [expr {$x + $wide_width + $bank_channel}]
  place_fixed $bank/u_bank_b_narrow/u_macro $x $sram_y R0
}
