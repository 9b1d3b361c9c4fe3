# STEP=block: openroad -exit scripts/timing_view_check.tcl, STEP=top: sta -exit scripts/timing_view_check.tcl,
# with CASE, WORK and LIB_FILES set, and LEF_FILES for openroad (CORRECT=0 leaves the view as
# write_timing_model wrote it; the level above is timed in OpenSTA alone, which needs no LEF for the view)
#
# The check of the timing views' derate correction (flow/lib/view_derate.tcl) on the small block in CASE:
# STEP=block times the block flat and writes its view, corrected unless CORRECT=0, and the check slack of each
# data input, data edge and check kind into WORK/flat.txt; STEP=top times the level above with the view and fails
# unless every one of those slacks is read within 0.5 ps. On the uncorrected view it must fail.
source [file join [file dirname [info script]] .. flow lib view_derate.tcl]

if {$::env(STEP) eq "block"} {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set work $::env(WORK)
set pairs {}
foreach bit {0 1 2} {
  foreach edge {rise fall} {
    foreach minmax {min max} {
      lappend pairs [list "din\[$bit\]" $edge $minmax]
    }
  }
}
# the clear's release is timed by a path delay that ignores the clock's latency, which a view cannot carry: the
# correction must leave its arc as written and say so, and the comparison leaves it out

if {$::env(STEP) eq "block"} {
  read_verilog $::env(CASE)/blk.v
  link_design tv_blk
  read_sdc $::env(CASE)/constraints.sdc
  set handle [open $work/flat.txt w]
  foreach pair $pairs {
    lassign $pair port edge minmax
    set slack [view_derate_worst [get_ports $port] $edge $minmax [get_clocks clk]]
    if {$slack eq ""} {
      error "timing_view_check: no check path from $port"
    }
    puts $handle [list $port $edge $minmax $slack]
  }
  close $handle
  write_timing_model -library_name tv_blk_view $work/view.lib
  if {![info exists ::env(CORRECT)] || $::env(CORRECT) ne "0"} {
    set offsets [view_derate_offsets $work/view.lib]
    if {![dict exists $offsets {rst_n clk recovery_rising rise}] && ![dict exists $offsets {rst_n clk setup_rising rise}]} {
      error "timing_view_check: the view has no arc for the clear's release: [dict keys $offsets]"
    }
    dict for {key offset} $offsets {
      if {([lindex $key 0] eq "rst_n") != ($offset eq "left")} {
        error "timing_view_check: [join $key] takes $offset, but only the clear's arc is to be left as written"
      }
    }
    view_derate_apply $work/view.lib $offsets
  }
  puts "timing_view_check: block timed, view written"
} elseif {$::env(STEP) eq "top"} {
  read_liberty $work/view.lib
  read_verilog $::env(CASE)/top.v
  link_design tv_top
  read_sdc $::env(CASE)/constraints.sdc
  set handle [open $work/flat.txt]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  if {[llength $lines] != [llength $pairs]} {
    error "timing_view_check: [llength $lines] flat slacks in $work/flat.txt, [llength $pairs] expected"
  }
  set misses 0
  foreach line $lines {
    lassign $line port edge minmax flat
    set view [view_derate_worst [get_ports $port] $edge $minmax [get_clocks clk]]
    if {$view eq ""} {
      error "timing_view_check: no check path from $port through the view"
    }
    set state agree
    if {abs($view - $flat) > 0.5} {
      set state DIFFER
      incr misses
    }
    puts [format "timing_view_check: %-7s %-4s %s flat %8.2f view %8.2f %s" $port $edge $minmax $flat $view $state]
  }
  if {$misses > 0} {
    error "timing_view_check: $misses of [llength $lines] check slacks differ by more than 0.5 ps"
  }
  puts "timing_view_check: PASS, [llength $lines] check slacks agree"
} else {
  error "timing_view_check: unknown STEP $::env(STEP)"
}
