# chains by location: scan flops in vertical strips, serpentine in y, then cut into
# SCAN_CHAINS pieces of equal length; chain k runs from scan_in[k] to scan_out[k]
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set strip [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set column [expr {$x / $strip}]
    if {$column % 2} {
      set y [expr {-$y}]
    }
    lappend flops [list $column $y $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
if {[llength $flops] < $chains} {
  utl::error FLW 30 "[llength $flops] scan flops for $chains chains"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 31 "no port $name"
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

set length [expr {([llength $flops] + $chains - 1) / $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach member $members {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out"]
      $output connect $previous
    }
  }

  # the RTL ties scan_out low: follow the port buffers back to the tie and
  # hang the last flop there instead
  set sink [$block findBTerm "scan_out\[$chain\]"]
  set net [$sink getNet]
  set driver NULL
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set sink [[$driver getInst] findITerm A]
    set net [$sink getNet]
  }
  $sink disconnect
  if {$net ne "NULL" && $driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  # the last flop drives the port through a buffer of its own, so that the port's net never
  # carries the flop's functional loads, which the repair below would buffer together with it
  set last [lindex $members end 2]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_driver_$chain"]
  [$buffer findITerm A] connect $previous
  set port_side [odb::dbNet_create $block "scan_out_driver_${chain}_net"]
  [$buffer findITerm Y] connect $port_side
  $sink connect $port_side
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
  utl::info FLW 32 "scan chain $chain: [llength $members] flops"
}

# supplies first, since global_connect passes a dont_touch instance by
global_connect
for {set chain 0} {$chain < $chains} {incr chain} {
  [$block findInst "scan_out_driver_$chain"] setDoNotTouch 1
}

# scan enable and mode trees: both ports are held by case analysis in the functional
# constraints, so the flow's repair passes their nets by (the routed partition showed
# 8,481 fF on an unbuffered scan_en); they are buffered here with the case analysis lifted
set test_ports [get_ports {scan_en scan_mode}]
unset_case_analysis $test_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports
foreach port {scan_en scan_mode} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  utl::info FLW 33 "$port drives [llength [$net getITerms]] pins after buffering"
}
