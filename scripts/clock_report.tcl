# openroad -exit scripts/clock_report.tcl with DB, SDC, LIB_FILES, CORNER and PARTITION_LIB set,
# and SPEF for a routed database; one corner a session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $::env(CORNER)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# the partition's own insertion, from its timing view
set handle [open $::env(PARTITION_LIB)]
set text [read $handle]
close $handle
foreach bound {min max} {
  set pattern [format {pin\("clk_core"\).*?%s_clock_tree_path.*?cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $bound]
  if {![regexp $pattern $text -> insertion($bound)]} {
    puts "clock_report: FAIL no ${bound}_clock_tree_path on clk_core in $::env(PARTITION_LIB)"
    exit 1
  }
}
set middle [expr {($insertion(min) + $insertion(max)) / 2.0}]
set failures 0

# the rising edge alone: the worst arrival of a clock pin is its falling edge, half a period later
proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc summary {label values} {
  if {[llength $values] == 0} {
    puts [format "%-40s %6d" $label 0]
    return
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-40s %6d %9.1f %9.1f %9.1f %9.1f" $label [llength $values] \
    [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# clock pins of the top's registers at the far end of paths from or to some pins
proc register_clock_pins {direction pins} {
  set clock_pins {}
  set side [expr {$direction eq "from" ? "endpoint" : "startpoint"}]
  foreach path [find_timing_paths -$direction $pins -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path $side]
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 0 || [get_property $cell ref_name] eq "atb_part"} {
      continue
    }
    foreach candidate [get_pins -quiet -of_objects $cell] {
      set name [get_full_name $candidate]
      if {[info exists ::register_at($name)]} {
        lappend clock_pins $name
      }
    }
  }
  return [lsort -unique $clock_pins]
}

proc offsets {names reference} {
  set values {}
  foreach name $names {
    lappend values [expr {$::register_at($name) - $reference}]
  }
  return $values
}

puts "clock_report: corner $::env(CORNER), partition insertion [format {%.1f to %.1f, middle %.1f} $insertion(min) $insertion(max) $middle] ps"
puts [format "%-40s %6s %9s %9s %9s %9s" "sinks" "count" "min ps" "max ps" "mean ps" "spread"]

set partitions [get_cells -quiet -filter "ref_name == atb_part" *]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set top {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "atb_part"} {
      continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
      puts "clock_report: FAIL no clock arrival at [get_full_name $pin]"
      incr failures
      continue
    }
    set ::register_at([get_full_name $pin]) $value
    set clock_of([get_full_name $pin]) $name
    lappend top $value
  }
  summary "$name top registers" $top
  if {[llength $top] == 0} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]

  # each partition's registers stand at its pin plus the middle of its own insertion
  set facing {}
  foreach partition $partitions {
    set instance [get_full_name $partition]
    set pin [get_pins -quiet $instance/$name]
    if {[llength $pin] == 0} {
      continue
    }
    set value [arrival $pin]
    if {$value eq ""} {
      puts "clock_report: FAIL no clock arrival at $instance/$name"
      incr failures
      continue
    }
    summary "$name $instance pin" [list $value]
    set registers [expr {$value + $middle}]
    summary "$name $instance registers" [list $registers]
    set data [get_pins -quiet -filter "direction != input" $instance/*]
    set inputs [get_pins -quiet -filter "direction == input" $instance/*]
    set names [concat [register_clock_pins from $data] [register_clock_pins to $inputs]]
    summary "$name top registers facing $instance" [offsets [lsort -unique $names] $registers]
  }

  # registers on the cluster's port paths, against the mean of the top's registers
  set inputs [get_ports -quiet -filter "direction == input" *]
  set outputs [get_ports -quiet -filter "direction == output" *]
  set names [concat [register_clock_pins from $inputs] [register_clock_pins to $outputs]]
  set on_clock {}
  foreach pin_name [lsort -unique $names] {
    if {$clock_of($pin_name) eq $name} {
      lappend on_clock $pin_name
    }
  }
  summary "$name port registers from mean" [offsets $on_clock $mean]
}

if {$failures > 0} {
  puts "clock_report: FAIL $failures sinks without arrival"
  exit 1
}
puts "clock_report: done"
