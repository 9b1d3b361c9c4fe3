# The on-chip-variation derates in the timing views' check arcs.
#
# write_timing_model folds the block's clock insertion and its input paths into each input's setup and hold
# constraint with nominal delays: the constraint's set_timing_derate (0.95 early, 1.05 late, 0.90 and 1.10 on the
# SRAMs) does not reach it, and the level above derates a view's delay arcs but not its check arcs. A hold
# constraint is then short by 5% of the capture clock's insertion plus 5% of the input path, so the level above
# read hold at a block input better than flat timing of both levels did. With the block's latency and its
# port-side delay cells, that came to 15 to 30 ps at FF (closure rows 20 and 22 of the design review).
#
# view_derate_offsets takes, in the session that wrote the view and with its constraints, the worst check slack
# from each input, for each data edge, once with the derates and once without; the difference is what the view's
# constraint leaves out. view_derate_apply adds it to the view's rise and fall constraints of each setup, hold,
# recovery and removal arc. Delay arcs (clock to output, clock insertion) stay as written, since the level above
# derates those itself. tests/cases/timing_view holds a small block on which the corrected view and flat timing
# must agree (make timing-view-selftest).

# a path end that a view's constraint arc stands for: a register's, a clock gate's or a memory's timing check
proc view_derate_end_ok {pe} {
  return [$pe is_check]
}

# whether a path delay (set_max_delay or set_min_delay) times a path from PORT with data edge EDGE for MINMAX to
# a pin inside the block. write_timing_model writes such an input's arc as the plain check at its end, with the
# clock's insertion in it even where the path delay ignores the clock's latency, so no offset makes it exact:
# the arc is left as written, and the log says so.
proc view_derate_path_delay {port edge minmax clock} {
  foreach pe [find_timing_paths -${edge}_from $port -to $clock -path_delay $minmax \
                -group_path_count 100000 -endpoint_path_count 1] {
    if {[$pe is_path_delay] && [llength [get_ports -quiet [get_full_name [get_property $pe endpoint]]]] == 0} {
      return 1
    }
  }
  return 0
}

# worst slack of a timing check from PORT with data edge EDGE (rise or fall), for MINMAX (min or max), among the
# paths captured by CLOCK; "" when no check path starts there
proc view_derate_worst {port edge minmax clock} {
  # the worst path of each group first, and only where that is no check (an output's delay) all endpoints
  foreach count {1 100000} {
    set worst ""
    set other 0
    set ends [find_timing_paths -${edge}_from $port -to $clock -path_delay $minmax \
      -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach pe $ends {
      if {![view_derate_end_ok $pe]} {
        incr other
        continue
      }
      set slack [get_property $pe slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$other == 0} {
      break
    }
  }
  return $worst
}

# the clocks whose source is the port NAME
proc view_derate_port_clocks {name} {
  set found {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $name} {
        lappend found $clock
      }
    }
  }
  return $found
}

# the view's constraint arcs, as a list of {pin related_pin timing_type edges} read from the written file LIB,
# where edges lists the data edges (rise, fall) whose constraint the arc has: an asynchronous reset's arc has
# only the edge that releases it
proc view_derate_arcs {lib} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set arcs {}
  set pin ""
  set related ""
  set type ""
  set edges {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
      set edges {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> name]} {
      if {[regexp {^(setup|hold|recovery|removal)_(rising|falling)$} $name]} {
        set type $name
        lappend arcs [list $pin $related $type {}]
      } else {
        set type ""
      }
    } elseif {$type ne "" && [regexp {^\s*(rise|fall)_constraint\s*\(} $line -> edge]} {
      set last [lindex $arcs end]
      lset arcs end 3 [concat [lindex $last 3] $edge]
    }
  }
  foreach arc $arcs {
    if {[llength [lindex $arc 3]] == 0} {
      error "view_derate: the [lindex $arc 2] arc at [lindex $arc 0] has no rise or fall constraint"
    }
  }
  return $arcs
}

proc view_derate_minmax {type} {
  if {[regexp {^(hold|removal)_} $type]} {
    return min
  }
  return max
}

# one pass over the view's constraint arcs: a dict keyed by "pin related type edge" of the worst slack.
# One search from all the view's inputs at once lists the worst VIEW_DERATE_PATHS paths to each endpoint. A path
# left off a full list is no worse than that list's last, so an input whose worst listed slack is at most the
# smallest such last slack takes it from the list. The other inputs, and any that the list misses, are searched
# alone, which takes about 0.2 s each on the partition.
set ::view_derate_paths 50
if {[info exists ::env(VIEW_DERATE_PATHS)]} {
  set ::view_derate_paths $::env(VIEW_DERATE_PATHS)
}
proc view_derate_pass {arcs} {
  set slacks [dict create]
  # the inputs of each clock, check kind and data edge
  set wanted [dict create]
  foreach arc $arcs {
    lassign $arc pin related type edges
    set clocks [view_derate_port_clocks $related]
    if {[llength $clocks] != 1} {
      error "view_derate: $pin: related pin $related is the source of [llength $clocks] clocks, not one"
    }
    if {[llength [get_ports -quiet $pin]] != 1} {
      error "view_derate: the view's pin $pin is no port of the block"
    }
    foreach edge $edges {
      dict lappend wanted [list [get_name [lindex $clocks 0]] [view_derate_minmax $type] $edge] $pin
    }
  }
  set alone 0
  dict for {group pins} $wanted {
    lassign $group clock_name minmax edge
    set clock [get_clocks $clock_name]
    set pins [lsort -unique $pins]
    set ports [get_ports $pins]
    set worst [dict create]
    set count [dict create]
    set last [dict create]
    foreach pe [find_timing_paths -${edge}_from $ports -to $clock -path_delay $minmax \
                  -group_path_count 100000000 -endpoint_path_count $::view_derate_paths] {
      if {![view_derate_end_ok $pe]} {
        continue
      }
      set end [get_full_name [get_property $pe endpoint]]
      set start [get_full_name [get_property $pe startpoint]]
      set slack [get_property $pe slack]
      dict incr count $end
      if {![dict exists $last $end] || $slack > [dict get $last $end]} {
        dict set last $end $slack
      }
      if {![dict exists $worst $start] || $slack < [dict get $worst $start]} {
        dict set worst $start $slack
      }
    }
    # a path left off a full endpoint's list is no worse than the list's last
    set floor ""
    dict for {end n} $count {
      if {$n >= $::view_derate_paths && ($floor eq "" || [dict get $last $end] < $floor)} {
        set floor [dict get $last $end]
      }
    }
    foreach pin $pins {
      set exact [dict exists $worst $pin]
      if {$exact && $floor ne "" && [dict get $worst $pin] > $floor} {
        set exact 0
      }
      if {$exact} {
        set slack [dict get $worst $pin]
      } else {
        set slack [view_derate_worst [get_ports $pin] $edge $minmax $clock]
        incr alone
      }
      if {$slack eq ""} {
        if {![view_derate_path_delay [get_ports $pin] $edge $minmax $clock]} {
          error "view_derate: no $minmax check path from $pin ($edge) captured by $clock_name, though the view has a check arc there"
        }
        set slack path_delay
      }
      dict set slacks [list $pin $clock_name $minmax $edge] $slack
    }
  }
  # keyed by the arcs
  set result [dict create]
  foreach arc $arcs {
    lassign $arc pin related type edges
    set clock_name [get_name [lindex [view_derate_port_clocks $related] 0]]
    foreach edge $edges {
      dict set result [list $pin $related $type $edge] \
        [dict get $slacks [list $pin $clock_name [view_derate_minmax $type] $edge]]
    }
  }
  puts "view_derate: [dict size $result] check slacks, $alone of them searched from their input alone"
  return $result
}

# the offsets: derated slack against nominal slack for every constraint arc of the view LIB, in this session;
# the derates are unset at the end
proc view_derate_offsets {lib} {
  set arcs [view_derate_arcs $lib]
  set derated [view_derate_pass $arcs]
  unset_timing_derate
  set nominal [view_derate_pass $arcs]
  set offsets [dict create]
  dict for {key slack} $derated {
    set other [dict get $nominal $key]
    if {$slack eq "path_delay" || $other eq "path_delay"} {
      dict set offsets $key left
    } else {
      dict set offsets $key [expr {$other - $slack}]
    }
  }
  puts "view_derate: [llength $arcs] constraint arcs in $lib"
  # the offsets' range by port or bus and check kind, and the largest of each kind, for the log
  set ranges [dict create]
  dict for {key offset} $offsets {
    if {$offset eq "left"} {
      puts "view_derate: [lindex $key 0] [lindex $key 2] ([lindex $key 3]) left as written: a path delay times it"
      continue
    }
    regsub {\[[0-9]+\]$} [lindex $key 0] {} bus
    set kind [lindex [split [lindex $key 2] _] 0]
    set group [list $bus $kind]
    if {![dict exists $ranges $group]} {
      dict set ranges $group [list $offset $offset]
    }
    lassign [dict get $ranges $group] low high
    dict set ranges $group [list [expr {min($low, $offset)}] [expr {max($high, $offset)}]]
  }
  foreach group [lsort [dict keys $ranges]] {
    lassign [dict get $ranges $group] low high
    puts [format "view_derate: %-12s %-8s offsets %.2f to %.2f" [lindex $group 0] [lindex $group 1] $low $high]
  }
  foreach kind {hold setup} {
    set list {}
    dict for {key offset} $offsets {
      if {$offset ne "left" && [string match "${kind}_*" [lindex $key 2]]} {
        lappend list [list $offset $key]
      }
    }
    foreach item [lrange [lsort -real -decreasing -index 0 $list] 0 4] {
      lassign $item offset key
      puts [format "view_derate: %s offset %.2f at %s (%s, data %s)" $kind $offset [lindex $key 0] [lindex $key 2] [lindex $key 3]]
    }
  }
  return $offsets
}

# adds each offset to its arc's rise_constraint and fall_constraint values in LIB, in place
proc view_derate_apply {lib offsets} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set out {}
  set pin ""
  set related ""
  set type ""
  set edge ""
  set in_values 0
  set patched 0
  set left 0
  set largest 0.0
  foreach line [split $text "\n"] {
    if {$in_values} {
      # a table's further rows
      if {$offset eq "left"} {
        lappend out $line
      } else {
        lappend out [view_derate_shift_line $line $offset]
      }
      if {[regexp {\)\s*;} $line]} {
        set in_values 0
      }
      continue
    }
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
      set edge ""
    } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*([a-z_]+)\s*;} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\s*\(} $line -> name]} {
      set edge $name
    } elseif {$edge ne "" && [regexp {^\s*values\s*\(} $line]} {
      set key [list $pin $related $type $edge]
      if {![dict exists $offsets $key]} {
        error "view_derate: no offset for the $edge constraint of $type at $pin (related $related)"
      }
      set offset [dict get $offsets $key]
      if {$offset eq "left"} {
        # left as written (view_derate_path_delay)
        incr left
        lappend out $line
      } else {
        if {abs($offset) > abs($largest)} {
          set largest $offset
        }
        lappend out [view_derate_shift_line $line $offset]
      }
      incr patched
      if {![regexp {\)\s*;} $line]} {
        set in_values 1
      }
      set edge ""
      continue
    }
    lappend out $line
  }
  if {$in_values} {
    error "view_derate: unterminated values table in $lib"
  }
  if {$patched != [dict size $offsets]} {
    error "view_derate: $patched constraint tables patched in $lib, [dict size $offsets] offsets computed"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts [format "view_derate: %d constraint tables of %s corrected, %d left as written, largest offset %.2f" \
    [expr {$patched - $left}] $lib $left $largest]
}

# every number between the quotes of one values line, plus OFFSET
proc view_derate_shift_line {line offset} {
  set result ""
  set rest $line
  while {[regexp -indices {"([^"]*)"} $rest whole inner]} {
    set head [string range $rest 0 [expr {[lindex $whole 0] - 1}]]
    set body [string range $rest [lindex $inner 0] [lindex $inner 1]]
    set numbers {}
    foreach item [split $body ","] {
      set item [string trim $item]
      if {![string is double -strict $item]} {
        error "view_derate: not a number in a values table: $item"
      }
      lappend numbers [format "%.5f" [expr {$item + $offset}]]
    }
    append result $head "\"" [join $numbers ","] "\""
    set rest [string range $rest [expr {[lindex $whole 1] + 1}] end]
  }
  return "$result$rest"
}
