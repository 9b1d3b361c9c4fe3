source $::env(FLOW_DIR)/lib/plan.tcl
source $::env(FLOW_DIR)/vortex_atb/setup.tcl

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set master [[ord::get_db] findMaster $::plan(partition_master)]
set width [dbu_to_um [$master getWidth]]

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend names [list $index $name]
    }
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $names] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# x of a partition pin in the die, for a copy placed with its lower left at x0
proc partition_pin_x {master pin x0 orient width} {
  set mterm [$master findMTerm $pin]
  if {$mterm eq "NULL"} {
    utl::error FLW 42 "partition has no pin $pin"
  }
  set box [$mterm getBBox]
  set x [dbu_to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  return [expr {$orient eq "MY" ? $x0 + $width - $x : $x0 + $x}]
}

# return bus: each cluster pin straight above or below the partition pin it meets
set west_x [expr {$die_x0 + $::plan(edge_channel)}]
set east_x [expr {$west_x + $width + $::plan(spine)}]
foreach {side x0 orient} [list w $west_x R0 e $east_x MY] {
  foreach {cluster_pattern partition_prefix edge} [list emb_${side}_in in $die_y1 emb_${side}_out out $die_y0] {
    foreach port [concat [port_bits ${cluster_pattern}_valid] [port_bits ${cluster_pattern}_data*]] {
      set suffix [string range $port [string length $cluster_pattern] end]
      set x [partition_pin_x $master ft_${partition_prefix}$suffix $x0 $orient $width]
      place_pin -pin_name $port -layer $::plan(ft_layer) -location [list $x $edge] \
        -pin_size {0.024 0.192} -force_to_die_boundary
    }
  }
}

# south edge at the spine: operand stream, clocks and test, bus, results
set south [concat \
  [port_bits op_tdata*] [port_bits op_tvalid] [port_bits op_tready] [port_bits op_tlast] \
  [port_bits clk_core] [port_bits hclk] [port_bits core_rst_n] [port_bits hresetn] \
  [port_bits scan_en] [port_bits scan_mode] [port_bits scan_in*] [port_bits scan_out*] \
  [port_bits ahb_*] \
  [port_bits res_tvalid] [port_bits res_tready] [port_bits res_tlast] [port_bits res_tuser*] [port_bits res_tdata*]]
set slot $::plan(spine_slot)
set centre [expr {($die_x0 + $die_x1) / 2}]
set first [expr {floor(($centre - ([llength $south] + 1) / 2 * $slot / 2) / $slot) * $slot}]
set index 0
foreach name $south {
  set layer [lindex $::plan(spine_layers) [expr {$index % 2}]]
  set x [expr {$first + ($index / 2) * $slot + ($layer eq "M5" ? 0.012 : 0.016)}]
  set size [expr {$layer eq "M5" ? {0.024 0.192} : {0.032 0.192}}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_y0] -pin_size $size -force_to_die_boundary
  incr index
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 43 "port [$bterm getName] has no place in the pin plan"
  }
}
