# openroad -exit scripts/write_def.tcl with DB and DEF set
read_db $::env(DB)
write_def $::env(DEF)
