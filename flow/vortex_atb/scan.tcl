# chain k: scan_in[k], the top's segment k, then chain k of nw, ne, se and sw, then
# scan_out[k]; the hclk flops lead chain 0 as a segment of their own, and their
# lockup latch sits beside the last of them on the hclk tree
set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(SCAN_CHAINS)
set strip [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set ::lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set partition_order {u_part_nw u_part_ne u_part_se u_part_sw}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 50 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port whose clock reaches a pin, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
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

# a pin that a tie held, through any port buffers, is freed for the chain; the tie
# goes once nothing else uses it
proc tied_sink {sink} {
  set net [$sink getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  $sink disconnect
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  return $sink
}

# the chain starts behind the input's port buffer
proc scan_input {name} {
  set net [port_net $name]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [output_net $buffer Y]
    }
  }
  if {[llength $loads] > 0} {
    utl::error FLW 57 "port $name already drives [llength $loads] pins"
  }
  set bterm [[ord::get_db_block] findBTerm $name]
  # a bracket in a flat instance name comes out of the SPEF writer in a form that OpenSTA does
  # not read back (STA-1650), so scan_in[3] gets scan_in_3_buffer
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] \
    "[string map {[ _ ] {}} $name]_buffer"]
  [$buffer findITerm A] connect $net
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMax]
  $buffer setPlacementStatus PLACED
  return [output_net $buffer Y]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc lockup {name clock_net data_net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $::lockup_master $name]
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm D] connect $data_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [output_net $inst Q]
}

# scan flops by clock, in vertical strips, serpentine in y
set flops [dict create clk_core {} hclk {}]
set second_stages [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni {clk_core hclk}} {
    utl::error FLW 51 "scan flop [$inst getName] is clocked from '$clock'"
  }
  if {[regexp {^(.*_sync)\.q} [$inst getName] -> prefix]} {
    dict set second_stages $prefix $inst
    continue
  }
  lassign [$inst getLocation] x y
  set column [expr {$x / $strip}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  dict lappend flops $clock [list $column $y $inst]
}

# a synchronizer's second stage follows its first, so that the first stage's output
# never leaves the synchronizer
set order [dict create]
foreach clock {clk_core hclk} {
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 [dict get $flops $clock]]]
  set insts {}
  foreach item $sorted {
    set inst [lindex $item 2]
    lappend insts $inst
    if {[regexp {^(.*_sync)\.meta} [$inst getName] -> prefix]} {
      if {![dict exists $second_stages $prefix]} {
        utl::error FLW 52 "no second stage for [$inst getName]"
      }
      lappend insts [dict get $second_stages $prefix]
      dict unset second_stages $prefix
    }
  }
  dict set order $clock $insts
}
if {[dict size $second_stages] > 0} {
  utl::error FLW 53 "second stages without a first: [dict keys $second_stages]"
}

# segment lengths: chain 0 takes fewer core flops for its hclk segment
set core [dict get $order clk_core]
set bus [dict get $order hclk]
set length [expr {([llength $core] + [llength $bus] + $chains - 1) / $chains}]
set segments {}
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set count [expr {$chain == 0 ? $length - [llength $bus] : $length}]
  lappend segments [lrange $core $first [expr {$first + $count - 1}]]
  incr first $count
}
if {$first < [llength $core]} {
  utl::error FLW 54 "[expr {[llength $core] - $first}] core flops left off the chains"
}

set core_clock [port_net clk_core]
set bus_clock [port_net hclk]
set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [scan_input "scan_in\[$chain\]"]
  set members [lindex $segments $chain]
  if {$chain == 0} {
    set members [concat $bus $members]
  }
  set latches 0
  set last ""
  foreach inst $members {
    set clock [expr {[lsearch -exact $bus $inst] >= 0 ? "hclk" : "clk_core"}]
    if {$last ne "" && [lsearch -exact $bus $last] >= 0 && $clock eq "clk_core"} {
      lassign [$last getLocation] x y
      set previous [lockup "scan_lockup_hclk_$chain" $bus_clock $previous $x $y]
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
    set last $inst
  }

  # each partition's chain sits behind a latch next to its scan input
  foreach name $partition_order {
    set partition [$block findInst $name]
    if {$partition eq "NULL"} {
      utl::error FLW 55 "no partition $name"
    }
    set scan_in [$partition findITerm "scan_in\[$chain\]"]
    set box [$scan_in getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set x [expr {$pin_x + ($centre_x - $pin_x) / 8}]
    set y [$box yMin]
    tied_sink $scan_in
    set previous [lockup "scan_lockup_${name}_$chain" $core_clock $previous $x $y]
    $scan_in connect $previous
    incr latches
    set previous [output_net $partition "scan_out\[$chain\]"]
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] eq "NULL"} {
    utl::error FLW 58 "port scan_out\[$chain\] has no net"
  }
  # the port gets a buffer of its own when the tie that the RTL put on it had none
  set sink [tied_sink $scan_out]
  if {[string match *dbBTerm* $sink]} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] "scan_out_${chain}_buffer"]
    set port_side [odb::dbNet_create $block "scan_out_${chain}_port"]
    $scan_out connect $port_side
    [$buffer findITerm Y] connect $port_side
    set box [$scan_out getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set sink [$buffer findITerm A]
  }
  $sink connect $previous
  utl::info FLW 56 "scan chain $chain: [llength $members] top flops, $latches lockup latches, [llength $partition_order] partitions"
}

# scan enable and mode trees
# both ports are held by case analysis in the functional constraints, so the flow's own repair and
# port buffering pass their nets by; they are buffered here with the case analysis lifted
# each first gets a buffer at its port, since a long net from the port to the first buffer of the tree
# left scan_mode at 443 ps of slew at SS in run top-route4
proc input_port_buffer {name} {
  set block [ord::get_db_block]
  set net [port_net $name]
  if {[llength [$net getITerms]] == 0} {
    utl::error FLW 59 "port $name drives nothing"
  }
  set box [[$block findBTerm $name] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] \
    -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name ${name}_port_buffer -net_name ${name}_port_buffered
}
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
# the port buffers come after the trees: made first, by the database or by insert_buffer, they kept all
# of scan_en's 7,451 loads through this repair, in the flow though not in a replay on the placed
# database (run top-route6). The stitching and the trees have changed nets since the last estimate,
# and insert_buffer stops on stale parasitics (EST-0104).
estimate_parasitics -placement
input_port_buffer scan_en
input_port_buffer scan_mode
estimate_parasitics -placement
# scan_mode has few loads, spread over the four partitions, so its tree is built by wire length;
# its port buffer drove one long wire at 587 ps of slew in run top-route6
repair_design -max_wire_length 60
foreach name {scan_en scan_mode} {
  set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $name] -filter "direction == input"]]
  if {[llength $driver] != 1} {
    utl::error FLW 61 "port $name drives [llength $driver] cells, expected its buffer alone"
  }
  set buffer [sta::sta_to_db_inst $driver]
  set loads [llength [[[$buffer findITerm Y] getNet] getITerms]]
  if {$loads > 256} {
    utl::error FLW 60 "the tree behind ${name}'s port buffer was not built: $loads loads on one net"
  }
}
set_case_analysis 0 $test_ports

global_connect
