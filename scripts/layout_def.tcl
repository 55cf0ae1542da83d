# DEF of a layout database, for the project's own checks

read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_DEF)
