# usage: openroad -exit scripts/utilization.tcl with DB, DESIGN and optionally SYNTH_ONLY
source flow/lib/plan.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set target 0.52

proc is_buffer {name} {
  return [regexp {^(BUF|HB[0-9]|TIEHI|TIELO)} $name]
}

proc is_physical {name} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} $name]
}

proc box_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {$w * $h}]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}

proc master_area {master} {
  return [expr {[dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
}

# cell counts and areas
set counts [dict create logic 0 buffer 0 flop 0 tap 0 macro 0]
set areas [dict create logic 0.0 buffer 0.0 tap 0.0 macro 0.0]
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "BLOCK"} {
    dict incr counts macro
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [master_area $master]
  if {[string match TAPCELL* $name]} {
    set kind tap
  } elseif {[is_buffer $name]} {
    set kind buffer
  } else {
    set kind logic
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flop
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set cell_area [expr {[dict get $areas logic] + [dict get $areas buffer] + [dict get $areas tap]}]
set cells [expr {[dict get $counts logic] + [dict get $counts buffer]}]
puts [format "cells %d, logic_cells %d (no buffers or ties), flops %d, buffers and ties %d, taps %d, macros %d" \
  $cells [dict get $counts logic] [dict get $counts flop] [dict get $counts buffer] [dict get $counts tap] [dict get $counts macro]]
puts [format "cell_area_um2 %.1f (logic %.1f, buffers %.1f, taps %.1f)" \
  $cell_area [dict get $areas logic] [dict get $areas buffer] [dict get $areas tap]]
if {$cells > 0} {
  puts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
}

if {[info exists ::env(SYNTH_ONLY)]} {
  # outline at the target utilization for the plan's macro stacks
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
    }
  }
  set free [expr {([dict get $areas logic] + [dict get $areas buffer]) / $target}]
  puts [format "macro_area_um2 %.1f" $macro_area]
  puts [format "core for %.0f%% before scan, repair and taps: %.0f um2 free, %.0f um2 with the macros" \
    [expr {100 * $target}] $free [expr {$free + $macro_area}]]
  exit 0
}

# whole core: cells and taps over the core less the macros
set core [core_box]
lassign $core cx0 cy0 cx1 cy1
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + [box_overlap [inst_box $inst] $core]}]
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
puts [format "core_area_um2 %.1f, macro_area_um2 %.1f, utilization_pct %.1f" $core_area $macro_area $utilization]

# channels: cells and taps over the rows less the keep-outs
source flow/$::env(DESIGN)/setup.tcl
proc column_edge {master pattern side} {
  set edges {}
  foreach inst [find_memories $master $pattern] {
    lassign [inst_box $inst] x0 y0 x1 y1
    lappend edges [expr {$side eq "east" ? $x1 : $x0}]
  }
  return [expr {$side eq "east" ? [tcl::mathfunc::max {*}$edges] : [tcl::mathfunc::min {*}$edges]}]
}
set acc [find_memories $::plan(acc_master) $::plan(acc_path)]
set west_edges {}
set east_edges {}
foreach inst $acc {
  lassign [inst_box $inst] x0 y0 x1 y1
  lappend west_edges $x1
  lappend east_edges $x0
}
set channels [dict create \
  accumulator [list [tcl::mathfunc::min {*}$west_edges] [tcl::mathfunc::max {*}$east_edges]] \
  lane [list [column_edge $::plan(kv_master) $::plan(kv_path) east] [column_edge $::plan(qd_master) $::plan(qd_path) west]]]

set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
}
dict for {channel span} $channels {
  lassign $span x0 x1
  set region [list $x0 $cy0 $x1 $cy1]
  set free 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_box [list [dbu_to_um [$box xMin]] [dbu_to_um [$box yMin]] [dbu_to_um [$box xMax]] [dbu_to_um [$box yMax]]]
    set free [expr {$free + [box_overlap $row_box $region]}]
    foreach blockage $blockages {
      set lx0 [expr {max([lindex $row_box 0], $x0)}]
      set lx1 [expr {min([lindex $row_box 2], $x1)}]
      set free [expr {$free - [box_overlap [list $lx0 [lindex $row_box 1] $lx1 [lindex $row_box 3]] $blockage]}]
    }
  }
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      continue
    }
    lassign [inst_box $inst] ix0 iy0 ix1 iy1
    set x [expr {($ix0 + $ix1) / 2}]
    if {$x >= $x0 && $x < $x1} {
      set used [expr {$used + [master_area $master]}]
    }
  }
  puts [format "%s channel x %.2f to %.2f: %.1f um2 of cells on %.1f um2 of rows, utilization_pct %.1f" \
    $channel $x0 $x1 $used $free [expr {$free > 0 ? 100.0 * $used / $free : 0}]]
}
