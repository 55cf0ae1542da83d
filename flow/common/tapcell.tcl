# Tap and end cells
# The kit allows 30 um from any cell to a tap along both wells; a 25 um
# pitch keeps the checkerboard inside that.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
