# chains stitched again once the tree is built: flops in the order of their clock leaves, so
# that neighbours on a chain share a leaf and shift paths need few hold buffers. Leaves are
# visited in vertical strips, serpentine in y, as are the flops of a leaf.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set strip [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

proc serpentine {items strip} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set column [expr {$x / $strip}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend keyed [list $column $y $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach entry $keyed {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc chain_head {block name} {
  # the net that feeds a chain's first flop, past the input's port buffers
  set net [[$block findBTerm $name] getNet]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

proc chain_tail {block chain} {
  # the input of the buffer that scan_stitch.tcl put between the last flop and the port; walking
  # back from the port instead reached buffers that the repair shares with functional loads, and
  # moved those loads to the new last flop
  set buffer [$block findInst "scan_out_driver_$chain"]
  if {$buffer eq "NULL"} {
    utl::error FLW 35 "no scan_out_driver_$chain at the end of chain $chain"
  }
  $buffer setDoNotTouch 0
  return [$buffer findITerm A]
}

# flops by leaf
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  dict lappend leaves [$clock getName] $inst
}

set groups {}
dict for {leaf members} $leaves {
  set sum_x 0
  set sum_y 0
  set located {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    lappend located [list $x $y $inst]
  }
  set count [llength $members]
  lappend groups [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [serpentine $located $strip]]
}

set flops {}
foreach group [serpentine $groups $strip] {
  foreach item [lindex $group 2] {
    lappend flops [lindex $item 2]
  }
}

# heads, tails and the old links
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [chain_head $block "scan_in\[$chain\]"]
  lappend tails [chain_tail $block $chain]
}
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
foreach tail $tails {
  $tail disconnect
}

set length [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [lindex $heads $chain]
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  # the port's buffer follows the new last flop, since left at the old one it doubled the wire
  # to the port (-243 ps at scan_out[7] after the tree)
  set driver [[lindex $tails $chain] getInst]
  [lindex $tails $chain] connect $previous
  $driver setLocation {*}[[lindex $members end] getLocation]
  $driver setDoNotTouch 1
  utl::info FLW 33 "scan chain $chain: [llength $members] flops on [dict size $leaves] leaves"
}

# buffers left with no load
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match clk* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
}
utl::info FLW 34 "$removed buffers without load removed"
