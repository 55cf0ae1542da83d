# Verilog of a layout database, for the top's scan shift check
read_db $::env(SCAN_NETLIST_DB)
write_verilog $::env(SCAN_NETLIST_FILE)
