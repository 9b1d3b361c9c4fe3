# openroad -exit flow/lib/timing_model.tcl with DB, SDC, LIB_FILES, CORNER, LIB and LIBRARY set, and SPEF
# for a routed block; one corner a session, so that each view keeps its own clock-to-output; the check arcs
# then take the on-chip-variation derates that write_timing_model leaves out (flow/lib/view_derate.tcl)
source [file join [file dirname [info script]] view_derate.tcl]
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::timing_view 1
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
write_timing_model -library_name $::env(LIBRARY) $::env(LIB)
view_derate_apply $::env(LIB) [view_derate_offsets $::env(LIB)]
