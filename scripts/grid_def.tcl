# openroad -exit scripts/grid_def.tcl with DB and DEF set: the supply nets' special wiring alone
read_db $::env(DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}
foreach bterm [$block getBTerms] {
  odb::dbBTerm_destroy $bterm
}
write_def $::env(DEF)
