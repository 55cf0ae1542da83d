# Wire values for the clock tree and routing stages
# The platform takes every clock wire at 51 ohm/um, while the trees run on M5
# at 19, so we give the clock the layer's own values.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
