# detailed route of the nets that change_eco.tcl left without wires, then fill; the result is
# 6_1_fill.odb, from which the flow's final report writes the views in the same folder
source $::env(SCRIPTS_DIR)/load.tcl
load_design change_grt.odb change_grt.sdc
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# a pin beside a new cell can lose its access points though its own net kept its wires: the router
# then stops with DRT-1231 and names the pin, whose cell's nets lose their wires for a second try
proc change_route {} {
  return [catch {detailed_route -output_drc $::env(REPORTS_DIR)/change_route_drc.rpt \
                   -drc_report_iter_step 1 \
                   -droute_end_iter $::env(CHANGE_ROUTE_END_ITERATION) -verbose 1} message]
}
if {[change_route]} {
  set pins {}
  set handle [open $::env(LOG_DIR)/change_route.log]
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
    lappend pins $pin
  }
  close $handle
  if {[llength $pins] == 0} {
    error "change: detailed route failed without a pin to free"
  }
  set freed 0
  foreach pin [lsort -unique $pins] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  puts "change: DRT-1231 at [llength $pins] pins, wires of $freed nets destroyed"
  if {[change_route]} {
    error "change: detailed route failed twice"
  }
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "change: done"
