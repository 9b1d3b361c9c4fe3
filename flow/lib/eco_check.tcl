# the routed ECO result against the slack that the round started from (eco.log), both with the
# flow's extracted parasitics: a round that makes the worst setup or hold slack worse stops here.
# ECO_CHECK_FROM names another round's eco.log to start from, so that a stage of two rounds is judged
# as a whole against the slack before its first
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# the same constraints as the round's own reading before it (eco.tcl)
if {[info exists ::env(ECO_CONSTRAINTS)] && $::env(ECO_CONSTRAINTS) ne ""} {
  set ::clock_tree_built 1
  foreach file $::env(ECO_CONSTRAINTS) {
    source $file
  }
  set_propagated_clock [all_clocks]
}
set after_setup [sta::worst_slack_cmd max]
set after_hold [sta::worst_slack_cmd min]

set from_log $::env(LOG_DIR)/eco.log
if {[info exists ::env(ECO_CHECK_FROM)] && $::env(ECO_CHECK_FROM) ne ""} {
  set from_log $::env(ECO_CHECK_FROM)
}
set handle [open $from_log]
set text [read $handle]
close $handle
if {![regexp {eco: before\s+worst slack max (\S+)\s+worst slack min (\S+)} $text -> before_setup before_hold]} {
  utl::error FLW 80 "no slack before the round in $from_log"
}
puts "eco_check: slack before from $from_log"
set after_setup [format %.2f [sta::time_sta_ui $after_setup]]
set after_hold [format %.2f [sta::time_sta_ui $after_hold]]
puts "eco_check: setup $before_setup -> $after_setup, hold $before_hold -> $after_hold"
# a slack that stays at or above its repair margin is no loss: the cluster's shift round moved the worst shift
# setup from +574.41 to +573.35 ps (of a 10 ns tester period) while it repaired hold from -33.04 to +14.86 ps
foreach {kind before after margin} [list setup $before_setup $after_setup $::env(SETUP_SLACK_MARGIN) \
                                         hold $before_hold $after_hold $::env(HOLD_SLACK_MARGIN)] {
  if {$after < $before - 0.5 && $after < $margin} {
    utl::error FLW 81 "the round made the worst $kind slack worse: $before -> $after"
  }
}
puts "eco_check: done"
