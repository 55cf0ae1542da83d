# Before the tree builder: its cells and limits
# The builder spends skew on timing unless it is bounded. 40 ps at the top
# leaves the rest of the 120 ps across the hierarchy to the partitions' own
# trees and to routing. On the 659 um die the builder ran branches of 150 um
# unbuffered, with slews up to 310 ps and the east partitions' pins 110 ps
# late (run T18), so no tree wire may run further than CTS_BUF_DISTANCE.
set ::env(CTS_ARGS) [list -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE)]
