# Database to DEF

read_db $::env(IN_ODB)
write_def $::env(OUT_DEF)
write_verilog [file rootname $::env(OUT_DEF)].v
