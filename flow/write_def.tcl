source flow/common.tcl

read_db $::env(INPUT_ODB)
write_def $::env(OUTPUT_DEF)
