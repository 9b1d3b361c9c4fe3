# ECO on a routed block, run in a folder of its own (RESULTS_DIR) that holds eco_in.odb,
# eco_in.sdc and eco_in.spef, copies of the routed block's 6_final files. Timing is repaired
# against the extracted parasitics with new cells placed around the locked design; the touched
# nets, and the nets that the router's last report still marks (ECO_DRC_REPORT), are routed
# again. The result is written as 6_1_fill.odb, from which the flow's own final report writes
# 6_final.odb, its netlist, SPEF and GDS in the same folder. The database is written before any
# extraction, which would drop the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# the global route starts its incremental mode first, so that it routes what the repair changes, and
# the repair then estimates the nets that it adds or changes from placement while every other net
# keeps its extracted parasitics. In the partition, buffer removal then stopped repair_timing on a
# net whose guides no longer reached its pins (RSZ-0074, 'found route to 1 pins, expected 48'), and
# crashed in the global router's pin lookup without the incremental mode, so the partition's ECO
# repairs without removing buffers (ECO_SETUP_ARGS)
remove_fillers
global_route -start_incremental
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
}
eco_report before

# nets that the main route left with a marker
set marked {}
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
  set handle [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $handle] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet [string map {\\ {}} $name]]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $marked $net] < 0} {
        lappend marked $net
      }
    }
  }
  close $handle
}
puts "eco: [llength $marked] nets with a marker of the main route"

# only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

set setup_args [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : {}}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose {*}$setup_args
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"
eco_report "after repair (new nets without parasitics; the final report extracts)"
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the touched and the marked nets go, and the router lays them again
set touched $marked
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched $net
    }
  }
}
set destroyed 0
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: wires of $destroyed nets destroyed (the repair has already taken the wires off the nets that it changed)"
global_route -end_incremental
global_connect
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

puts "eco: done"
