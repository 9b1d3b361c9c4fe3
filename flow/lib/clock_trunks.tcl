# registers off trunk nets
#
# The tree builder leaves a register now and then on a trunk net, one that drives leaf buffers, where it
# is clocked at the end of a long wire. In run route7 u_acc_rmw.g_adder[3].u_add.sum[9] hung on
# clknet_5_17__leaf_clk_core_regs, 58 um from its driver, and its clock pin reached 120.6 ps of slew at
# TT against 60. Each such register moves onto the nearest leaf net of the same gated or free tree.

proc cb_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc cb_is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

proc cb_is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# the net that a clock net's tree starts from: the output of a clock gate, or the clock port's net
proc cb_tree_root {net} {
  while 1 {
    set driver [cb_driver $net]
    if {$driver eq "NULL" || ![cb_is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return NULL
    }
  }
}

proc clock_trunk_registers {} {
  set block [ord::get_db_block]
  set leaves {}
  set trunks {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [cb_driver $net]
    if {$driver eq "NULL" || ![cb_is_buffer [$driver getInst]]} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[cb_is_register $inst]} {
        lappend registers $iterm
      } elseif {[cb_is_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
        incr buffers
      }
    }
    set root [cb_tree_root $net]
    if {[llength $registers] >= 4} {
      lappend leaves [list $net $root [$driver getInst]]
    }
    if {$buffers >= 2 && [llength $registers] > 0 && [llength $registers] <= 3} {
      lappend trunks [list $net $root $registers]
    }
  }
  set moved 0
  foreach trunk $trunks {
    lassign $trunk net root registers
    foreach iterm $registers {
      lassign [[$iterm getInst] getLocation] x y
      set best NULL
      set best_distance 0
      foreach leaf $leaves {
        lassign $leaf leaf_net leaf_root leaf_driver
        if {$leaf_root ne $root} {
          continue
        }
        lassign [$leaf_driver getLocation] lx ly
        set distance [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
          set best $leaf_net
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        utl::warn FLW 47 "no leaf of [$root getName] for [[$iterm getInst] getName] on trunk [$net getName]"
        continue
      }
      $iterm disconnect
      $iterm connect $best
      incr moved
      utl::info FLW 48 [format "%s: trunk %s to leaf %s, %.1f um away" [[$iterm getInst] getName] \
        [$net getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
    }
  }
  utl::info FLW 49 "$moved registers moved from trunk nets to leaf nets"
  return $moved
}
