# the top's clk_core segments stitched again once the tree is built: flops in the order of their clock
# leaves, so that neighbours on a chain share a leaf and shift paths need few hold buffers; the hclk
# segment, the lockup latches and the partitions' chains keep their places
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

# the net that a chain starts from, past the port buffers of scan_in
proc chain_head {block chain} {
  if {$chain == 0} {
    return [[[$block findInst scan_lockup_hclk_0] findITerm Q] getNet]
  }
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if {$next eq "NULL"} {
      return $net
    }
    set net $next
  }
}

# the port whose clock reaches a net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# clk_core scan flops by leaf, a synchronizer's second stage right behind its first
set leaves [dict create]
set second_stages [dict create]
set bus_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  set port [clock_port $leaf]
  if {$port eq "hclk"} {
    incr bus_flops
    continue
  }
  if {[regexp {^(.*_sync)\.q} [$inst getName] -> prefix]} {
    dict set second_stages $prefix $inst
    continue
  }
  if {$port ne "clk_core"} {
    utl::error FLW 74 "scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend leaves [$leaf getName] $inst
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
    set inst [lindex $item 2]
    lappend flops $inst
    if {[regexp {^(.*_sync)\.meta} [$inst getName] -> prefix] && [dict exists $second_stages $prefix]} {
      lappend flops [dict get $second_stages $prefix]
      dict unset second_stages $prefix
    }
  }
}
if {[dict size $second_stages] > 0} {
  utl::error FLW 70 "second stages without a first: [dict keys $second_stages]"
}

# heads and tails, then the new links; chain 0 takes fewer core flops for its hclk segment
set heads {}
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend heads [chain_head $block $chain]
  lappend tails [[$block findInst scan_lockup_u_part_nw_$chain] findITerm D]
}
foreach inst $flops {
  [$inst findITerm SI] disconnect
}
foreach tail $tails {
  $tail disconnect
}
set length [expr {([llength $flops] + $bus_flops + $chains - 1) / $chains}]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$chain == 0 ? $length - $bus_flops : $length}]
  set members [lrange $flops $first [expr {$first + $count - 1}]]
  incr first $count
  set previous [lindex $heads $chain]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  [lindex $tails $chain] connect $previous
  utl::info FLW 71 "scan chain $chain: [llength $members] core flops restitched"
}
if {$first < [llength $flops]} {
  utl::error FLW 72 "[expr {[llength $flops] - $first}] core flops left off the chains"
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
utl::info FLW 73 "$removed buffers without load removed"
