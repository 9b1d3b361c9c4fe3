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
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design vortex_atb
set partitions [get_cells -filter "ref_name == atb_part"]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of atb_part in the top netlist, expected 4"
}
set part_names {}
foreach part $partitions {
  lappend part_names [get_full_name $part]
}
puts "partitions: [join $part_names {, }]"

# a driver whose net has no load has nothing to annotate (unused inputs of the cluster)
proc load_count {name} {
  if {[get_ports -quiet $name] ne ""} {
    set nets [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set nets [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return -1
  }
  if {$nets in {"" NULL}} {
    return 0
  }
  set loads 0
  foreach net $nets {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        incr loads
      }
    }
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        incr loads
      }
    }
  }
  return $loads
}

# parasitics: the top's own nets, then each copy from the partition's extraction
read_spef $::env(TOP_SPEF)
foreach name $part_names {
  read_spef -path $name $::env(PART_SPEF)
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
set unloaded 0
foreach kind {unannotated partial} {
  set loaded($kind) 0
  foreach name [dict get $missing $kind] {
    set loads [load_count $name]
    if {$loads == 0} {
      incr unloaded
    } else {
      incr loaded($kind)
    }
  }
}
if {$loaded(unannotated) > 0 || $loaded(partial) > 0} {
  fail "$loaded(unannotated) unannotated and $loaded(partial) partially annotated drivers with loads (list in $reports/annotation.rpt)"
}
puts "annotation: $loaded(unannotated) unannotated, $loaded(partial) partially annotated drivers with loads, $unloaded without loads"

# constraints of the mode, read as sign-off reads them once the tree is built; databases
# without a tree are timed with ideal clocks
set propagated [expr {![info exists ::env(IDEAL_CLOCKS)] || $::env(IDEAL_CLOCKS) ne "1"}]
set ::clock_tree_built $propagated
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_CORNER) $::env(CORNER)
set ::env(SIGNOFF_ROLE) $::env(CORNER)
set sdc_log $reports/sdc.log
sta::redirect_file_begin $sdc_log
set sdc_error [catch {read_sdc $::env(SDC)} message]
sta::redirect_file_end
if {$sdc_error} {
  fail "reading $::env(SDC): $message"
  finish
}
set warnings [regexp -all -line {^Warning} [read [open $sdc_log]]]
if {$warnings > 0} {
  fail "$warnings warnings while reading $::env(SDC) (see $sdc_log)"
}
if {$propagated} {
  set_propagated_clock [all_clocks]
} else {
  puts "clocks: ideal"
}

# the top's constraints never see the partitions' SRAMs, which have only a typical view
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# OpenSTA passes no edge through a clock gate whose test enable is held at 1 (shift), though
# sign-off times those registers, so such a gate is timed with its test enable free
set held {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"] {
  set enable [get_pins -quiet [get_full_name $gate]/SE]
  if {$enable ne "" && [sta::pin_sim_logic_value $enable] eq "1"} {
    lappend held $enable
  }
}
if {[llength $held] > 0} {
  set_case_analysis 0 $held
}
puts "clock gates timed with their test enable free: [llength $held]"

# endpoints without a required time
check_setup -verbose -unconstrained_endpoints > $reports/check_setup.rpt
set text [read [open $reports/check_setup.rpt]]
if {[regexp -line {^Warning: There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  fail "$count unconstrained endpoints (list in $reports/check_setup.rpt)"
} elseif {[regexp -line -nocase {unconstrained} $text line]} {
  fail "check_setup: $line"
}

# slack of the whole cluster
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $reports/hold.rpt
set setup_wns [time_ps [sta::worst_slack_cmd max]]
set hold_wns [time_ps [sta::worst_slack_cmd min]]
set setup_tns [time_ps [sta::total_negative_slack_cmd max]]
set hold_tns [time_ps [sta::total_negative_slack_cmd min]]
set setup_count [sta::endpoint_violation_count max]
set hold_count [sta::endpoint_violation_count min]
puts "setup: wns $setup_wns ps, tns $setup_tns ps, $setup_count failing endpoints"
puts "hold: wns $hold_wns ps, tns $hold_tns ps, $hold_count failing endpoints"
if {$setup_count > 0} {
  fail "setup misses at $setup_count endpoints, worst $setup_wns ps (see $reports/setup.rpt)"
}
if {$hold_count > 0} {
  fail "hold misses at $hold_count endpoints, worst $hold_wns ps (see $reports/hold.rpt)"
}

# paths that cross a partition's edge, the worst for each pair of levels they join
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

proc record_worst {end} {
  upvar #0 worst worst
  set start [[[$end path] start_path] pin]
  set finish [[$end path] pin]
  set key "[owner $start] [owner $finish]"
  if {![dict exists $worst $key] || [$end slack] < [lindex [dict get $worst $key] 0]} {
    dict set worst $key [list [$end slack] [$end source_clk_latency] [$end target_clk_delay] \
      [get_full_name $start] [get_full_name $finish]]
  }
}

# copies that drive each other directly (the return bus down a column) are searched pair by pair,
# since their paths rank far below the worst ones through the edges
set pairs {}
foreach name $part_names {
  foreach port [get_pins -quiet -filter "direction == output" $name/*] {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]] {
      set other [owner $pin]
      if {$other ne "top" && $other ne $name && [list $name $other] ni $pairs} {
        lappend pairs [list $name $other]
      }
    }
  }
}
puts "partitions that drive each other: [join [lmap pair $pairs {join $pair { to }}] {, }]"

set edge_pins [get_pins [lmap name $part_names {string cat $name/*}]]
set crossing [open $reports/crossing.tsv w]
puts $crossing "check\tfrom\tto\tslack_ps\tlaunch_clock_ps\tcapture_clock_ps\tskew_ps\tstartpoint\tendpoint"
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  report_checks -through $edge_pins -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/crossing_$check.rpt
  set worst [dict create]
  foreach end [find_timing_paths -through $edge_pins -path_delay $side -group_path_count 2000 \
                 -endpoint_path_count 1] {
    record_worst $end
  }
  foreach pair $pairs {
    lassign $pair from to
    set ends [find_timing_paths -from [get_cells $from/*] -through [get_pins -filter "direction == input" $to/*] \
                -path_delay $side -group_path_count 1]
    foreach end $ends {
      record_worst $end
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] slack launch capture start finish
    set row [list $check {*}$key [time_ps $slack] [time_ps $launch] [time_ps $capture] \
      [time_ps [expr {$capture - $launch}]] $start $finish]
    puts $crossing [join $row \t]
    puts [format "crossing %s %s to %s: slack %s ps, skew %s ps" $check {*}$key [time_ps $slack] \
      [time_ps [expr {$capture - $launch}]]]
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
foreach pin [all_registers -clock_pins -clock $clock] {
  set time [expr {$propagated ? [mid_arrival $pin] : 0.0}]
  if {$time ne ""} {
    dict lappend times [owner $pin] $time
  }
}
set clock_file [open $reports/clock.tsv w]
puts $clock_file "level\tclock_pin_ps\tregisters\tmean_ps\tearliest_ps\tlatest_ps"
foreach name [list {*}$part_names top] {
  set root_time ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name/clk_core]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      set root_time [expr {$propagated ? [mid_arrival $pin] : 0.0}]
      break
    }
  }
  if {![dict exists $times $name] || ($name ne "top" && $root_time eq "")} {
    fail "$name: no clock pin or no clocked register found"
    continue
  }
  set values [dict get $times $name]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set mean_arrival($name) $mean
  set root_text [expr {$root_time eq "" ? "-" : [format %.1f $root_time]}]
  set line [format "%s\t%s\t%d\t%.1f\t%.1f\t%.1f" $name $root_text [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  puts $clock_file $line
  puts "clock: [join [split $line \t] { }]"
}
close $clock_file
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
set unclocked 0
foreach name $part_names {
  if {![info exists mean_arrival($name)]} {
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
      incr unclocked
      continue
    }
    lassign $worst pin arrival required
    puts $boundary [join [list $::env(MODE) $::env(CORNER) $name $port_name $direction [get_full_name $pin] \
      [format %.1f $arrival] [format %.1f $required] [format %.1f $mean_arrival($name)] [format %.1f $period] \
      [get_full_name $clock]] \t]
  }
}
close $boundary
puts "boundary: pins without a timed path $unclocked (constants, tied or untimed ports)"

finish
