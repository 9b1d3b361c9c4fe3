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

orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# timing repair against the built tree, with the port budgets counted from it
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
if {[info exists ::env(PIN_BLOCK_TCL)] && $::env(PIN_BLOCK_TCL) ne ""} {
  source $::env(PIN_BLOCK_TCL)
  pad_pin_block
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
