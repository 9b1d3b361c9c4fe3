# memory clock pins onto the nearest leaf buffer of their own clock
set block [ord::get_db_block]

proc leaf_root {net} {
  # follow clock buffers and inverters up to the net that the tree was built from
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[$driver getInst] getMaster]
    if {![string match {BUF*} [$master getName]] && ![string match {INV*} [$master getName]]} {
      return $net
    }
    set input [[$driver getInst] findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match {clkbuf*} [$inst getName]] && ![string match {clkload*} [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    set root [leaf_root $net]
    lappend leaves [list $inst $net [expr {$root eq "NULL" ? "" : [$root getName]}]]
  }
}

# each memory clock taps the tree four levels above its nearest leaf, through a buffer of
# its own, so that it runs ahead of the registers that feed it: a memory input needs 50 ps
# of hold, and the input paths have setup slack to spare
set memory_lift 4
set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set index 0
foreach entry $::memory_clocks {
  lassign $entry pin clock
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst net root
    if {$root ne $clock} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 40 "no leaf of $clock for [[$pin getInst] getName]"
  }

  set tap [[$best findITerm A] getNet]
  for {set level 1} {$level < $memory_lift} {incr level} {
    set driver NULL
    foreach iterm [$tap getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set tap [[$driver findITerm A] getNet]
  }

  set name "memory_clock_$index"
  incr index
  set buffer [odb::dbInst_create $block $memory_buffer $name]
  $buffer setLocation $px $py
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $tap
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "cts_post: [[$pin getInst] getName] on [$tap getName] by $name"
}
global_connect
source $::env(FLOW_DIR)/lib/scan_restitch.tcl

source $::env(FLOW_DIR)/lib/plan.tcl

# registers off trunk nets
source $::env(FLOW_DIR)/lib/clock_trunks.tcl
clock_trunk_registers

# leaf spans: the register sinks of each clock buffer's net, as a box's half perimeter
set widest 0
set widest_net none
set wide 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set xs {}
  set ys {}
  set driven 0
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven [string match {BUF*} [[[$iterm getInst] getMaster] getName]]
      continue
    }
    if {[string match {*DF*} [[[$iterm getInst] getMaster] getName]]} {
      set registers 1
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$driven || !$registers || [llength $xs] < 2} {
    continue
  }
  set span [dbu_to_um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  if {$span > $widest} {
    set widest $span
    set widest_net [$net getName]
  }
  if {$span > 40.0} {
    incr wide
  }
}
utl::info FLW 45 [format "widest clock leaf %.1f um (%s); %d leaves over 40 um" $widest $widest_net $wide]

orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# timing repair against the built tree, with the port budgets counted from it
set ::clock_tree_built 1
source $::env(FLOW_SDC)
source $::env(FLOW_DIR)/lib/flow_limits.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# nets over the flow's fanout limit are split before timing repair sees them
repair_design_helper

# hold repair can stop with RSZ-3009 where it buffers a driver that has no loads left to move
# (seen on a scan output in run route7); the net is then left alone and repair goes on
proc repair_retry {args} {
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {{*}$args} message]} {
      return
    }
    # the error carries only its id, so the pin is read from the stage's log
    set text $message
    foreach log [list $::env(LOG_DIR)/4_1_cts.tmp.log $::env(LOG_DIR)/4_1_cts.log] {
      if {[file exists $log]} {
        set file [open $log]
        append text [read $file]
        close $file
      }
    }
    set pins [regexp -all -inline {RSZ-3009\] insert_buffer failed on drvr_pin '([^']+)'} $text]
    if {$attempt > 5 || [llength $pins] == 0} {
      error $message
    }
    set pin [lindex $pins end]
    set net [get_nets -of_objects [get_pins $pin]]
    utl::warn FLW 46 "repair stopped at $pin, net [get_full_name $net] left as it is: $message"
    set_dont_touch $net
  }
}
repair_retry repair_timing_helper

# delay cells of the input ports beside their registers, then hold again and its new cells too
source $::env(FLOW_DIR)/lib/hold_chains.tcl
if {[hold_chains_to_registers] > 0} {
  repair_retry repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  hold_chains_to_registers
}
if {[info exists ::env(PIN_BLOCK_TCL)] && $::env(PIN_BLOCK_TCL) ne ""} {
  source $::env(PIN_BLOCK_TCL)
  pad_pin_block
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
