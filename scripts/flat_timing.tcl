# sta -exit scripts/flat_timing.tcl with TOP_NETLIST, PART_NETLIST, TOP_SPEF, PART_SPEF, LIB_FILES, SDC, MODE,
# CORNER, REPORTS and optionally IDEAL_CLOCKS set; one mode and one corner a session
set failures 0
proc fail {message} {
  upvar #0 failures failures
  puts "FAIL: $message"
  incr failures
}

proc finish {} {
  upvar #0 failures failures
  if {$failures > 0} {
    puts "flat_timing $::env(MODE) $::env(CORNER): $failures failures"
    exit 1
  }
  puts "flat_timing $::env(MODE) $::env(CORNER): pass"
  exit 0
}

proc time_ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

# pin properties come in the Liberty's unit (ps); an untimed pin reads INF or a huge value
proc pin_time {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    return ""
  }
  return $value
}

# inputs
set inputs [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $::env(TOP_SPEF) $::env(PART_SPEF) $::env(SDC) {*}$::env(LIB_FILES)]
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing input $path"
  }
}
if {[llength $::env(LIB_FILES)] == 0} {
  fail "no Liberty files for corner $::env(CORNER)"
}
if {$failures > 0} {
  finish
}
set reports $::env(REPORTS)
file mkdir $reports

# netlists of both levels, linked through the partition's module
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
# warnings of the link and of the parasitics are counted like those of the constraints; only the black
# boxes of physical cells (taps, fill, decaps), which have no Liberty view, are expected
proc counted_warnings {path} {
  set count 0
  foreach line [split [read [open $path]] \n] {
    if {[string match Warning* $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\S* not found} $line]} {
      incr count
    }
  }
  return $count
}

set link_log $reports/link.log
sta::redirect_file_begin $link_log
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
set link_error [catch {link_design vortex_atb} message]
sta::redirect_file_end
if {$link_error} {
  fail "linking vortex_atb: $message"
  finish
}
set warnings [counted_warnings $link_log]
if {$warnings > 0} {
  fail "$warnings warnings while linking the netlists (see $link_log)"
}
set partitions [get_cells -filter "ref_name == atb_part"]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of atb_part in the top netlist, expected 4"
}
set part_names {}
foreach part $partitions {
  lappend part_names [get_full_name $part]
}
puts "partitions: [join $part_names {, }]"

# the level that holds a pin
proc owner {pin} {
  upvar #0 part_names part_names
  set name [get_full_name $pin]
  foreach part $part_names {
    if {[string first "$part/" $name] == 0} {
      return $part
    }
  }
  return top
}

# leaf loads of a driver's net across the partitions' pins; an unused input of the cluster has none
proc load_count {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return -1
  }
  if {$net in {"" NULL}} {
    return 0
  }
  return [llength [sta::net_load_pins $net]]
}

# parasitics: the top's own nets, then each copy from the partition's extraction
set spef_log $reports/spef.log
sta::redirect_file_begin $spef_log
read_spef $::env(TOP_SPEF)
foreach name $part_names {
  read_spef -path $name $::env(PART_SPEF)
}
sta::redirect_file_end
set warnings [counted_warnings $spef_log]
if {$warnings > 0} {
  fail "$warnings warnings while reading the parasitics (see $spef_log)"
}

report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set annotation [split [read [open $reports/annotation.rpt]] \n]
set counts {}
set missing [dict create unannotated {} partial {}]
set kind ""
# drivers stand one space in, and the loads that a partial driver misses two spaces in
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count label]} {
    set kind [expr {$label eq "unannotated" ? "unannotated" : "partial"}]
    lappend counts $count
  } elseif {$kind ne "" && [regexp {^ (\S.*)$} $line -> name]} {
    dict lappend missing $kind $name
  }
}
if {[llength $counts] != 2 || [lindex $counts 0] != [llength [dict get $missing unannotated]]
    || [lindex $counts 1] != [llength [dict get $missing partial]]} {
  fail "annotation counts in $reports/annotation.rpt do not match its lists"
}
# a partially annotated driver always has loads, so only a fully unannotated one can be exempt
set unloaded 0
set loaded 0
foreach name [dict get $missing unannotated] {
  set loads [load_count $name]
  if {$loads < 0} {
    fail "driver $name of $reports/annotation.rpt not found in the netlist"
  } elseif {$loads == 0} {
    incr unloaded
  } else {
    incr loaded
  }
}
set partial [llength [dict get $missing partial]]
if {$loaded > 0 || $partial > 0} {
  fail "$loaded unannotated and $partial partially annotated drivers with loads (list in $reports/annotation.rpt)"
  foreach name [lrange [dict get $missing partial] 0 9] {
    puts "  partially annotated: $name"
  }
}
puts "annotation: $loaded unannotated, $partial partially annotated drivers with loads, $unloaded without loads"

# constraints of the mode, read as sign-off reads them once the tree is built; databases
# without a tree are timed with ideal clocks
set propagated [expr {![info exists ::env(IDEAL_CLOCKS)] || $::env(IDEAL_CLOCKS) ne "1"}]
set ::clock_tree_built $propagated
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::env(SIGNOFF_ROLE) $::env(CORNER)
# OpenSTA passes no edge through a clock gate whose test enable is held at 1 (shift), though sign-off
# times those registers, so every gate is timed with its test enable free. That is set ahead of the
# constraints, so that their mean clock arrival counts the registers behind the gates as sign-off does.
set test_enables {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -quiet [get_full_name $gate]/SE]
  if {$enable ne ""} {
    lappend test_enables $enable
  }
}
if {[llength $test_enables] > 0} {
  set_case_analysis 0 $test_enables
}

# the freed test enables are the only pins where a constraint may differ from the propagated value
# (Warning 1521, while the constraints are read or in check_setup); any other warning fails
set enable_names [dict create]
foreach pin $test_enables {
  dict set enable_names [string map {\\ {}} [get_full_name $pin]] 1
}
set held_enables [dict create]
proc unexpected_warnings {text} {
  upvar #0 enable_names enable_names held_enables held_enables
  set unexpected {}
  foreach line [regexp -all -inline -line {^Warning.*$} $text] {
    if {[regexp {^Warning 1521: propagated logic value 1 differs from constraint value of 0 on pin (\S+)\.$} $line -> pin]
        && [dict exists $enable_names [string map {\\ {}} $pin]]} {
      dict set held_enables [string map {\\ {}} $pin] 1
    } else {
      lappend unexpected $line
    }
  }
  return $unexpected
}

# sign-off sees each copy as a block, so the port delays count from the mean arrival at the top's own
# registers; the copies' clock is cut while the constraints are read, so that the same reference is chosen
set partition_clock_loads {}
foreach name $part_names {
  foreach pin [sta::net_load_pins [get_nets $name/clk_core]] {
    if {[owner $pin] eq $name} {
      lappend partition_clock_loads $pin
    }
  }
}
if {[llength $partition_clock_loads] == 0} {
  fail "no clock loads inside the partitions"
} else {
  set_disable_timing $partition_clock_loads
}
set sdc_log $reports/sdc.log
sta::redirect_file_begin $sdc_log
set sdc_error [catch {read_sdc $::env(SDC)} message]
sta::redirect_file_end
if {[llength $partition_clock_loads] > 0} {
  unset_disable_timing $partition_clock_loads
}
if {$sdc_error} {
  fail "reading $::env(SDC): $message"
  finish
}
set warnings [llength [unexpected_warnings [read [open $sdc_log]]]]
if {$warnings > 0} {
  fail "$warnings warnings while reading $::env(SDC) (see $sdc_log)"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  puts "clocks: ideal"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock_name reference
  puts "constraints: ports of $clock_name count from $reference"
  if {[owner [get_pins $reference]] ne "top"} {
    fail "the port delays of $clock_name count from $reference inside a partition"
  }
}
# the checks that sign-off turns on
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the top's constraints never see the partitions' SRAMs, which have only a typical view
set sram_cells {}
foreach master {fakeram_256x64 fakeram_256x128 fakeram7_128x64} {
  set lib_cell [get_lib_cells -quiet */$master]
  if {$lib_cell eq ""} {
    fail "no Liberty cell $master for the SRAM derate"
  }
  lappend sram_cells {*}$lib_cell
}
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells


# unconstrained endpoints, loops, missing and generated clocks
check_setup -verbose > $reports/check_setup.rpt
set text [read [open $reports/check_setup.rpt]]
set lines [unexpected_warnings $text]
puts "clock gates timed with their test enable free: [dict size $held_enables] held at 1 by the mode, [llength $test_enables] in all"
foreach line $lines {
  fail "check_setup: $line"
}
if {[llength $lines] == 0 && [regexp -line -nocase {unconstrained|loop|no clock} $text line]} {
  fail "check_setup: $line"
}

# slack of the whole cluster
# sorted by slack across the path groups, whose own order puts the reset bounds (path delay) first
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/hold.rpt
set setup_wns [time_ps [sta::worst_slack_cmd max]]
set hold_wns [time_ps [sta::worst_slack_cmd min]]
set setup_tns [time_ps [sta::total_negative_slack_cmd max]]
set hold_tns [time_ps [sta::total_negative_slack_cmd min]]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
proc worst_path {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return "no path"
  }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] pin]
  set end_pin [[$end path] pin]
  return "[get_full_name $start] to [get_full_name $end_pin]"
}
puts "setup: wns $setup_wns ps, tns $setup_tns ps, $setup_count failing endpoints, worst [worst_path max]"
puts "hold: wns $hold_wns ps, tns $hold_tns ps, $hold_count failing endpoints, worst [worst_path min]"
if {$setup_count > 0} {
  fail "setup misses at $setup_count endpoints, worst $setup_wns ps (see $reports/setup.rpt)"
}
if {$hold_count > 0} {
  fail "hold misses at $hold_count endpoints, worst $hold_wns ps (see $reports/hold.rpt)"
}

# paths that cross a partition's edge, the worst for each pair of levels they join, and inside each level

# launch latency: the clock arrival at the startpoint register's clock pin, or at an input port the arrival at
# the register its delay counts from (0 with ideal clocks)
proc launch_latency {start side clock_name} {
  set property [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  if {[string first / [get_full_name $start]] < 0} {
    foreach key [array names ::clock_arrival::chosen $clock_name,*] {
      return [pin_time [get_pins [string range $key [string length $clock_name,] end]] $property]
    }
    return 0.0
  }
  set cell [get_cells -quiet -of_objects $start]
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
  if {$clock_pin eq ""} {
    return ""
  }
  return [pin_time [lindex $clock_pin 0] $property]
}

# copies that drive each other directly (the return bus down a column)
set pairs {}
foreach name $part_names {
  foreach port [get_pins -quiet -filter "direction == output" $name/*] {
    foreach pin [sta::net_load_pins [get_nets -quiet -of_objects $port]] {
      set other [owner $pin]
      if {$other ne "top" && $other ne $name && [list $name $other] ni $pairs} {
        lappend pairs [list $name $other]
      }
    }
  }
}
if {[llength $pairs] == 0} {
  fail "no copy drives another copy (return bus)"
}
puts "partitions that drive each other: [join [lmap pair $pairs {join $pair { to }}] {, }]"

# every direction across an edge, and the paths inside each level, are searched on their own, so that none
# is crowded out by the worst paths of another; each crossing has ports, so one that finds no path fails
set top_cells [get_cells -quiet -filter "ref_name != atb_part" *]
set directions [list {top top}]
foreach name $part_names {
  lappend directions [list top $name] [list $name top] [list $name $name]
}
lappend directions {*}$pairs
proc level_objects {level side} {
  upvar #0 top_cells top_cells
  if {$level ne "top"} {
    return [get_cells $level/*]
  }
  return [concat $top_cells [expr {$side eq "from" ? [all_inputs] : [all_outputs]}]]
}

set edge_pins [get_pins [lmap name $part_names {string cat $name/*}]]
set crossing [open $reports/crossing.tsv w]
puts $crossing "check\tfrom\tto\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps\tskew_ps\tstartpoint\tendpoint"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  report_checks -through $edge_pins -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/crossing_$check.rpt
  foreach direction $directions {
    lassign $direction from to
    # one path a group comes back, in the groups' order, so the worst is found by slack
    set ends [find_timing_paths -from [level_objects $from from] -to [level_objects $to to] -path_delay $side \
                -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      # a level may have no path of its own (the small self-test cluster), but every crossing has one
      if {$from eq $to} {
        puts "crossing $check $from to $to: no path"
      } else {
        fail "$check: no path from $from into $to"
      }
      continue
    }
    # take everything from the path before a pin query, which can free the search's paths
    set end [lindex $ends 0]
    set start [[[$end path] start_path] pin]
    set start_clock [get_full_name [get_property $end startpoint_clock]]
    set slack [$end slack]
    set capture [$end target_clk_delay]
    set start_name [get_full_name $start]
    set end_name [get_full_name [[$end path] pin]]
    set launch [launch_latency $start $side $start_clock]
    if {$launch eq ""} {
      fail "$check from $from into $to: no clock arrival at the launch register of $start_name"
      set launch_text -
      set skew_text -
    } else {
      set launch_text [format %.1f $launch]
      set skew_text [format %.1f [expr {[time_ps $capture] - $launch}]]
    }
    puts $crossing [join [list $check $from $to [time_ps $slack] $launch_text [time_ps $capture] $skew_text \
      $start_name $end_name] \t]
    puts "crossing $check $from to $to: slack [time_ps $slack] ps, skew $skew_text ps"
  }
}
close $crossing

# clock arrival at each partition's clock pin and registers, and at the top's own registers
proc mid_arrival {pin} {
  set early [pin_time $pin arrival_min_rise]
  set late [pin_time $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}
set clock [lindex [all_clocks] 0]
foreach candidate [all_clocks] {
  if {[get_full_name $candidate] in {clk_core tester_clock}} {
    set clock $candidate
  }
}
set period [get_property $clock period]
set times [dict create]
set untimed [dict create]
foreach pin [all_registers -clock_pins -clock $clock] {
  set time [expr {$propagated ? [mid_arrival $pin] : 0.0}]
  if {$time ne ""} {
    dict lappend times [owner $pin] $time
  } else {
    dict incr untimed [owner $pin]
  }
}

# the partition's constraints assume its clock pin inside a window for each corner. The file is run as the
# partition's constraints run it, for the corner's role, with the clock commands stubbed, and its window read back
set tree_file [file join [file dirname [info script]] .. constraints atb_part cluster_tree.tcl]
if {[info exists ::env(TREE_FILE)]} {
  set tree_file $::env(TREE_FILE)
}
set window {}
set tree [interp create]
$tree eval {
  proc get_clocks {name} {
    return $name
  }
  proc set_clock_latency {args} {
    set ::applied $args
  }
  set tree_clock clk_core
}
if {[catch {$tree eval [list source $tree_file]} message]} {
  fail "reading the clock window in $tree_file: $message"
} elseif {[catch {$tree eval {list $tree_role $tree_early $tree_late [lindex $applied end-1]}} values]} {
  fail "no window in $tree_file: $values"
} else {
  lassign $values role window_early window_late source_latency
  if {$role ne $::env(CORNER) || ![string is double -strict $window_early] || ![string is double -strict $window_late]
      || $window_early > $window_late} {
    fail "the window in $tree_file for role $role is '$window_early $window_late', for corner $::env(CORNER)"
  } else {
    set window [list $window_early $window_late]
    puts "clock window: $window_early to $window_late ps at $::env(CORNER), source latency $source_latency ps ($tree_file)"
  }
}
interp delete $tree

set clock_file [open $reports/clock.tsv w]
puts $clock_file "level\tclock_pin_ps\tregisters\tuntimed_registers\tmean_ps\tearliest_ps\tlatest_ps"
foreach name [list {*}$part_names top] {
  set root_time ""
  set root_pin ""
  set root_net [expr {$name eq "top" ? "" : [get_nets -quiet $name/clk_core]}]
  foreach pin [expr {$root_net eq "" ? {} : [sta::net_load_pins $root_net]}] {
    if {[owner $pin] eq $name} {
      set root_pin $pin
      set root_time [expr {$propagated ? [mid_arrival $pin] : 0.0}]
      break
    }
  }
  if {![dict exists $times $name] || ($name ne "top" && $root_time eq "")} {
    fail "$name: no clock pin or no clocked register found"
    continue
  }
  set values [dict get $times $name]
  set missed [expr {[dict exists $untimed $name] ? [dict get $untimed $name] : 0}]
  if {$missed > 0} {
    fail "$name: $missed registers of [get_full_name $clock] without a clock arrival"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set mean_arrival($name) $mean
  set root_text [expr {$root_time eq "" ? "-" : [format %.1f $root_time]}]
  set line [format "%s\t%s\t%d\t%d\t%.1f\t%.1f\t%.1f" $name $root_text [llength $values] $missed $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $clock_file $line
  puts "clock: [join [split $line \t] { }]"
  if {$name ne "top" && $propagated && $window ne ""} {
    lassign $window window_early window_late
    set early [pin_time $root_pin arrival_min_rise]
    set late [pin_time $root_pin arrival_max_rise]
    if {$early < $window_early || $late > $window_late} {
      fail [format "%s: clock pin at %.1f to %.1f ps, outside the window of %s to %s ps at %s" $name $early $late \
        $window_early $window_late $::env(CORNER)]
    } else {
      puts [format "clock window: %s pin at %.1f to %.1f ps, %.1f and %.1f ps inside" $name $early $late \
        [expr {$early - $window_early}] [expr {$window_late - $late}]]
    }
  }
}
close $clock_file
if {!$propagated} {
  puts "clock window: not checked with ideal clocks"
}
report_clock_skew -setup -digits 1 > $reports/skew.rpt

# the cells just outside a partition pin: the driver of an input, the loads of an output. The net
# outside may end on another copy's pin (the return bus), whose cells are then the ones behind it.
proc outside_pins {name port_name direction} {
  set want [expr {$direction eq "input" ? "output" : "input"}]
  set found {}
  set net [get_nets -quiet -of_objects [get_pins $name/$port_name]]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      if {[get_property $pin direction] eq $want} {
        lappend found $pin
      }
    } elseif {[get_full_name $pin] ne "$name/$port_name"} {
      foreach inner [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $pin]]] {
        if {![get_property $inner is_hierarchical] && [get_property $inner direction] eq $want} {
          lappend found $inner
        }
      }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq $direction} {
      lappend found [sta::get_port_pin $port]
    }
  }
  return $found
}

# arrival at the driver outside each partition input, and required time at the loads outside each
# output, for the port budgets; the few microns of wire between those cells and the pin are left out
set boundary [open $reports/boundary.tsv w]
puts $boundary "mode\tcorner\tinstance\tport\tdirection\tpin\tarrival_ps\trequired_ps\tmean_clock_ps\tperiod_ps\tclock"
# pins held constant in the mode (the copy index is tied at the top, the scan controls are set by case
# analysis, and core_rst_n is forced by scan_mode in shift) have no timed path and carry no budget
set tied_ports [dict create func {ctl_index* scan_en scan_mode} shift {ctl_index* scan_en scan_mode core_rst_n}]
set tied 0
set untimed_pins {}
foreach name $part_names {
  if {![info exists mean_arrival($name)]} {
    fail "$name: no boundary rows without a clock arrival"
    continue
  }
  foreach port [get_pins $name/*] {
    set direction [get_property $port direction]
    set port_name [get_property $port lib_pin_name]
    if {$port_name eq "clk_core"} {
      continue
    }
    set worst ""
    foreach pin [outside_pins $name $port_name $direction] {
      # one edge can be untimed at a pin (-INF) while the other is timed
      set arrival ""
      set required ""
      foreach edge {rise fall} {
        set time [pin_time $pin arrival_max_$edge]
        set slack [pin_time $pin slack_max_$edge]
        if {$time ne "" && $slack ne ""} {
          set arrival [expr {$arrival eq "" ? $time : max($arrival, $time)}]
          set required [expr {$required eq "" ? $time + $slack : min($required, $time + $slack)}]
        }
      }
      if {$arrival eq ""} {
        continue
      }
      if {$worst eq "" || ($direction eq "input" && $arrival > [lindex $worst 1])
          || ($direction eq "output" && $required < [lindex $worst 2])} {
        set worst [list $pin $arrival $required]
      }
    }
    if {$worst eq ""} {
      set constant 0
      foreach pattern [dict get $tied_ports $::env(MODE)] {
        if {[string match $pattern $port_name]} {
          set constant 1
        }
      }
      # a pin that a tie cell holds (sts_stall of the forwarding change's partition) is constant when every
      # pin outside on its net simulates to 0 or 1
      set outside [outside_pins $name $port_name $direction]
      if {!$constant && [llength $outside] > 0} {
        set constant 1
        foreach pin $outside {
          if {[sta::pin_sim_logic_value $pin] ni {0 1}} {
            set constant 0
          }
        }
        if {$constant} {
          puts "boundary: $name/$port_name held at [sta::pin_sim_logic_value [lindex $outside 0]]"
        }
      }
      if {!$constant} {
        lappend untimed_pins $name/$port_name
        continue
      }
      incr tied
      puts $boundary [join [list $::env(MODE) $::env(CORNER) $name $port_name $direction - tied tied \
        [format %.1f $mean_arrival($name)] [format %.1f $period] [get_full_name $clock]] \t]
      continue
    }
    lassign $worst pin arrival required
    puts $boundary [join [list $::env(MODE) $::env(CORNER) $name $port_name $direction [get_full_name $pin] \
      [format %.1f $arrival] [format %.1f $required] [format %.1f $mean_arrival($name)] [format %.1f $period] \
      [get_full_name $clock]] \t]
  }
}
close $boundary
puts "boundary: [llength $untimed_pins] pins without a timed path, $tied tied pins"
if {[llength $untimed_pins] > 0} {
  fail "[llength $untimed_pins] partition pins without a timed path, first [lindex $untimed_pins 0]"
}

finish
