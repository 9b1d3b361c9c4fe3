source $::env(FLOW_DIR)/lib/plan.tcl
source $::env(FLOW_DIR)/vortex_atb/setup.tcl

set block [ord::get_db_block]
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set master [[ord::get_db] findMaster $::plan(partition_master)]
set width [dbu_to_um [$master getWidth]]
set height [dbu_to_um [$master getHeight]]

# the die is sized for the partitions, so the east column starts after the spine
set west_x [expr {$die_x0 + $::plan(edge_channel)}]
set east_x [expr {$west_x + $width + $::plan(spine)}]
set south_y [expr {$die_y0 + $::plan(edge_channel)}]
set north_y [expr {$south_y + $height + $::plan(row_channel)}]
if {abs($east_x + $width + $::plan(edge_channel) - $die_x1) > 0.01 || abs($north_y + $height + $::plan(edge_channel) - $die_y1) > 0.01} {
  utl::error FLW 40 "die [expr {$die_x1 - $die_x0}] x [expr {$die_y1 - $die_y0}] does not fit partitions of $width x $height"
}

foreach {name where} $::plan(partitions) {
  lassign $where column row orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::plan(partition_master)} {
    utl::error FLW 41 "no partition $name"
  }
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
