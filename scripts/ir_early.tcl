# openroad -exit scripts/ir_early.tcl with DB, LIB_FILES, SDC, PLATFORM_DIR, VOLTS, ACTIVITY (a table of
# scripts/workload_activity), MACRO_POWER and REPORTS set, SOURCES for a grid fed at bumps, and LEVEL,
# FLOW_DIR, GRID_PLAN and GRID_EXTRA for a trial grid
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set reports $::env(REPORTS)
file mkdir $reports

# trial grid: the level's own grid script with some plan values replaced; that script sources
# the level's setup, which sets every plan value again, so a trace puts the trial values back
if {[info exists ::env(GRID_PLAN)] && ($::env(GRID_PLAN) ne "" || $::env(GRID_EXTRA) ne "")} {
  proc keep_trial_value {name key operation} {
    if {[dict exists $::env(GRID_PLAN) $key]} {
      set ::plan($key) [dict get $::env(GRID_PLAN) $key]
    }
  }
  trace add variable ::plan write keep_trial_value
  pdngen -ripup
  pdngen -reset
  source $::env(FLOW_DIR)/$::env(LEVEL)/pdn.tcl
  if {[info exists ::env(GRID_EXTRA)] && $::env(GRID_EXTRA) ne ""} {
    source $::env(GRID_EXTRA)
  }
  pdngen
  trace remove variable ::plan write keep_trial_value
  dict for {key value} $::env(GRID_PLAN) {
    if {![info exists ::plan($key)] || $::plan($key) != $value} {
      puts "FAIL: trial grid key $key is not a plan value of $::env(LEVEL)/pdn.tcl"
      exit 1
    }
  }
  puts "trial grid: $::env(GRID_PLAN) $::env(GRID_EXTRA)"
}

# the platform gives M8 and M9 no resistance, which stops the analysis (PSM-0021); these are
# the values that sign-off takes
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.1
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.1
estimate_parasitics -placement

# activity of the workload: flops by their register names, inputs by port name, and the logic between
# them by propagation. The counts give no duty, so every duty is 0.5. Every clock gate is taken as open in
# every cycle, because the counts hold only the mean over all gates, and the grid is sized for the upper bound.
set clock [get_clocks clk_core]
set rates [dict create]
set file [open $::env(ACTIVITY)]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line \t] name rate
  dict set rates $name $rate
}
close $file
set registers 0
set annotated 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(DFF|SDF)} $master]} {
    continue
  }
  incr registers
  regsub {\$_.*$} [string map {\\ {}} [get_full_name $inst]] {} key
  set pin [get_pins -of_objects $inst -filter "direction == output"]
  if {[dict exists $rates $key]} {
    set_power_activity -pins $pin -activity [dict get $rates $key] -duty 0.5 -clock $clock
    incr annotated
  }
}
set inputs 0
foreach port [get_ports -filter "direction == input"] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[dict exists $rates $name] && ![sta::is_clock_src [sta::get_port_pin $port]]} {
    set_power_activity -input_ports $port -activity [dict get $rates $name] -duty 0.5 -clock $clock
    incr inputs
  }
}
puts [format "activity: %d of %d flops, %d inputs from the workload" $annotated $registers $inputs]
if {$registers == 0 || $annotated < 0.9 * $registers} {
  puts "FAIL: the workload's activity matches fewer than 90% of the flops"
  exit 1
}
report_power > $reports/power.rpt

set watts_of [dict create]
foreach leaf [sta::network_leaf_instances] {
  dict set watts_of [sta::sta_to_db_inst $leaf] [lindex [sta::instance_power $leaf $scene] 3]
}

# memories and partitions draw the power given for their master
set macro_watts 0.0
dict for {master watts} $::env(MACRO_POWER) {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      set_pdnsim_inst_power -inst [$inst getName] -power $watts
      set macro_watts [expr {$macro_watts + $watts}]
      incr count
    }
  }
  puts [format "macro power: %d x %s at %.2f mW" $count $master [expr {1000 * $watts}]]
  if {$count == 0} {
    puts "FAIL: no instance of $master, whose power is given"
    exit 1
  }
}

# cells not placed yet draw their power through the level's tap cells, which lie evenly in its rows;
# placed cells over a macro reach no rail and are left out
set cell_watts 0.0
set unplaced_watts 0.0
set unplaced 0
set taps {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
set stranded 0
set powerless {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match TAPCELL* [$master getName]] && [$inst isPlaced]} {
    lappend taps $inst
    continue
  }
  if {![dict exists $watts_of $inst]} {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend powerless [$inst getName]
    }
    continue
  }
  set watts [dict get $watts_of $inst]
  if {![$inst isPlaced]} {
    set unplaced_watts [expr {$unplaced_watts + $watts}]
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    if {[$box xMin] < [$macro xMax] && [$macro xMin] < [$box xMax] && [$box yMin] < [$macro yMax] && [$macro yMin] < [$box yMax]} {
      puts "left out: [$inst getName] ([$master getName]) lies over a macro"
      $inst setPlacementStatus NONE
      incr stranded
      break
    }
  }
  if {[$inst isPlaced]} {
    set cell_watts [expr {$cell_watts + $watts}]
  }
}
if {$unplaced > 0} {
  if {[llength $taps] == 0} {
    puts "FAIL: $unplaced cells are not placed and there is no tap cell to carry their power"
    exit 1
  }
  foreach tap $taps {
    set_pdnsim_inst_power -inst [$tap getName] -power [expr {$unplaced_watts / [llength $taps]}]
  }
  puts [format "unplaced cells: %d at %.2f mW, spread over %d tap cells" $unplaced [expr {1000 * $unplaced_watts}] [llength $taps]]
}
if {[llength $powerless] > 0} {
  puts "FAIL: [llength $powerless] cells without a power figure, first [lindex $powerless 0]"
  exit 1
}
puts "cells over a macro: $stranded"
if {$stranded > 0} {
  puts "FAIL: $stranded placed cells over a macro, whose power reaches no rail"
  exit 1
}
puts [format "power: placed cells %.2f mW, unplaced cells %.2f mW, macros %.2f mW, total %.2f mW" \
  [expr {1000 * $cell_watts}] [expr {1000 * $unplaced_watts}] [expr {1000 * $macro_watts}] \
  [expr {1000 * ($cell_watts + $unplaced_watts + $macro_watts)}]]

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(VOLTS) : 0.0}]
}
set macro_file [open $reports/macros.txt w]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $macro_file [$inst getName]
  }
}
close $macro_file

# a block is fed over the whole top layer of its grid, which is its pins; the top at its bumps
foreach net {VDD VSS} {
  set arguments [list -net $net -voltage_file $reports/$net.voltage.csv]
  if {[info exists ::env(SOURCES)] && $::env(SOURCES) ne ""} {
    lappend arguments -vsrc $::env(SOURCES)/$net.vsrc
  } else {
    lappend arguments -source_type FULL
  }
  analyze_power_grid {*}$arguments
}
