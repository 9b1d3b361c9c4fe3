# openroad -exit flow/vortex_atb/report_timing.tcl with DB, SDC, LIB_FILES and PLATFORM_DIR set;
# BUILT=1 after the clock tree, ROUTED=global for a global route, and SPEF for a routed database
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set built [expr {[info exists ::env(BUILT)] && $::env(BUILT)}]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$built} {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(ROUTED)] && $::env(ROUTED) eq "global"} {
  estimate_parasitics -global_routing
} else {
  # clock wires on M5, as the flow estimates them after the tree
  if {$built} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1
report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts "setup violations: [sta::endpoint_violation_count max]"
puts "hold violations: [sta::endpoint_violation_count min]"
report_check_types -max_slew -max_capacitance -max_fanout -violators
