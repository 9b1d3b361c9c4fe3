# keep-outs from the placed memories: each column is blocked row_halo beyond its
# memories, with a halo for pin access on its pin side; an opening between two
# memories of a column (the Q/dO window) stays free, and so does nothing between
# back-to-back columns closer than max_gap. Rows closer than min_band to the
# core's edge are blocked too, since they would hold no tap.
source $::env(FLOW_DIR)/lib/plan.tcl
source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set max_gap 5.0
set min_band 5.0

set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set key [list [$box xMin] [$box xMax] [$inst getOrient]]
  dict lappend columns $key [list [dbu_to_um [$box yMin]] [dbu_to_um [$box yMax]]]
}

set spans {}
dict for {key ranges} $columns {
  lassign $key x0 x1 orient
  set x0 [dbu_to_um $x0]
  set x1 [dbu_to_um $x1]
  # MY faces its pins east, R0 west
  if {$orient eq "MY"} {
    set west [expr {$x0 - $::plan(back_halo)}]
    set east [expr {$x1 + $::plan(pin_halo)}]
  } else {
    set west [expr {$x0 - $::plan(pin_halo)}]
    set east [expr {$x1 + $::plan(back_halo)}]
  }
  set west [expr {max($west, $die_x0)}]
  set east [expr {min($east, $die_x1)}]
  lappend spans [list $x0 $x1 $orient]

  set ranges [lsort -real -index 0 $ranges]
  set bottom [expr {[lindex $ranges 0 0] - $::plan(row_halo)}]
  if {$bottom - $core_y0 < $min_band} {
    set bottom $die_y0
  }
  set top [expr {[lindex $ranges end 1] + $::plan(row_halo)}]
  if {$core_y1 - $top < $min_band} {
    set top $die_y1
  }
  foreach range [lrange $ranges 1 end] previous [lrange $ranges 0 end-1] {
    if {[lindex $range 0] - [lindex $previous 1] > $max_gap} {
      hard_blockage $west $bottom $east [lindex $previous 1]
      set bottom [lindex $range 0]
    }
  }
  hard_blockage $west $bottom $east $top
}

# back-to-back columns
set spans [lsort -real -index 0 $spans]
foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
  set gap [expr {[lindex $right 0] - [lindex $left 1]}]
  if {$gap > 0 && $gap < $max_gap && [lindex $left 2] eq "R0" && [lindex $right 2] eq "MY"} {
    hard_blockage [lindex $left 1] $die_y0 [lindex $right 0] $die_y1
  }
}
