# the top's registers against the partitions' own
# a partition's registers are clocked its pin's arrival plus the middle of the insertion range in its
# timing view; the pins get a trunk of their own from the clock port, and the top's tree a delay line at
# its root, so that both land together at the slow corner
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
set ::delay_master [$db findMaster BUFx2_ASAP7_75t_L]

set view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *atb_part*]
set handle [open $view]
set text [read $handle]
close $handle
foreach bound {min max} {
  set pattern [format {pin\("clk_core"\).*?%s_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $bound]
  if {![regexp $pattern $text -> insertion($bound)]} {
    utl::error FLW 62 "no ${bound}_clock_tree_path on clk_core in $view"
  }
}
set middle [expr {($insertion(min) + $insertion(max)) / 2.0}]

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  # the net takes a name of its own: a netlist with an instance and a net of one name is rejected
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $net
}

# a delay line of count buffers ahead of some loads of a net, placed at one spot for legalization
proc delay_line {prefix net loads count x y} {
  set output $net
  for {set index 0} {$index < $count} {incr index} {
    set output [clock_buffer ${prefix}_$index $::delay_master $output $x $y]
  }
  foreach iterm $loads {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $output
    }
  }
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc top_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "atb_part"} {
      continue
    }
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc pin_arrivals {names} {
  set values {}
  foreach name $names {
    lappend values [arrival [get_pins $name/clk_core]]
  }
  return $values
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# trunk: BUFx12f every 70 um up the spine from the clock port, one branch to each row of partitions
set port [$block findBTerm clk_core]
set root [$port getNet]
set port_box [$port getBBox]
set trunk_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set trunk_y [expr {[$port_box yMax] + 2 * $units}]
set rows [dict create]
foreach name $::partition_clock_pins {
  set box [[[$block findInst $name] findITerm clk_core] getBBox]
  dict lappend rows [expr {([$box yMin] + [$box yMax]) / 2}] $name
}
set heights [lsort -integer [dict keys $rows]]
set north_y [lindex $heights end]
set stages [expr {max(1, int(ceil(double($north_y - $trunk_y) / (70 * $units))))}]
set net [clock_buffer partition_clock_trunk_0 $trunk_master $root $trunk_x $trunk_y]
set taps [list $trunk_y $net]
for {set stage 1} {$stage <= $stages} {incr stage} {
  set y [expr {$trunk_y + ($north_y - $trunk_y) * $stage / $stages}]
  set net [clock_buffer partition_clock_trunk_$stage $trunk_master $net $trunk_x $y]
  lappend taps $y $net
}

# each row's branch leaves the trunk at the stage below it
set branches {}
foreach y $heights {
  set tap $root
  foreach {tap_y tap_net} $taps {
    if {$tap_y <= $y} {
      set tap $tap_net
    }
  }
  set branch partition_clock_row_[llength $branches]
  set net [clock_buffer $branch $trunk_master $tap $trunk_x $y]
  foreach name [dict get $rows $y] {
    [[$block findInst $name] findITerm clk_core] connect $net
  }
  lappend branches $branch [dict get $rows $y]
}
global_connect
estimate_parasitics -placement

# rows that arrive early wait for the latest, then the earlier side waits for the other
set latest 0.0
foreach {branch names} $branches {
  set row_arrival($branch) [mean [pin_arrivals $names]]
  set latest [expr {max($latest, $row_arrival($branch))}]
}
set per_stage 20.0
foreach {branch names} $branches {
  set count [expr {int(round(($latest - $row_arrival($branch)) / $per_stage))}]
  if {$count > 0} {
    set input [[$block findInst $branch] findITerm A]
    set box [[$block findInst $branch] getBBox]
    delay_line ${branch}_delay [$input getNet] [list $input] $count [$box xMin] [$box yMin]
  }
}
estimate_parasitics -placement

set partitions [mean [pin_arrivals $::partition_clock_pins]]
set top [top_mean]
set shift [expr {$partitions + $middle - $top}]
utl::info FLW 63 [format "partition pins %.1f ps, their registers %.1f ps, top registers %.1f ps before the delay line" \
  $partitions [expr {$partitions + $middle}] $top]
set count 0
set prefix top_clock_delay
if {$shift > $per_stage / 2} {
  set count [expr {int(round($shift / $per_stage))}]
  set trunk_input [[$block findInst partition_clock_trunk_0] findITerm A]
  set loads [lsearch -all -inline -not -exact [$root getITerms] $trunk_input]
  delay_line top_clock_delay $root $loads $count $trunk_x [expr {$trunk_y + 2 * $units}]
} elseif {$shift < -$per_stage / 2} {
  set count [expr {int(round(-$shift / $per_stage))}]
  set prefix partition_clock_delay
  set trunk_input [[$block findInst partition_clock_trunk_0] findITerm A]
  delay_line partition_clock_delay $root [list $trunk_input] $count $trunk_x [expr {$trunk_y + 2 * $units}]
}
estimate_parasitics -placement

# one correction, with the delay of a stage as measured
if {$count > 0} {
  set residual [expr {[mean [pin_arrivals $::partition_clock_pins]] + $middle - [top_mean]}]
  set sign [expr {$prefix eq "top_clock_delay" ? 1 : -1}]
  set stage_delay [expr {abs($shift - $residual) / $count}]
  set extra [expr {$stage_delay > 0 ? max(-$count, $sign * int(round($residual / $stage_delay))) : 0}]
  if {$extra > 0} {
    set last [$block findNet ${prefix}_[expr {$count - 1}]_clock]
    set box [[$block findInst ${prefix}_0] getBBox]
    delay_line ${prefix}_extra $last [$last getITerms] $extra [$box xMin] [$box yMin]
  } elseif {$extra < 0} {
    set names {}
    for {set index [expr {$count + $extra}]} {$index < $count} {incr index} {
      lappend names ${prefix}_$index
    }
    remove_buffers {*}$names
  }
  utl::info FLW 65 [format "delay line %s: %d stages of %.1f ps, then %+d" $prefix $count $stage_delay $extra]
}
global_connect
detailed_placement
estimate_parasitics -placement
set partitions [mean [pin_arrivals $::partition_clock_pins]]
set top [top_mean]
utl::info FLW 64 [format "partition pins %.1f ps, their registers %.1f ps, top registers %.1f ps, offset %.1f ps" \
  $partitions [expr {$partitions + $middle}] $top [expr {$top - $partitions - $middle}]]

# hclk against clk_core
# the two clocks are asynchronous in use, but in shift both ports carry the tester clock, and the
# chains, the bridge's handshake and the AHB ports are then timed across both trees; the hclk tree
# was 0.57 ns shorter than the top's clk_core registers, which wait for the partitions' own, and
# missed hold by 513 ps in shift at global route. A delay line at the hclk root lands its
# registers with the top's clk_core registers at the slow corner; in func the crossings are timed
# without clock latency and the ports from the hclk registers' own mean, so neither moves
proc clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock [get_clocks $clock]] {
    set sum [expr {$sum + [arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 67 "no register on $clock"
  }
  return [expr {$sum / $count}]
}
set bus_port [$block findBTerm hclk]
set bus_root [$bus_port getNet]
set bus_box [$bus_port getBBox]
set bus_x [expr {([$bus_box xMin] + [$bus_box xMax]) / 2}]
set bus_y [expr {[$bus_box yMax] + 4 * $units}]
set bus_gap [expr {[top_mean] - [clock_mean hclk]}]
utl::info FLW 66 [format "hclk registers %.1f ps, top clk_core registers %.1f ps before the hclk delay line" \
  [clock_mean hclk] [top_mean]]
if {$bus_gap > $per_stage / 2} {
  set bus_count [expr {int(round($bus_gap / $per_stage))}]
  delay_line hclk_delay $bus_root [$bus_root getITerms] $bus_count $bus_x $bus_y
  estimate_parasitics -placement
  set residual [expr {[top_mean] - [clock_mean hclk]}]
  set stage_delay [expr {($bus_gap - $residual) / $bus_count}]
  set extra [expr {$stage_delay > 0 ? int(round($residual / $stage_delay)) : 0}]
  if {$extra > 0} {
    set last [$block findNet hclk_delay_[expr {$bus_count - 1}]_clock]
    delay_line hclk_delay_extra $last [$last getITerms] $extra $bus_x $bus_y
  } elseif {$extra < 0} {
    set names {}
    for {set index [expr {max(0, $bus_count + $extra)}]} {$index < $bus_count} {incr index} {
      lappend names hclk_delay_$index
    }
    remove_buffers {*}$names
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 68 [format "hclk delay line: %d stages of %.1f ps, then %+d; hclk registers %.1f ps, top clk_core registers %.1f ps" \
    $bus_count $stage_delay $extra [clock_mean hclk] [top_mean]]
}

source $::env(FLOW_DIR)/vortex_atb/scan_restitch.tcl
global_connect
detailed_placement
estimate_parasitics -placement

# timing repair against the built tree, with the port budgets counted from it
report_clock_latency -clocks [all_clocks] -include_internal_latency -digits 1
repair_timing_helper
# The HB delay cells serve the hold repair (TOP_HOLD_DONT_USE in mk/top.mk), but where one cannot drive the
# pin behind it the repair leaves the endpoint: the northern copies' ft_in_valid (20.6 fF) stayed at -35 ps at FF
# in trial run top-trial-views2. A second pass with the delay cells barred mends those with buffers.
set hold_delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {[llength $hold_delay_cells] > 0 && [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
  set_dont_use $hold_delay_cells
  repair_timing_helper -hold
  unset_dont_use $hold_delay_cells
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
