# openroad -exit scripts/check_floorplan.tcl with DB set to a placed atb_part database
source flow/lib/plan.tcl
source flow/atb_part/setup.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set config flow/atb_part/config.mk
set target_pct 52.0
set tolerance_pct 3.0
set failures 0

proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

proc setting {config name} {
  set file [open $config]
  set text [read $file]
  close $file
  if {![regexp -line "^export $name\\s*\\??=\\s*(.*)$" $text -> value]} {
    fail "$config sets no $name"
    return ""
  }
  return [string trim $value]
}

proc box_um {box} {
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

proc covers {outer inner} {
  lassign $outer ox0 oy0 ox1 oy1
  lassign $inner ix0 iy0 ix1 iy1
  return [expr {$ox0 <= $ix0 + 1e-6 && $oy0 <= $iy0 + 1e-6 && $ox1 >= $ix1 - 1e-6 && $oy1 >= $iy1 - 1e-6}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
lassign [qd_span] qd_y0 qd_y1 window_y0 window_y1

# macro orientation: pins face the channels
set acc [find_memories $::plan(acc_master) $::plan(acc_path)]
set kv [find_memories $::plan(kv_master) $::plan(kv_path)]
set qd [find_memories $::plan(qd_master) $::plan(qd_path)]
set ps [find_memories $::plan(ps_master) $::plan(ps_path)]
set expected [list \
  [lindex $acc 0] MY [lindex $acc 1] MY [lindex $acc 2] R0 [lindex $acc 3] R0 \
  [lindex $kv 0] MY [lindex $kv 1] MY [lindex $kv 2] MY [lindex $kv 3] MY \
  [lindex $qd 0] R0 [lindex $qd 1] R0 [lindex $qd 2] R0 [lindex $qd 3] R0 [lindex $ps 0] R0]
if {[llength $acc] != 4 || [llength $kv] != 4 || [llength $qd] != 4 || [llength $ps] != 1} {
  fail "memories found: [llength $acc] dK/dV, [llength $kv] K/V, [llength $qd] Q/dO, [llength $ps] P/dS"
} else {
  foreach {inst orient} $expected {
    if {[$inst getOrient] ne $orient} {
      fail "[$inst getName] is [$inst getOrient], planned $orient"
    }
  }
}

# keep-outs: every macro and its pin-side halo under a hard blockage, and no cell
# inside a blockage or a macro
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend blockages [box_um [$blockage getBBox]]
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend macro_boxes [list $x0 $y0 $x1 $y1]
  if {[$inst getOrient] eq "MY"} {
    set halo [list $x0 $y0 [expr {min($x1 + $::plan(pin_halo), $die_x1)}] $y1]
  } else {
    set halo [list [expr {max($x0 - $::plan(pin_halo), $die_x0)}] $y0 $x1 $y1]
  }
  set covered 0
  foreach blockage $blockages {
    if {[covers $blockage $halo]} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "[$inst getName] and its pin-side halo are not under one blockage"
  }
}
set kv_x0 [dbu_to_um [[[lindex $kv 0] getBBox] xMin]]
set acc_x1 [dbu_to_um [[[lindex $acc 2] getBBox] xMax]]
set gap [list $acc_x1 $core_y0 $kv_x0 $core_y1]
set gap_covered 0
foreach blockage $blockages {
  if {[covers $blockage $gap]} {
    set gap_covered 1
  }
}
if {!$gap_covered} {
  fail "gap between the dK/dV and K/V columns, x $acc_x1 to $kv_x0, is not blocked"
}
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" || ![$inst isPlaced] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout [concat $blockages $macro_boxes] {
    if {[overlaps $box $keepout]} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside keep-outs"
}

# utilization: cells and taps over the core less the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [box_um [$inst getBBox]]
  if {[$master getType] eq "BLOCK"} {
    lassign $box x0 y0 x1 y1
    set w [expr {min($x1, $core_x1) - max($x0, $core_x0)}]
    set h [expr {min($y1, $core_y1) - max($y0, $core_y0)}]
    if {$w > 0 && $h > 0} {
      set macro_area [expr {$macro_area + $w * $h}]
    }
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
}
set utilization [expr {100.0 * $cell_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area)}]
puts [format "utilization %.1f%% (target %.0f%% +- %.0f)" $utilization $target_pct $tolerance_pct]
if {abs($utilization - $target_pct) > $tolerance_pct} {
  fail [format "utilization %.1f%% is outside %.0f%% +- %.0f" $utilization $target_pct $tolerance_pct]
}

# pin sides and layers
set max_layer [setting $config MAX_ROUTING_LAYER]
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        fail "port $name on $layer, above $max_layer"
      }
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne "M6"} {
      fail "supply port $name on $layer, planned M6"
    }
    continue
  }
  lassign [box_um [[lindex $pins 0] getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {[string match ft_in_* $name] || [string match ft_out_* $name]} {
    set side [expr {[string match ft_in_* $name] ? $die_y1 : $die_y0}]
    if {abs([expr {[string match ft_in_* $name] ? $y1 : $y0}] - $side) > 1e-3 || $layer ne $::plan(ft_layer)} {
      fail "return-bus port $name at ($x, $y) on $layer is not on its edge on $::plan(ft_layer)"
    }
    if {$x < $::plan(ft_x0) || $x > $::plan(ft_x1)} {
      fail "return-bus port $name at x $x is outside $::plan(ft_x0) to $::plan(ft_x1)"
    }
    if {[string match ft_in_* $name]} {
      dict set north [string range $name 6 end] $x
    }
  } else {
    if {abs($x1 - $die_x1) > 1e-3 || $layer ni $::plan(spine_layers)} {
      fail "spine port $name at ($x, $y) on $layer is not on the east edge on $::plan(spine_layers)"
    }
    if {$y0 < $window_y0 || $y1 > $window_y1} {
      fail "spine port $name at y $y is outside the Q/dO window, $window_y0 to $window_y1 um"
    }
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match ft_out_* $name]} {
    set key [string range $name 7 end]
    lassign [box_um [[lindex [$bterm getBPins] 0] getBBox]] x0 y0 x1 y1
    if {![dict exists $north $key] || abs([dict get $north $key] - ($x0 + $x1) / 2) > 1e-3} {
      fail "$name is not in line with ft_in_$key"
    }
  }
}

# routing layers and power straps
if {[setting $config MIN_ROUTING_LAYER] ne "M2"} {
  fail "MIN_ROUTING_LAYER is not M2"
}
if {$max_layer ne "M6"} {
  fail "MAX_ROUTING_LAYER is $max_layer, planned M6"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  foreach layer {M5 M6} {
    if {![dict exists $layers $layer]} {
      fail "[$net getName] has no straps on $layer"
    }
  }
  foreach layer [dict keys $layers] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $max_level} {
      fail "[$net getName] has wires on $layer"
    }
  }
}

# scan: every clocked flop but the asynchronous ones on one of the chains
set chains [setting $config SCAN_CHAINS]
proc next_on_chain {net depth} {
  set found {}
  if {$depth > 8} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[regexp {^(BUF|INV|HB)} $master] && [$iterm isInputSignal]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[next_on_chain [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}
set on_chain [dict create]
set complete 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set next [next_on_chain $net 0]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      if {[dict exists $on_chain [$inst getName]]} {
        fail "chain $chain meets [$inst getName] a second time"
        break
      }
      dict set on_chain [$inst getName] $chain
      incr length
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "chain $chain stops at [$inst getName]"
        break
      }
    } elseif {[llength $flops] == 0 && [llength $ports] == 1} {
      if {[lindex $ports 0 1] ne "scan_out\[$chain\]"} {
        fail "chain $chain ends at [lindex $ports 0 1]"
      } else {
        incr complete
      }
      break
    } else {
      fail "chain $chain forks or stops after $length flops"
      break
    }
  }
  puts "chain $chain: $length flops"
}
set unchained 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFFHQN|DFFLQN)} $master] && ![dict exists $on_chain [$inst getName]]} {
    incr unchained
  }
  if {[string match DFFASR* $master] && [dict exists $on_chain [$inst getName]]} {
    fail "asynchronous flop [$inst getName] is on a chain"
  }
}
if {$unchained > 0} {
  fail "$unchained flops are on no chain"
}
if {$complete != $chains} {
  fail "$complete of $chains chains run from scan_in to scan_out"
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
