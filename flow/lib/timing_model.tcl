# openroad -exit flow/lib/timing_model.tcl with DB, SDC, LIB_FILES, CORNER and LIB set;
# one corner a session, so that each view keeps its own clock-to-output
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::timing_view 1
set ::env(SIGNOFF_ROLE) $::env(CORNER)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name [file rootname [file tail $::env(LIB)]] $::env(LIB)
