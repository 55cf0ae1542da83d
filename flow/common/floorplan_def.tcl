# Floorplan as DEF, for the floorplan check at placement start
source $::env(SCRIPTS_DIR)/load.tcl
load_design 2_floorplan.odb 2_floorplan.sdc
write_def $::env(STAGE_DEF)
