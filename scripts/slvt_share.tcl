# sta -exit scripts/slvt_share.tcl with NETLIST, DESIGN and LIB_FILES set
set limit_pct 25.0

proc stop {message} {
  puts "FAIL: $message"
  puts "slvt_share $::env(DESIGN): fail"
  exit 1
}

foreach path [list $::env(NETLIST) {*}$::env(LIB_FILES)] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# an unloaded SLVT library would make the share 0%
if {[get_lib_cells -quiet *_ASAP7_75t_SL] eq ""} {
  stop "no SLVT library cell loaded"
}

# standard cells only: macros, hardened partitions and physical cells are left out
set cells 0
set slvt_cells 0
set area 0.0
set slvt_area 0.0
set skipped [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![info exists cell_area($master)]} {
    set lib_cell [get_lib_cells -quiet */$master]
    if {$lib_cell eq "" || [regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $master]} {
      set cell_area($master) ""
    } else {
      set cell_area($master) [get_property $lib_cell area]
    }
  }
  if {$cell_area($master) eq ""} {
    dict incr skipped $master
    continue
  }
  incr cells
  set area [expr {$area + $cell_area($master)}]
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $cell_area($master)}]
  }
}
# only macros, the partition and physical cells may lack a Liberty cell
set unmatched {}
dict for {master count} $skipped {
  if {![regexp {^(atb_part$|fakeram|TAPCELL|FILLER|DECAP)} $master]} {
    lappend unmatched "$count x $master"
  }
}
if {[llength $unmatched] > 0} {
  stop "netlist cells without a Liberty cell: [join [lrange $unmatched 0 4] {, }]"
}
if {$cells == 0} {
  stop "no standard cells in $::env(NETLIST)"
}

set count_pct [expr {100.0 * $slvt_cells / $cells}]
set area_pct [expr {100.0 * $slvt_area / $area}]
dict for {master count} $skipped {
  puts "left out: $count x $master"
}
puts [format "cells %d, slvt %d (%.1f%%)" $cells $slvt_cells $count_pct]
puts [format "cell_area_um2 %.1f, slvt %.1f (%.1f%%)" $area $slvt_area $area_pct]
if {$count_pct > $limit_pct || $area_pct > $limit_pct} {
  stop [format "slvt share above %.0f%% of the cells or of their area" $limit_pct]
}
puts "slvt_share $::env(DESIGN): pass"
