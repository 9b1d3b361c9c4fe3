# openroad -exit scripts/flat_timing_estimate.tcl with DB, LIB_FILES, VERILOG, SPEF and optionally ESTIMATE
# (placement, or global_routing for a database with its global route)
if {[llength $::env(LIB_FILES)] == 0} {
  puts "FAIL: no Liberty files"
  exit 1
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
write_verilog $::env(VERILOG)

# estimated parasitics stand in for extraction until the level is routed
source $::env(PLATFORM_DIR)/setRC.tcl
set estimate placement
if {[info exists ::env(ESTIMATE)] && $::env(ESTIMATE) ne ""} {
  set estimate $::env(ESTIMATE)
}
estimate_parasitics -$estimate -spef_file $::env(SPEF)
