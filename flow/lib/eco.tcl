# ECO on a routed block, run in a folder of its own (RESULTS_DIR) that holds eco_in.odb,
# eco_in.sdc and eco_in.spef, copies of the routed block's 6_final files. Timing is repaired
# against the extracted parasitics with new cells placed around the locked design; the touched
# nets, and the nets that the router's last report still marks (ECO_DRC_REPORT), are routed
# again. Where the environment asks for them, a clock buffer far from its registers moves to them, port
# registers far from the port registers' mean clock arrival move to a nearer leaf, and port-fed endpoints
# that hold repair leaves get a delay cell each. The result is written as 6_1_fill.odb, from which the flow's own final report writes
# 6_final.odb, its netlist, SPEF and GDS in the same folder. The database is written before any
# extraction, which would drop the router's patches.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc eco_report {label} {
  puts "eco: $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
}

# the global route starts its incremental mode first, so that it routes what the repair changes, and
# the repair then estimates the nets that it adds or changes from placement while every other net
# keeps its extracted parasitics. In the partition, buffer removal then stopped repair_timing on a
# net whose guides no longer reached its pins (RSZ-0074, 'found route to 1 pins, expected 48'), and
# crashed in the global router's pin lookup without the incremental mode, so the partition's ECO
# repairs without removing buffers (ECO_SETUP_ARGS)
#
# With ECO_PARASITICS=global_routing the changed nets are estimated from the incremental global route in place
# of placement's Steiner trees. In route8's second round a placement estimate read +20.4 ps of setup, and the
# routed result -39.5 ps, on paths from u_dot_array.mid_sum into the accumulator adders whose long wires (130
# to 174 ps at SS) lost their extraction when another cell on the same nets changed; the global route's estimate of the whole
# first-round result read -35.7 ps of setup where its extraction read -36.2 ps
#
# ECO_SIGNAL_WIRE_SCALE multiplies the placement estimate's signal wire resistance and capacitance, which reach
# only the nets that the repair changes. In the forwarding change's first round (change-r8c-eco2) the repair
# read +22.67 ps of setup at u_acc_rmw.g_adder[1].u_add.total_q[26] on placement estimates and the routed
# result -14.73 ps, with only three cells of the path swapped to SLVT: each swap takes the extracted wire off
# its nets, and the sum register's output net read 7.9 fF estimated against 13.9 fF extracted. Across the 514
# nets of the adders' registers the extracted wire capacitance was 1.34 times the estimate (median 1.20), and
# 1.42 to 1.50 on nets over 5 fF of estimated wire. At 1.5 the second round read +20.64 ps on its estimates and
# +3.21 ps routed (change-r8c-eco2-r2)
remove_fillers
global_route -start_incremental
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(ECO_SIGNAL_WIRE_SCALE)] && $::env(ECO_SIGNAL_WIRE_SCALE) ne ""} {
  set scale $::env(ECO_SIGNAL_WIRE_SCALE)
  set scene [sta::cmd_scene]
  # per metre in SI units, set again per micron in the command's units
  set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance $scene] * 1e-6 * $scale}]]
  set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * 1e-6 * $scale}]]
  set_wire_rc -signal -resistance $resistance -capacitance $capacitance
  puts "eco: signal wire estimate scaled by $scale: $resistance per um, $capacitance per um"
}
# estimates first, then the extracted parasitics over them at each corner
proc eco_parasitics {} {
  if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/eco_in.spef
  }
}
eco_parasitics
# the level's constraints count their port delays from the registers' mean clock arrival, which the
# helper measures only once the tree is marked built: read by load_design alone they take ideal clocks
# (the cluster's shift constraints then put every input at 0 against a 500 ps hclk tree, and the round
# read -400.6 ps of hold where sign-off read -33.0), and the flow's written SDC keeps the reference
# pins chosen at the tree step. ECO_CONSTRAINTS names the level's own constraints, read again here over
# the extracted tree as sign-off reads them
if {[info exists ::env(ECO_CONSTRAINTS)] && $::env(ECO_CONSTRAINTS) ne ""} {
  set ::clock_tree_built 1
  foreach file $::env(ECO_CONSTRAINTS) {
    source $file
  }
  set_propagated_clock [all_clocks]
  puts "eco: constraints read again over the routed tree: $::env(ECO_CONSTRAINTS)"
}
eco_report before

# With ECO_HOLD_CELL_DELAYS (a master, its least delay at the fast corner and its greatest at the slow one,
# in ps, for each of ECO_HOLD_CELLS) the port-fed endpoints under ECO_HOLD_CELL_TARGET_PS are read here, on
# the extracted parasitics and before any edit, and each later gets the smallest delay cell whose fast delay
# covers its miss while its slow delay leaves SETUP_SLACK_MARGIN of setup. An estimate after the edit is not
# used: insert_buffer takes the extracted wire off the net that it splits, and in the measured round on
# route8r the estimate read -1.3 ps at u_ft_station.out_data[217]/D from HB1 to HB4, and setup repair and hold
# repair then put two HB4 on paths that had +245 ps of setup and +7.8 ps of hold (routed: -39.4 ps of setup,
# +142 ps of hold at u_ft_station.out_data[161]/D)
set ::eco_hold_ends {}
if {[info exists ::env(ECO_HOLD_CELL_DELAYS)] && $::env(ECO_HOLD_CELL_DELAYS) ne ""} {
  set target [expr {$::env(ECO_HOLD_CELL_TARGET_PS)}]
  # the paths' own properties first: reading a pin's setup slack updates the timing and frees the paths
  set found {}
  foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $path slack] < $target && [get_property $start is_port] && ![get_property $end is_port]} {
      lappend found [list [get_full_name $end] [get_full_name $start] [get_property $path slack]]
    }
  }
  foreach item $found {
    lappend ::eco_hold_ends [concat $item [get_property [get_pins [lindex $item 0]] slack_max]]
  }
  puts "eco: [llength $::eco_hold_ends] port-fed endpoints under $target ps of hold, read on the extracted parasitics"
}

# nets that the main route left with a marker
set marked {}
if {[info exists ::env(ECO_DRC_REPORT)] && [file exists $::env(ECO_DRC_REPORT)]} {
  set handle [open $::env(ECO_DRC_REPORT)]
  foreach line [split [read $handle] "\n"] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $marked $net] < 0} {
        lappend marked $net
      }
    }
  }
  close $handle
}
puts "eco: [llength $marked] nets with a marker of the main route"

# only new and resized cells move
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# hold repair leaves alone a port's net that runs straight to a register, so such an input gets a buffer
# beside its register first (scan_in[7] of run route8 into u_store.block[167]/SI: -14.3 ps at FF at global
# route, met with the buffer and one round of hold repair)
set units [$block getDbUnitsPerMicron]
set port_buffers 0
# with global-route estimates the resizer legalizes each new cell at once, through the detailed placer's
# grid, which nothing has set up before this first insert_buffer: the session died on SIGFPE in
# dpl::Opendp::pointOffMacro (route8r). check_placement sets the grid up and stops on an illegal placement
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) eq "global_routing"} {
  check_placement
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK" \
        || [llength [$net getITerms]] != 1} {
    continue
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {[[$inst getMaster] findMTerm CLK] eq "NULL" || [$iterm isOutputSignal]} {
    continue
  }
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name eco_port_buffer_$port_buffers
  incr port_buffers
}
puts "eco: $port_buffers input ports buffered at their registers"

# an input whose pin the level above drives from a small cell gets a buffer at the pin where a change has
# loaded it with a long wire (ECO_PIN_BUFFERS_FILE, a port name a line): the forwarding change's layout put
# opi_data[185]'s hold cell 70 um from its pin, and the frozen cluster's INVx1 then reached 0.355 ns of slew
# at SS against 0.32
set pin_buffers 0
if {[info exists ::env(ECO_PIN_BUFFERS_FILE)] && $::env(ECO_PIN_BUFFERS_FILE) ne ""} {
  set handle [open $::env(ECO_PIN_BUFFERS_FILE)]
  set names [regexp -all -inline {\S+} [regsub -all -line {#.*$} [read $handle] {}]]
  close $handle
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
      error "eco: $name in $::env(ECO_PIN_BUFFERS_FILE) is no input port"
    }
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} {
      error "eco: port $name has no pin shape"
    }
    insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] -buffer_name eco_pin_buffer_$pin_buffers
    incr pin_buffers
  }
  puts "eco: $pin_buffers input ports buffered at their pins"
}

# the clock steps below move or reconnect cells of the tree; their nets are rerouted with the changed ones
set clock_cells {}
set clock_nets {}

# a gated leaf of run route8 (clknet_4_15__leaf_u_acc_rmw.g_bank[1].data_clk) had its BUFx12 50 um from the
# centroid of its ten registers, and 8 of them reached 64.6 ps of clock slew at TT against 60: a buffer that
# drives register clock pins over ECO_CLOCK_SLEW_PS (read at the session's worst corner) moves to their centroid
proc eco_register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}
proc eco_sta_pin {iterm} {
  set pin [get_pins -quiet [string map {\\ {}} [$iterm getName]]]
  if {$pin eq ""} {
    set pin [get_pins -quiet [$iterm getName]]
  }
  return $pin
}
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# ECO_CLOCK_DELAY_PINS: each named load pin of a clock net gets one ECO_CLOCK_DELAY_CELL ahead of it, placed
# at its driver. The cluster's trunk row for the two southern copies (partition_clock_row_0 behind six BUFx2)
# put their clock pins at 209.0 to 242.0 ps at SS and 128.5 to 147.8 ps at FF in flat timing of top-route10-eco,
# before the window of 215 to 275 and 130 to 190 ps that the partition's constraints assume, and 21 ps (SS) and
# 27 ps (FF) ahead of the northern copies; one more BUFx2 (about 21 ps at SS) brings them level
set eco_clock_delays 0
if {[info exists ::env(ECO_CLOCK_DELAY_PINS)] && $::env(ECO_CLOCK_DELAY_PINS) ne ""} {
  foreach name $::env(ECO_CLOCK_DELAY_PINS) {
    set pin [get_pins $name]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] ne "CLOCK"} {
      error "eco: $name is not on a clock net"
    }
    lassign [[[eco_driver $net] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_CLOCK_DELAY_CELL) -load_pins $pin \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name eco_clock_delay_$eco_clock_delays -net_name eco_clock_delay_net_$eco_clock_delays
    set added [[eco_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst]
    [[sta::sta_to_db_pin [get_pins $name]] getNet] setSigType CLOCK
    puts [format "eco: clock delay cell %s (%s) ahead of %s, clock arrival there now %.1f ps (latest)" [$added getName] \
      $::env(ECO_CLOCK_DELAY_CELL) $name [get_property [get_pins $name] arrival_max_rise]]
    incr eco_clock_delays
  }
}

# ECO_LOCKUP_SPLIT: each named lockup latch moves into the middle of the buffer chain that drives its D pin,
# and the chain's second half then drives the latch's old load. The chain from u_part_ne's scan_out[1] to
# scan_lockup_u_part_se_1 crosses the cluster (four buffers, 162 ps at SS), and flat timing of top-route10-eco
# put that port 38.2 ps over the partition's scan_out budget; the latch's far side (into u_part_se's scan_in[1])
# had over 100 ps of its budget left
proc eco_buffer_chain {net} {
  # single-load buffers back from a net towards its first driver that is not a buffer
  set chain {}
  while {1} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  }
  return $chain
}
# the gate or port above a clock net and its chain of buffers
proc eco_tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      return "port:[$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return "cell:[$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# a moved clocked cell takes the nearest leaf of its own tree: the latch that the cluster's second round moved
# 134 um kept its leaf (clknet_leaf_158_clk_core_regs, beside u_part_se), and its clock pin read 118.8 ps of
# slew at TT against 60 in the sign-off run of top-route10-eco2. The leaf is one of the same root (the same gate
# or port above a chain of buffers), with fewer than 16 register pins, whose driver stands nearest the cell and
# within 40 um; ECO_CLOCK_RECONNECT names cells that need only this
proc eco_clock_reconnect {inst} {
  upvar #0 block block units units
  set clock [$inst findITerm CLK]
  set old [$clock getNet]
  set root [eco_tree_root $old]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $old} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [eco_register_clock_pins $net]
    if {[llength $sinks] == 0 || [llength $sinks] >= 16} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best ne "" && $distance >= $best_distance} {
      continue
    }
    if {[eco_tree_root $net] ne $root} {
      continue
    }
    set best $net
    set best_distance $distance
  }
  if {$best eq "" || $best_distance > 40 * $units} {
    error "eco: no leaf of [$old getName]'s tree within 40 um of [$inst getName]"
  }
  $clock disconnect
  $clock connect $best
  puts [format "eco: %s clocked from %s, %.1f um away, in place of %s" [$inst getName] [$best getName] \
    [expr {$best_distance / double($units)}] [$old getName]]
  return [list $old $best]
}
set eco_moved_cells {}
set eco_rewired_nets {}
if {[info exists ::env(ECO_CLOCK_RECONNECT)] && $::env(ECO_CLOCK_RECONNECT) ne ""} {
  foreach name $::env(ECO_CLOCK_RECONNECT) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name to clock again"
    }
    lappend eco_rewired_nets {*}[eco_clock_reconnect $inst]
    lappend eco_moved_cells $inst
  }
}
if {[info exists ::env(ECO_LOCKUP_SPLIT)] && $::env(ECO_LOCKUP_SPLIT) ne ""} {
  foreach name $::env(ECO_LOCKUP_SPLIT) {
    set latch [$block findInst $name]
    if {$latch eq "NULL"} {
      error "eco: no lockup latch $name"
    }
    set d [$latch findITerm D]
    set q [$latch findITerm Q]
    set chain [eco_buffer_chain [$d getNet]]
    set count [llength $chain]
    if {$count < 2} {
      error "eco: $name has $count buffers ahead of it, too few to split"
    }
    set half [expr {($count + 1) / 2}]
    set middle [lindex $chain [expr {$half - 1}]]
    set next [lindex $chain $half]
    set last [lindex $chain end]
    set net_a [[$middle findITerm Y] getNet]
    set net_c [$d getNet]
    set net_q [$q getNet]
    [$next findITerm A] disconnect
    $d disconnect
    $d connect $net_a
    $q disconnect
    set index 0
    while {[$block findNet eco_lockup_net_$index] ne "NULL"} {
      incr index
    }
    set net_n [odb::dbNet_create $block eco_lockup_net_$index]
    $q connect $net_n
    [$next findITerm A] connect $net_n
    [$last findITerm Y] disconnect
    [$last findITerm Y] connect $net_q
    if {[$net_c getWire] ne "NULL"} {
      odb::dbWire_destroy [$net_c getWire]
    }
    odb::dbNet_destroy $net_c
    lassign [$latch getLocation] x0 y0
    lassign [$middle getLocation] x y
    $latch setPlacementStatus PLACED
    $latch setLocation $x $y
    lappend eco_moved_cells $latch
    lappend eco_rewired_nets $net_a $net_n $net_q {*}[eco_clock_reconnect $latch]
    puts [format "eco: lockup latch %s moved from %.2f %.2f to %.2f %.2f, after %s (%d of %d buffers), %s now drives its old load" \
      $name [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x / double($units)}] \
      [expr {$y / double($units)}] [$middle getName] $half $count [$last getName]]
  }
}

# the resizer stopped on these edits once a clock pin moved to another net (EST-0104, inconsistent
# parasitics state, in repair_design of the cluster's third round): the parasitics are then set up again as
# at the start, estimates first and the extracted ones over them, so that only the rewired nets keep an
# estimate or a stale extraction until the round's route
if {[llength $eco_moved_cells] > 0} {
  eco_parasitics
  puts "eco: parasitics set up again after [llength $eco_moved_cells] moved or reclocked cells"
}

# ECO_CLOCK_SPLIT_SINKS: a leaf over the slew limit with more register pins than this is split instead of
# moved. The forwarding change's cones step hangs each new register on the leaf of the nearest register of
# the frozen tree, and clknet_leaf_18_clk_core_regs went from 7 registers to 53 (run change-r8): its buffer
# then took 78.7 ps at FF once its round had moved it, against about 22 ps at the other leaves, and its
# registers missed hold by up to 31.9 ps. The pins are sorted along the wider side of their box and cut
# into as few even groups as keep each within the count (the frozen tree's largest leaf drives 22); each
# group gets a copy of the buffer at its centroid, and the leaf's own buffer keeps its place and its input
# and drives only the copies. The copies stood on the leaf's input net in run change-r8b-eco: that net was
# routed again with the changed nets, came out with 2.4 times its wire segments and 255 ps of slew at its
# leaf buffers against 98 ps, and clocked its eleven leaves 54 ps late (setup -93.5 ps, hold -43.8 ps)
proc eco_clock_split {net inst sinks worst} {
  upvar #0 block block units units clock_cells clock_cells clock_nets clock_nets
  set cap $::env(ECO_CLOCK_SPLIT_SINKS)
  set count [llength $sinks]
  set groups [expr {($count + $cap - 1) / $cap}]
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  lappend clock_nets $net
  for {set group 0} {$group < $groups} {incr group} {
    set first [expr {$group * $count / $groups}]
    set last [expr {($group + 1) * $count / $groups - 1}]
    set members [lrange $points $first $last]
    set suffix 0
    while {[$block findInst eco_clock_split_$suffix] ne "NULL"} {
      incr suffix
    }
    set buffer [odb::dbInst_create $block [$inst getMaster] eco_clock_split_$suffix]
    set leaf [odb::dbNet_create $block eco_clock_split_net_$suffix]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend clock_nets $leaf
    set x [expr {round([tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ 0 {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    $buffer setPlacementStatus PLACED
    $buffer setLocation $x $y
    lappend clock_cells $buffer
    puts [format "eco: clock leaf %s at %.1f ps: %s, driven by %s, drives %d of its %d registers from their centroid %.2f %.2f" \
      [$net getName] $worst [$buffer getName] [$inst getName] [llength $members] $count [expr {$x / double($units)}] \
      [expr {$y / double($units)}]]
  }
}

set eco_clock_splits 0
if {[info exists ::env(ECO_CLOCK_SLEW_PS)] && $::env(ECO_CLOCK_SLEW_PS) ne ""} {
  set limit [expr {$::env(ECO_CLOCK_SLEW_PS)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set sinks [eco_register_clock_pins $net]
    set worst 0
    set xs 0
    set ys 0
    foreach iterm $sinks {
      set slew [get_property [eco_sta_pin $iterm] slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
      lassign [$iterm getAvgXY] - x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    if {[llength $sinks] == 0 || $worst <= $limit} {
      continue
    }
    set inst [$driver getInst]
    if {[info exists ::env(ECO_CLOCK_SPLIT_SINKS)] && $::env(ECO_CLOCK_SPLIT_SINKS) ne ""
        && [llength $sinks] > $::env(ECO_CLOCK_SPLIT_SINKS)} {
      eco_clock_split $net $inst $sinks $worst
      incr eco_clock_splits
      continue
    }
    lassign [$inst getLocation] x0 y0
    set x [expr {round($xs / double([llength $sinks]))}]
    set y [expr {round($ys / double([llength $sinks]))}]
    $inst setPlacementStatus PLACED
    $inst setLocation $x $y
    lappend clock_cells $inst
    lappend clock_nets $net [[$inst findITerm A] getNet]
    puts [format "eco: clock leaf %s at %.1f ps: %s moved from %.2f %.2f to its %d registers' centroid %.2f %.2f" \
      [$net getName] $worst [$inst getName] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
      [llength $sinks] [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
# register clock pins on new nets stopped the round's repair_design as the lockup moves did (EST-0104, run
# change-r8-eco2): the parasitics are set up again
if {$eco_clock_splits > 0} {
  eco_parasitics
  puts "eco: parasitics set up again after $eco_clock_splits split clock leaves"
}

# port skew: in run route8, 9 of the 872 port registers (u_acc_rmw.bank_we[0], key_a_go and quad_go) sat on
# leaves of clk_core_regs 65 ps after the port registers' mean, against 55.6 ps allowed, while leaves of the
# same tree 10 to 15 um away ran within 20 ps of it. A port register further than ECO_PORT_SKEW_PS from the mean
# (at the session's worst corner) moves to the nearest leaf of its own tree (the same gate or port above a
# chain of buffers) within 25 um whose registers lie within half of that of the mean, and that has room for it
# (fewer than 16 registers)
proc eco_mean_arrival {pins} {
  set sum 0
  set count 0
  foreach iterm $pins {
    set arrival [get_property [eco_sta_pin $iterm] arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}
proc eco_port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  # each search's paths are read before the next search, which frees them
  foreach side {endpoint startpoint} {
    if {$side eq "endpoint"} {
      set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
        -unique_paths_to_endpoint]
    }
    foreach path $paths {
      set pin [get_property $path $side]
      if {[get_property $pin is_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict set found [$inst getName] $clock
      }
    }
  }
  return [dict values $found]
}
if {[info exists ::env(ECO_PORT_SKEW_PS)] && $::env(ECO_PORT_SKEW_PS) ne ""} {
  set limit [expr {$::env(ECO_PORT_SKEW_PS)}]
  set ports [eco_port_registers]
  set mean [eco_mean_arrival $ports]
  puts [format "eco: %d port registers, mean clock arrival %.1f ps" [llength $ports] $mean]
  set leaves {}
  set leaf_sinks [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [eco_driver $net] eq ""} {
      continue
    }
    set sinks [eco_register_clock_pins $net]
    if {[llength $sinks] == 0 || [llength $sinks] >= 16} {
      continue
    }
    set leaf_mean [eco_mean_arrival $sinks]
    if {$leaf_mean eq "" || abs($leaf_mean - $mean) > $limit / 2.0} {
      continue
    }
    lassign [[eco_driver $net] getAvgXY] - x y
    lappend leaves [list $net [eco_tree_root $net] $x $y]
    dict set leaf_sinks $net [llength $sinks]
  }
  set moved 0
  foreach clock $ports {
    set arrival [get_property [eco_sta_pin $clock] arrival_max_rise]
    if {$arrival eq "" || abs($arrival - $mean) <= $limit} {
      continue
    }
    set old [$clock getNet]
    set root [eco_tree_root $old]
    lassign [$clock getAvgXY] - x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_root lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$leaf_root eq $root && $net ne $old && [dict get $leaf_sinks $net] < 16 \
            && ($best eq "" || $distance < $best_distance)} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq "" || $best_distance > 25 * $units} {
      puts [format "eco: port register %s at %.1f ps has no leaf of its tree near it" [[$clock getInst] getName] $arrival]
      continue
    }
    $clock disconnect
    $clock connect $best
    dict incr leaf_sinks $best
    lappend clock_nets $old $best
    incr moved
    puts [format "eco: port register %s at %.1f ps moved from %s to %s, %.1f um away" [[$clock getInst] getName] \
      $arrival [$old getName] [$best getName] [expr {$best_distance / double($units)}]]
  }
  puts "eco: $moved port registers moved to another leaf"
  # a register that leaves a split leaf's new net stopped repair_design as the split had (EST-0104, run
  # change-r8c-eco, two port registers from eco_clock_split_net_2): the parasitics are set up again
  if {$moved > 0 && $eco_clock_splits > 0} {
    eco_parasitics
    puts "eco: parasitics set up again after $moved port registers moved from split leaves"
  }
}

# slew first: a net of 56 loads near the partition's pin block left 41 pins over the 320 ps limit after
# the first ECO of run route6, whose repair had only timing in view
# repair_design leaves the nets of a port that the constraints hold by case analysis, though sign-off judges
# their slew: the cluster's scan_en tree reached an ICG's SE pin at 322.1 ps at SS (top-route9 after its
# second round), which a round in either mode found and left. ECO_FREE_PORTS names such ports: their case
# analysis is lifted for the slew repair and the constraints are read again after it
set free_ports {}
if {[info exists ::env(ECO_FREE_PORTS)] && $::env(ECO_FREE_PORTS) ne ""} {
  if {![info exists ::env(ECO_CONSTRAINTS)] || $::env(ECO_CONSTRAINTS) eq ""} {
    error "eco: ECO_FREE_PORTS needs ECO_CONSTRAINTS, which restore the case analysis"
  }
  set free_ports [get_ports $::env(ECO_FREE_PORTS)]
  unset_case_analysis $free_ports
}
repair_design -slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}] -verbose
if {[llength $free_ports] > 0} {
  foreach file $::env(ECO_CONSTRAINTS) {
    source $file
  }
  set_propagated_clock [all_clocks]
  puts "eco: slew repaired with [llength $free_ports] ports free of case analysis, constraints read again"
}
set setup_args [expr {[info exists ::env(ECO_SETUP_ARGS)] ? $::env(ECO_SETUP_ARGS) : {}}]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose {*}$setup_args
proc eco_hold_repair {} {
  # hold repair can stop with RSZ-3009 on a driver whose loads it has already moved (u_operand.dot_tag[11]
  # in route8's round); that net is then left alone and repair goes on
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose} message]} {
      break
    }
    set handle [open $::env(LOG_DIR)/eco.log]
    set pins [regexp -all -inline {RSZ-3009\] insert_buffer failed on drvr_pin '([^']+)'} [read $handle]]
    close $handle
    if {$attempt > 5 || [llength $pins] == 0} {
      error $message
    }
    set pin [lindex $pins end]
    puts "eco: hold repair stopped at $pin, its net left as it is: $message"
    set_dont_touch [get_nets -of_objects [get_pins $pin]]
  }
}

# ECO_MACRO_PIN_BUFFER: a delay cell that drives a hardened block's pin gets a buffer at the pin. The cluster's
# round top-route10-eco put HB1 and HB2 cells at the partitions' ft_in_data pins, whose 24 fF (the pin and the
# wire inside the partition) took 28 of their outputs to 333 to 455 ps of slew at SS, over the 320 ps limit, and
# six over the HB1's 23.04 fF; the round's repair_design had run before them
proc eco_macro_pin_buffer_cell {} {
  return [expr {[info exists ::env(ECO_MACRO_PIN_BUFFER)] ? $::env(ECO_MACRO_PIN_BUFFER) : ""}]
}
set ::eco_macro_pin_buffers 0
proc eco_macro_pin_buffer {name} {
  upvar #0 block block units units
  lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] - x y
  while {[$block findInst eco_macro_pin_buffer_$::eco_macro_pin_buffers] ne "NULL"} {
    incr ::eco_macro_pin_buffers
  }
  insert_buffer -buffer_cell [eco_macro_pin_buffer_cell] -load_pins [get_pins $name] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name eco_macro_pin_buffer_$::eco_macro_pin_buffers -net_name eco_macro_pin_net_$::eco_macro_pin_buffers
  incr ::eco_macro_pin_buffers
}

# hold repair leaves some endpoints that an input port feeds (u_ft_station.out_data[206]/SI from scan_in[2] at
# -17.3 ps in route8's round), where a buffer on the long port wire adds little once its estimate replaces the
# extracted wire. Each such endpoint gets one delay cell at its own pin, the smallest that meets hold with
# ECO_HOLD_CELL_TARGET_PS to spare while setup keeps SETUP_SLACK_MARGIN; one pass, and no other endpoint
proc eco_hold_cells_by_table {} {
  upvar #0 block block units units
  set target [expr {$::env(ECO_HOLD_CELL_TARGET_PS)}]
  set table {}
  foreach {master fast slow} $::env(ECO_HOLD_CELL_DELAYS) {
    lappend table [list $master $fast $slow]
  }
  set pins {}
  set index 0
  foreach item $::eco_hold_ends {
    lassign $item name start slack setup
    set need [expr {$target - $slack}]
    set chosen {}
    # at a hardened block's pin the delay cell drives a buffer that drives the pin (eco_macro_pin_buffer)
    set extra 0
    set at_block [[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster]
    set at_block [expr {[$at_block isBlock] && [eco_macro_pin_buffer_cell] ne ""}]
    if {$at_block} {
      set extra [expr {$::env(ECO_MACRO_PIN_BUFFER_SLOW_PS)}]
    }
    foreach entry $table {
      lassign $entry master fast slow
      if {$setup - $slow - $extra < $::env(SETUP_SLACK_MARGIN)} {
        break
      }
      set chosen $entry
      if {$fast >= $need} {
        break
      }
    }
    if {$chosen eq {}} {
      puts [format "eco: no hold cell at %s from %s: %.1f ps of hold, %.1f ps of setup" $name $start $slack $setup]
      continue
    }
    lassign $chosen master fast slow
    lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] - x y
    while {[$block findInst eco_hold_cell_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell $master -load_pins [get_pins $name] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name eco_hold_cell_$index -net_name eco_hold_net_$index
    set added [[eco_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst]
    puts [format "eco: hold cell %s (%s) at %s from %s: hold %.1f ps, setup %.1f ps extracted; %+.1f ps at the fast corner, %+.1f ps at the slow one" \
      [$added getName] $master $name $start $slack $setup $fast [expr {-$slow}]]
    if {$at_block} {
      eco_macro_pin_buffer $name
    }
    lappend pins $name
  }
  puts "eco: [llength $pins] hold cells at port-fed endpoints, chosen from the table"
  return $pins
}

proc eco_hold_cells {} {
  upvar #0 block block units units
  if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
    set target [expr {$::env(ECO_HOLD_CELL_TARGET_PS)}]
    set count 0
    # the paths are read first, since an edit frees them
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max $target -group_path_count 200 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      if {[get_property $path slack] < $target && [get_property $start is_port]} {
        lappend ends [list [get_full_name [get_property $path endpoint]] [get_full_name $start] [get_property $path slack]]
      }
    }
    set index 0
    foreach item $ends {
      lassign $item name start slack
      set end [get_pins $name]
      if {[get_property $end is_port]} {
        continue
      }
      lassign [[sta::sta_to_db_pin $end] getAvgXY] - x y
      # names left by an earlier round stay taken
      while {[$block findInst eco_hold_cell_$index] ne "NULL"} {
        incr index
      }
      set cell [lindex $::env(ECO_HOLD_CELLS) 0]
      insert_buffer -buffer_cell $cell -load_pins [get_pins $name] \
        -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
        -buffer_name eco_hold_cell_$index -net_name eco_hold_net_$index
      # the new cell drives the endpoint's net, whatever number insert_buffer appends to the names given
      set added [[eco_driver [[sta::sta_to_db_pin [get_pins $name]] getNet]] getInst]
      # a larger cell is kept only where the estimate moves by a picosecond at least: in the measured round on
      # route8r the estimate stayed at -1.3 ps from HB1 to HB4 at u_ft_station.out_data[217]/D (the split port
      # net loses its extracted wire in insert_buffer), and the HB4 chosen on it cost 12 ps of setup once routed
      foreach cell [lrange $::env(ECO_HOLD_CELLS) 1 end] {
        set held [get_property [get_pins $name] slack_min]
        if {$held >= $target} {
          break
        }
        set previous [[$added getMaster] getName]
        $added swapMaster [[ord::get_db] findMaster $cell]
        if {[get_property [get_pins $name] slack_max] < $::env(SETUP_SLACK_MARGIN)
            || [get_property [get_pins $name] slack_min] < $held + 1.0} {
          $added swapMaster [[ord::get_db] findMaster $previous]
          break
        }
      }
      puts [format "eco: hold cell %s (%s) at %s from %s: %.1f to %.1f ps" [$added getName] \
        [[$added getMaster] getName] $name $start $slack \
        [get_property [get_pins $name] slack_min]]
      incr count
    }
    puts "eco: $count hold cells at port-fed endpoints"
  }
}

# the port-fed endpoints take their delay cells after the general hold repair, or, with ECO_HOLD_CELLS_FIRST,
# before it. In route8's second round the general repair read every endpoint met on its estimate (-15.0 ps
# to +2.8 ps) and u_ft_station.out_data[1]/SI came back at -11.2 ps once routed, while a delay cell at the
# pin is chosen with the extracted slack ahead of it
if {[info exists ::env(ECO_HOLD_CELL_DELAYS)] && $::env(ECO_HOLD_CELL_DELAYS) ne ""} {
  # the general repair leaves the endpoints that took a cell from the table, whose split nets it would read
  # without their wire: a hold-only false path to them for the repair alone, taken off after it
  set held [eco_hold_cells_by_table]
  if {[llength $held] > 0} {
    set_false_path -hold -to [get_pins $held]
  }
  eco_hold_repair
  if {[llength $held] > 0} {
    unset_path_exceptions -hold -to [get_pins $held]
    foreach name $held {
      if {[get_property [get_pins $name] slack_min] > 1e20} {
        error "eco: the repair's hold exception at $name stayed"
      }
    }
  }
} elseif {[info exists ::env(ECO_HOLD_CELLS_FIRST)] && $::env(ECO_HOLD_CELLS_FIRST)} {
  eco_hold_cells
  eco_hold_repair
} else {
  eco_hold_repair
  eco_hold_cells
}

# delay cells left by an earlier round at a hardened block's pin get their buffer too
if {[eco_macro_pin_buffer_cell] ne ""} {
  set found {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set driver [eco_driver $net]
      if {$driver ne "" && [string match HB* [[[$driver getInst] getMaster] getName]]} {
        lappend found [get_full_name [eco_sta_pin $iterm]]
      }
    }
  }
  foreach name $found {
    eco_macro_pin_buffer $name
  }
  puts "eco: [llength $found] more block pins driven by a delay cell buffered; $::eco_macro_pin_buffers block pin buffers in all"
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
foreach inst [concat $clock_cells $eco_moved_cells] {
  if {[lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added, resized or moved"
eco_report "after repair (new nets without parasitics; the final report extracts)"
if {[info exists ::env(PIN_BLOCK_TCL)] && $::env(PIN_BLOCK_TCL) ne ""} {
  source $::env(PIN_BLOCK_TCL)
  pad_pin_block
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of the touched and the marked nets go, and the router lays them again. A pin beside a new
# or moved cell can lose its access points though its own net was not touched, and the router then
# stops ten minutes or more in with DRT-1231: so the nets of every cell that stands within a site
# row of a changed cell go too.
proc eco_neighbours {changed halo_x halo_y} {
  set block [ord::get_db_block]
  set hx [um_to_dbu_eco $halo_x]
  set hy [um_to_dbu_eco $halo_y]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $hx}] [expr {[$box yMin] - $hy}] \
                        [expr {[$box xMax] + $hx}] [expr {[$box yMax] + $hy}]]
  }
  # a grid of 10 um buckets keeps the search linear
  set bucket [um_to_dbu_eco 10.0]
  set grid [dict create]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend grid "$bx,$by" $box
      }
    }
  }
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]"
    if {![dict exists $grid $key]} {
      continue
    }
    foreach near [dict get $grid $key] {
      lassign $near x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

proc um_to_dbu_eco {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc destroy_wires {nets} {
  set destroyed 0
  foreach net [lsort -unique $nets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  return $destroyed
}

proc inst_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# only the touched and the marked nets lose their wires. Route7's first round also rerouted the nets of the
# 2,107 cells beside its 170 changed ones, to forestall DRT-1231, and its port paths came out with longer
# wires (setup -42.3 to -92.4 ps at opi_data into beat_data); the loop below handles DRT-1231 where it occurs
set touched [concat $marked [inst_nets $changed] $clock_nets $eco_rewired_nets]
set destroyed [destroy_wires $touched]
puts "eco: wires of $destroyed nets destroyed, on [llength $changed] changed cells and [llength $marked] marked nets (the repair has already taken the wires off the nets that it changed)"
global_route -end_incremental
global_connect
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# pins that an earlier round of the same repair found without an access point (DRT-1231), listed in
# ECO_ACCESS_PINS_FILE, lose their instances' and neighbours' wires before the first route: a route that
# stops on DRT-1231 and starts again keeps its half-made wires, and route8's round that stopped twice then
# stayed at 4,081 markers from its 17th iteration on
proc eco_pin_insts {pins} {
  set block [ord::get_db_block]
  set insts {}
  foreach pin [lsort -unique $pins] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst ne "NULL"} {
      lappend insts $inst
    }
  }
  return $insts
}
if {[info exists ::env(ECO_ACCESS_PINS_FILE)] && $::env(ECO_ACCESS_PINS_FILE) ne ""} {
  set handle [open $::env(ECO_ACCESS_PINS_FILE)]
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      lappend pins [string trim $line]
    }
  }
  close $handle
  set insts [eco_pin_insts $pins]
  set near [eco_neighbours $insts 1.2 0.6]
  set destroyed [destroy_wires [inst_nets [concat $insts $near]]]
  puts "eco: [llength $insts] of [llength $pins] listed access pins found; wires of $destroyed more nets destroyed"
}

# should a pin still have no access point, the router names it in the log: its instance's nets go
# too and the route runs again, at most three times
set log_file [expr {[info exists ::env(LOG_DIR)] ? "$::env(LOG_DIR)/eco.log" : ""}]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
                 -droute_end_iter $::env(ECO_ROUTE_END_ITERATION) -verbose 1} message]} {
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= 4} {
    error "eco: detailed route failed on attempt $attempt: $message"
  }
  set pins {}
  if {$log_file ne "" && [file exists $log_file]} {
    set handle [open $log_file]
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
      lappend pins $pin
    }
    close $handle
  }
  set insts [eco_pin_insts $pins]
  if {[llength $insts] == 0} {
    error "eco: DRT-1231 on attempt $attempt, and no pin of it was found in $log_file"
  }
  set near [eco_neighbours $insts 1.2 0.6]
  set destroyed [destroy_wires [inst_nets [concat $insts $near]]]
  puts "eco: attempt $attempt stopped on DRT-1231 at [llength $insts] cells; wires of $destroyed more nets destroyed"
}
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

puts "eco: done"
