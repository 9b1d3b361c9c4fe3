# openroad -exit flow/lib/abstract.tcl with DB and LEF set
read_db $::env(DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
