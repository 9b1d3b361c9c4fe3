# setup repair on the legal placement, with SLVT allowed where a path needs it, so that the
# placed figure and the tree start from the netlist that routing will carry
global_connect
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
if {[info exists ::env(PIN_BLOCK_TCL)] && $::env(PIN_BLOCK_TCL) ne ""} {
  source $::env(PIN_BLOCK_TCL)
  pad_pin_block
}
detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
