# openroad -exit scripts/corridor.tcl with DB (the partition's global route), LOG (its log), REPORT (its
# congestion report) and OUT set
source flow/lib/plan.tcl
source flow/atb_part/setup.tcl
set failures 0

proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}

proc finish {} {
  if {$::failures > 0} {
    puts "corridor: $::failures failures"
    exit 1
  }
  puts "corridor: pass"
  exit 0
}

foreach name {DB LOG} {
  if {![file readable $::env($name)]} {
    fail "missing input $::env($name)"
  }
}
if {$failures > 0} {
  finish
}
file mkdir $::env(OUT)

# congestion of the whole partition, from the router's own table
set log [read [open $::env(LOG)]]
# the last table, since a log with an incremental route holds more than one
set table [string last "Final congestion report" $log]
if {$table < 0} {
  fail "no final congestion report in $::env(LOG)"
  finish
}
set overflow_total 0
set layers_seen {}
set layer_sum 0
set total_row ""
foreach line [lrange [split [string range $log $table end] \n] 3 end] {
  if {[regexp {^(M\d)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> layer resource demand usage h v total]} {
    puts [format "router %s: %d of %d (%.2f%%), overflow %d" $layer $demand $resource $usage $total]
    lappend layers_seen $layer
    incr overflow_total $total
    incr layer_sum $resource
  } elseif {[regexp {^Total\s+(\d+)\s} $line -> total_row]} {
    break
  } elseif {[string trim $line] ne "" && ![string match -* [string trim $line]]} {
    fail "unparsed line in the congestion table of $::env(LOG): $line"
  }
}
if {$total_row eq "" || $total_row != $layer_sum} {
  fail "the layer rows of the congestion table do not add up to its Total row"
}
if {$::plan(ft_layer) ni $layers_seen} {
  fail "no $::plan(ft_layer) row in the congestion table of $::env(LOG)"
}

# overflowing cells in the corridor, from the congestion report. The router writes it only when it has
# any, so a report beside a route without overflow is left from an earlier run and is not read.
read_db $::env(DB)
set block [ord::get_db_block]
set x0 [um_to_dbu $::plan(ft_x0)]
set x1 [um_to_dbu $::plan(ft_x1)]
set markers 0
set corridor_markers [dict create]
if {$overflow_total > 0 && [file readable $::env(REPORT)]} {
  foreach line [split [read [open $::env(REPORT)]] \n] {
    if {[regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} $line -> bx0 by0 bx1 by1 layer]} {
      incr markers
      if {[um_to_dbu $bx0] < $x1 && [um_to_dbu $bx1] > $x0} {
        dict incr corridor_markers $layer
      }
    }
  }
} elseif {$overflow_total > 0} {
  fail "the router reports overflow $overflow_total but there is no $::env(REPORT)"
}
puts "congestion report: $markers cells, in the corridor [expr {[dict size $corridor_markers] ? $corridor_markers : 0}]"

# tracks of the corridor's layer, less those that the power straps cover
set tech [ord::get_db_tech]
set layer [$tech findLayer $::plan(ft_layer)]
set width [$layer getWidth]
set spacing [$layer getSpacing]
set tracks {}
foreach x [[$block findTrackGrid $layer] getGridX] {
  if {$x >= $x0 && $x <= $x1} {
    lappend tracks $x
  }
}
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
        continue
      }
      lappend straps [list [expr {[$wire xMin] - $spacing - $width / 2}] [expr {[$wire xMax] + $spacing + $width / 2}] \
        [$wire yMin] [$wire yMax]]
    }
  }
}

# return-bus nets: the station's own, and those from its ports through any buffers
set bus_nets [dict create]
set pending {}
foreach bterm [$block getBTerms] {
  if {[string match ft_* [$bterm getName]]} {
    lappend pending [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match u_ft_station* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {D Q QN} && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $bus_nets [$net getName]]} {
    continue
  }
  dict set bus_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] || [$other isInputSignal]} {
        if {[$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}
puts "return-bus nets: [dict size $bus_nets]"
set ft_ports [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] ft_*]]
set station_flops 0
foreach inst [$block getInsts] {
  if {[string match u_ft_station* [$inst getName]] && [[$inst getMaster] isSequential]} {
    incr station_flops
  }
}
puts "return-bus ports: $ft_ports, station flops: $station_flops"
if {$ft_ports != 530 || $station_flops == 0} {
  fail "return bus not found in $::env(DB): $ft_ports ft_* ports (530 expected), $station_flops station flops"
  finish
}

# routes in the corridor at each row of routing cells, one for each net and cell column
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bus [dict exists $bus_nets [$net getName]]
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ne $layer} {
      continue
    }
    set box [$guide getBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1} {
      lappend guides [list [$net getName] $bus [$box xMin] [$box yMin] [$box yMax]]
    }
  }
}
if {[llength $guides] == 0} {
  fail "no $::plan(ft_layer) routes in the corridor of $::env(DB), or no global route in it"
  finish
}

set rows [open $::env(OUT)/corridor.tsv w]
puts $rows "y_um\ttracks\tstrap_tracks\tfree_tracks\troutes\treturn_bus_routes\tusage_pct"
set worst {0 0 0 0 0 0}
set grid_rows [[$block getGCellGrid] getGridY]
foreach bottom [lrange $grid_rows 0 end-1] top [lrange $grid_rows 1 end] {
  set y [expr {($bottom + $top) / 2}]
  set covered 0
  foreach x $tracks {
    foreach strap $straps {
      lassign $strap sx0 sx1 sy0 sy1
      if {$x >= $sx0 && $x <= $sx1 && $y >= $sy0 && $y <= $sy1} {
        incr covered
        break
      }
    }
  }
  set seen [dict create]
  set bus 0
  foreach guide $guides {
    lassign $guide name is_bus gx gy0 gy1
    if {$y < $gy0 || $y > $gy1 || [dict exists $seen "$name $gx"]} {
      continue
    }
    dict set seen "$name $gx" 1
    incr bus $is_bus
  }
  set free [expr {[llength $tracks] - $covered}]
  set routes [dict size $seen]
  set usage [expr {$free > 0 ? 100.0 * $routes / $free : 100.0}]
  puts $rows [format "%.2f\t%d\t%d\t%d\t%d\t%d\t%.1f" [dbu_to_um $y] [llength $tracks] $covered $free $routes $bus $usage]
  if {$usage > [lindex $worst end]} {
    set worst [list [dbu_to_um $y] [llength $tracks] $covered $free $routes $bus $usage]
  }
}
close $rows

lassign $worst y count covered free routes bus usage
puts [format "corridor x %.2f to %.2f um on %s: %d tracks, %d under straps, %d free" \
  $::plan(ft_x0) $::plan(ft_x1) $::plan(ft_layer) $count $covered $free]
puts [format "busiest row at y %.2f um: %d routes (%d of the return bus) on %d free tracks, usage_pct %.1f" \
  $y $routes $bus $free $usage]
if {$usage > 100.0} {
  fail "the corridor's $::plan(ft_layer) routes exceed its free tracks"
}
if {[dict size $corridor_markers] > 0} {
  fail "overflowing routing cells in the corridor: $corridor_markers"
}
finish
