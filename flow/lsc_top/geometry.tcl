# Top floorplan geometry, derived from the partition's outline
#
# South to north: the port buffer rows, the partition row, the distribution
# strip, the SRAM row and the north strip. Across: P0 to P3, the host column, P4 to P7, each in
# a column one partition and one channel wide.

# Flow hooks are sourced inside a procedure, so the sizes are made global
# for the procedures below.
global partition_master partition_width partition_height site_width row_height edge_x edge_y
global channel column_pitch columns host_column strip_height sram_row_height north_height
global die_width die_height sram_row_y partition_y

set partition_master [[ord::get_db] findMaster lsc_port]
set partition_width [ord::dbu_to_microns [$partition_master getWidth]]
set partition_height [ord::dbu_to_microns [$partition_master getHeight]]

# Margins and channels are whole sites and rows, so the top's rows meet the
# partitions' edges exactly. The partitions' pins lie on M5, so every
# partition's origin must also fall on the M5 track pitch (0.048 um): the
# margin and the channel are multiples of 0.432 um, which both steps
# divide. With 148 sites every other partition was off its tracks and the
# router found no access to their pins (DRT-0073, run T14).
set site_width 0.054
set row_height 0.27
set edge_x [expr {56 * $site_width}]
set edge_y [expr {11 * $row_height}]
set channel [expr {152 * $site_width}]
set column_pitch [expr {$partition_width + $channel}]
set columns 9
set host_column 4

# The strips start from the plan's 22 and 34 um; the outline step makes
# them taller where the top's own cells need more room at 62%.
set strip_height [expr {[info exists ::env(TOP_STRIP_ROWS)] ? $::env(TOP_STRIP_ROWS) * $row_height : 82 * $row_height}]
set sram_row_height [expr {333 * $row_height}]
set north_height [expr {[info exists ::env(TOP_NORTH_ROWS)] ? $::env(TOP_NORTH_ROWS) * $row_height : 126 * $row_height}]

# The partitions stand 8 rows (2.16 um) above the core's south edge, which
# keeps their M4 and M6 tracks where they were at the edge. The macro halo
# takes the upper 4 of those rows, and the lower 4 hold the port buffers.
set partition_y [expr {$edge_y + 8 * $row_height}]

set die_width [expr {2 * $edge_x + $columns * $column_pitch - $channel}]
set die_height [expr {$partition_y + $partition_height + $strip_height + $sram_row_height + $north_height}]
set sram_row_y [expr {$partition_y + $partition_height + $strip_height}]

proc port_column {port} {
  expr {$port < $::host_column ? $port : $port + 1}
}

proc column_x {column} {
  expr {$::edge_x + $column * $::column_pitch}
}
