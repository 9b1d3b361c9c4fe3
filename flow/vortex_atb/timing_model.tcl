# openroad -exit flow/vortex_atb/timing_model.tcl with DB, SPEF, SDC, LIB_FILES, CORNER and LIB set;
# one corner a session, so that each view keeps its own clock-to-output; the check arcs then take the
# on-chip-variation derates that write_timing_model leaves out (flow/lib/view_derate.tcl)
source [file join [file dirname [info script]] .. lib view_derate.tcl]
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
view_derate_apply $::env(LIB) [view_derate_offsets $::env(LIB)]

# the hand-off constraints, with the port delays resolved against the built tree (the derates, unset for the
# view's correction, come back with the constraints)
if {[info exists ::env(SDC_OUT)] && $::env(SDC_OUT) ne ""} {
  unset ::timing_view
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(SDC_OUT)
}
