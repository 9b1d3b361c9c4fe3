# the routed ECO result against the slack that the round started from (eco.log), both with the
# flow's extracted parasitics: a round that makes the worst setup or hold slack worse stops here
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set after_setup [sta::worst_slack_cmd max]
set after_hold [sta::worst_slack_cmd min]

set handle [open $::env(LOG_DIR)/eco.log]
set text [read $handle]
close $handle
if {![regexp {eco: before\s+worst slack max (\S+)\s+worst slack min (\S+)} $text -> before_setup before_hold]} {
  utl::error FLW 80 "no slack before the round in $::env(LOG_DIR)/eco.log"
}
set after_setup [format %.2f [sta::time_sta_ui $after_setup]]
set after_hold [format %.2f [sta::time_sta_ui $after_hold]]
puts "eco_check: setup $before_setup -> $after_setup, hold $before_hold -> $after_hold"
foreach {kind before after} [list setup $before_setup $after_setup hold $before_hold $after_hold] {
  if {$after < $before - 0.5} {
    utl::error FLW 81 "the round made the worst $kind slack worse: $before -> $after"
  }
}
puts "eco_check: done"
