# openroad -exit flow/vortex_atb/timing_model.tcl with DB, SPEF, SDC, LIB_FILES, CORNER and LIB set;
# one corner a session, so that each view keeps its own clock-to-output
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::timing_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name [file rootname [file tail $::env(LIB)]] $::env(LIB)

# the hand-off constraints, with the port delays resolved against the built tree
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  unset ::timing_view
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(SDC_OUT)
}
