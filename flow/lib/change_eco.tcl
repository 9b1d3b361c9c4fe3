# functional change on a routed block, in a folder of its own (RESULTS_DIR) that holds change_in.odb,
# change_in.sdc and change_in.spef, copies of the routed block's final files, and the edits that
# change_cones.py wrote (CHANGE_EDITS). The new cells are placed around the locked design and their
# nets routed globally; change_grt.odb goes on to change_route.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design change_in.odb change_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc change_report {label} {
  puts "change: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# the frozen extraction, and placement estimates for nets that it lacks
proc frozen_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/change_in.spef
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
frozen_parasitics
# the level's constraints count their port delays from the registers' mean clock arrival, which their
# helper measures only once the tree is marked built: read by load_design alone they take ideal clocks,
# and run change-r8r read -291.4 ps of setup and -320.5 ps of hold before any edit. CHANGE_CONSTRAINTS
# names them, read again here over the extracted tree as the ECO stage and sign-off read them
if {[info exists ::env(CHANGE_CONSTRAINTS)] && $::env(CHANGE_CONSTRAINTS) ne ""} {
  set ::clock_tree_built 1
  foreach file $::env(CHANGE_CONSTRAINTS) {
    source $file
  }
  set_propagated_clock [all_clocks]
  puts "change: constraints read again over the routed tree: $::env(CHANGE_CONSTRAINTS)"
}
change_report "before, on the frozen parasitics"

# pins of every net before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# only the new cells move: the edits place them as PLACED among locked cells
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(CHANGE_EDITS)
puts "change: [llength $change_cells] cells added, $change_removed removed"
if {[info exists ::env(PIN_BLOCK_TCL)] && $::env(PIN_BLOCK_TCL) ne ""} {
  source $::env(PIN_BLOCK_TCL)
  pad_pin_block
}
# the cells that may move keep CHANGE_PAD_SITES free sites on each side: unpadded, run change-t5 filled
# the channel between accumulator banks 0 and 2 to 99% of its area in a 5 um bin (54 new cells, 34 of the
# hold repair's HB4 beside them), and its detailed route stood at about 3,100 markers, M2 and M3 shorts
# and spacing, from its fourth iteration to its eleventh
proc pad_movable {} {
  if {![info exists ::env(CHANGE_PAD_SITES)] || $::env(CHANGE_PAD_SITES) <= 0} {
    return
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] \
      -left $::env(CHANGE_PAD_SITES) -right $::env(CHANGE_PAD_SITES)
  }
  puts "change: [llength $names] movable cells padded by $::env(CHANGE_PAD_SITES) sites on each side"
}
pad_movable
detailed_placement

# the copied cones load the registers that they read without the buffers that synthesis and the
# flow gave them (d_bank[1] of run route6 drove 527 pins, 2.5 ns late): repair_design buffers the
# new nets, and repair_timing mends their slack
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
frozen_parasitics
repair_design -slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
change_report "after the new cells' placement and repair_design"
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
# the new cones' timing: setup to CHANGE_SETUP_MARGIN_PS and hold to CHANGE_HOLD_MARGIN_PS, on the
# frozen extraction and placement estimates for the new nets, with buffers kept as the partition's ECO
# rounds keep them; the routed result then goes to a timing round of the ECO stage for what is left
if {[info exists ::env(CHANGE_SETUP_MARGIN_PS)] && $::env(CHANGE_SETUP_MARGIN_PS) ne ""} {
  repair_timing -setup -setup_margin $::env(CHANGE_SETUP_MARGIN_PS) -repair_tns 100 -skip_buffer_removal
  change_report "after setup repair"
}
if {[info exists ::env(CHANGE_HOLD_MARGIN_PS)] && $::env(CHANGE_HOLD_MARGIN_PS) ne ""} {
  if {[catch {repair_timing -hold -hold_margin $::env(CHANGE_HOLD_MARGIN_PS)} message]} {
    puts "change: hold repair stopped: $message"
  }
  change_report "after hold repair"
}
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    incr repaired
  }
}
puts "change: $repaired cells added or resized by repair_design and repair_timing"
pad_movable
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires go from every net whose pins changed; the router lays them again
set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    lappend touched $net
  }
}
set destroyed 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "change: [llength $touched] nets with changed pins, wires of $destroyed destroyed"
set handle [open $::env(RESULTS_DIR)/change_nets.txt w]
foreach net $touched {
  puts $handle [$net getName]
}
close $handle
# with the level's own arguments, which allow the overflow that the main route left: without them
# the incremental route of run route6's change was still ripping up, and taking the clock trunks'
# rules off, after 35 minutes
global_route -end_incremental {*}$::env(GLOBAL_ROUTE_ARGS) \
  -congestion_report_file $::env(REPORTS_DIR)/change_congestion.rpt
global_connect

# nets that the removed cells leave empty go only now: destroyed while the global router tracks
# them, they crashed it at the end of the incremental route (updateDirtyRoutes)
set emptied 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "change: $emptied empty nets destroyed"

frozen_parasitics
change_report "after placement (frozen parasitics, new nets by placement)"
orfs_write_db $::env(RESULTS_DIR)/change_grt.odb
write_sdc $::env(RESULTS_DIR)/change_grt.sdc
puts "change: done"
