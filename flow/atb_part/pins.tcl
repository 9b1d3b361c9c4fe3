source $::env(FLOW_DIR)/lib/plan.tcl
source $::env(FLOW_DIR)/atb_part/setup.tcl

lassign [die_box] die_x0 die_y0 die_x1 die_y1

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

# return bus: bit i at the same x on the north and south edges, clear of the M5 straps
set ft_in [concat [port_bits ft_in_valid] [port_bits ft_in_data*]]
set ft_out [concat [port_bits ft_out_valid] [port_bits ft_out_data*]]
set track_pitch 0.048
set tracks {}
set track_offset 0.012
for {set x [expr {$track_offset + ceil($::plan(ft_x0) / $track_pitch) * $track_pitch}]} {$x <= $::plan(ft_x1)} {set x [expr {$x + $track_pitch}]} {
  set phase [expr {fmod($x - $die_x0 - $::plan(m5_offset) + 4 * $::plan(m5_pitch), $::plan(m5_pitch))}]
  set strap_span [expr {2 * $::plan(m5_width) + $::plan(m5_spacing) + 2 * $track_pitch}]
  if {$phase > $strap_span + $track_pitch && $phase < $::plan(m5_pitch) - 2 * $track_pitch} {
    lappend tracks $x
  }
}
set step [expr {int([llength $tracks] / [llength $ft_in])}]
if {$step < 1} {
  utl::error FLW 10 "[llength $ft_in] return-bus pins do not fit on [llength $tracks] free M5 tracks"
}
set first [expr {([llength $tracks] - $step * [llength $ft_in]) / 2}]
foreach north $ft_in south $ft_out {
  set x [lindex $tracks $first]
  place_pin -pin_name $north -layer $::plan(ft_layer) -location [list $x $die_y1] -pin_size {0.024 0.192} -force_to_die_boundary
  place_pin -pin_name $south -layer $::plan(ft_layer) -location [list $x $die_y0] -pin_size {0.024 0.192} -force_to_die_boundary
  incr first $step
}

# spine edge: operand beat above the clocks and control, results below
set spine [concat \
  [lreverse [port_bits opi_data*]] [port_bits opi_kind*] [port_bits opi_valid] \
  [port_bits clk_core] [port_bits core_rst_n] [port_bits scan_en] [port_bits scan_mode] \
  [port_bits scan_in*] [port_bits scan_out*] [port_bits ctl_index*] [port_bits sts_*] \
  [port_bits rso_valid] [port_bits rso_ready] [port_bits rso_last] [port_bits rso_data*]]
lassign [qd_span] qd_y0 qd_y1 window_y0 window_y1
set centre [expr {($window_y0 + $window_y1) / 2}]
set runs [dict create M4 {} M6 {}]
set index 0
foreach name $spine {
  dict lappend runs [lindex $::plan(spine_layers) [expr {$index % 2}]] $name
  incr index
}

# each layer's pins count down from the top of its run, on the layer's own tracks
foreach {layer pitch offset height} [list M4 $::plan(spine_m4_pitch) 0.012 0.024 M6 $::plan(spine_m6_pitch) 0.016 0.032] {
  set names [dict get $runs $layer]
  set top [expr {floor(($centre + [llength $names] * $pitch / 2) / 0.192) * 0.192}]
  if {$top - ([llength $names] - 1) * $pitch < $window_y0 || $top > $window_y1} {
    utl::error FLW 12 "[llength $names] spine pins on $layer do not fit in the Q/dO window"
  }
  set position 0
  foreach name $names {
    set y [expr {$top - $position * $pitch + $offset}]
    place_pin -pin_name $name -layer $layer -location [list $die_x1 $y] -pin_size [list 0.192 $height] -force_to_die_boundary
    incr position
  }
}

# every port must have been placed by the lists above
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 11 "port [$bterm getName] has no place in the pin plan"
  }
}
