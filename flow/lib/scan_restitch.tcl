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

proc port_side {block name} {
  # the iterm or bterm that a chain end connects to, past any port buffers
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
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
  set sink $bterm
  while 1 {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $sink
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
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
  lappend heads [port_side $block "scan_in\[$chain\]"]
  lappend tails [port_side $block "scan_out\[$chain\]"]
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
  [lindex $tails $chain] connect $previous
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
