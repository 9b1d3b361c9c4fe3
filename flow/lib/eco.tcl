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
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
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

# hold repair leaves alone a port's net that runs straight to a register, so such an input gets a buffer
# beside its register first (scan_in[7] of run route8 into u_store.block[167]/SI: -14.3 ps at FF at global
# route, met with the buffer and one round of hold repair)
set units [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" \
        || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [$iterm isOutputSignal]} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name eco_port_buffer_$port_buffers
  incr port_buffers
}
puts "eco: $port_buffers input ports buffered at their registers"

# slew first: a net of 56 loads near the partition's pin block left 41 pins over the 320 ps limit after
# the first ECO of run route6, whose repair had only timing in view
repair_design -slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}] -verbose
set setup_args [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : {}}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose {*}$setup_args
# hold repair can stop with RSZ-3009 on a driver whose loads it has already moved (u_operand.dot_tag[11]
# in route8's round); that net is then left alone and repair goes on
for {set attempt 1} {1} {incr attempt} {
  if {![catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
    break
  }
  set handle [open $::env(LOG_DIR)/eco.log]
  set pins [regexp -all -inline {RSZ-3009\] insert_buffer failed on drvr_pin '([^']+)'} [read $handle]]
  close $handle
  if {$attempt > 5 || [llength $pins] == 0} {
    error $message
  }
  set pin [lindex $pins end]
  puts "eco: hold repair stopped at $pin, its net left as it is: $message"
  set_dont_touch [get_nets -of_objects [get_pins $pin]]
}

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
if {[info exists ::env(PIN_BLOCK_TCL)] && $::env(PIN_BLOCK_TCL) ne ""} {
  source $::env(PIN_BLOCK_TCL)
  pad_pin_block
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the touched and the marked nets go, and the router lays them again. A pin beside a new
# or moved cell can lose its access points though its own net was not touched, and the router then
# stops ten minutes or more in with DRT-1231: so the nets of every cell that stands within a site
# row of a changed cell go too.
proc eco_neighbours {changed halo_x halo_y} {
  set block [ord::get_db_block]
  set hx [um_to_dbu_eco $halo_x]
  set hy [um_to_dbu_eco $halo_y]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
                        [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
  }
  # a grid of 10 um buckets keeps the search linear
  set bucket [um_to_dbu_eco 10.0]
  set grid [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend grid "$bx,$by" $box
      }
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
    if {![dict exists $grid $key]} {
      continue
    }
    foreach near [dict get $grid $key] {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc um_to_dbu_eco {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net [lsort -unique $nets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

proc inst_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# only the touched and the marked nets lose their wires. Route7's first round also rerouted the nets of the
# 2,107 cells beside its 170 changed ones, to forestall DRT-1231, and its port paths came out with longer
# wires (setup -42.3 to -92.4 ps at opi_data into beat_data); the loop below handles DRT-1231 where it occurs
set touched [concat $marked [inst_nets $changed]]
set destroyed [destroy_wires $touched]
puts "eco: wires of $destroyed nets destroyed, on [llength $changed] changed cells and [llength $marked] marked nets (the repair has already taken the wires off the nets that it changed)"
global_route -end_incremental
global_connect
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# should a pin still have no access point, the router names it in the log: its instance's nets go
# too and the route runs again, at most twice
set log_file [expr {[info exists ::env(LOG_DIR)] ? "$::env(LOG_DIR)/eco.log" : ""}]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= 3} {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  set pins {}
  if {$log_file ne "" && [file exists $log_file]} {
    set handle [open $log_file]
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
      lappend pins $pin
    }
    close $handle
  }
  set insts {}
  foreach pin [lsort -unique $pins] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "eco: DRT-1231 on attempt $attempt, and no pin of it was found in $log_file"
  }
  set near [eco_neighbours $insts 1.2 0.6]
  set destroyed [destroy_wires [inst_nets [concat $insts $near]]]
  puts "eco: attempt $attempt stopped on DRT-1231 at [llength $insts] cells; wires of $destroyed more nets destroyed"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

puts "eco: done"
