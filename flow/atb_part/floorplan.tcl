source $::env(FLOW_DIR)/lib/plan.tcl
source $::env(FLOW_DIR)/atb_part/setup.tcl

set macro_width $::plan(macro_width)
lassign [die_box] die_x0 die_y0 die_x1 die_y1
lassign [core_box] core_x0 core_y0 core_x1 core_y1

set acc_banks [find_memories $::plan(acc_master) $::plan(acc_path)]
set kv_banks  [find_memories $::plan(kv_master) $::plan(kv_path)]
set qd_banks  [find_memories $::plan(qd_master) $::plan(qd_path)]
set ps_banks  [find_memories $::plan(ps_master) $::plan(ps_path)]
require_count dK/dV $acc_banks 4
require_count K/V $kv_banks 4
require_count Q/dO $qd_banks 4
require_count P/dS $ps_banks 1

# column edges from the outer (west) edge; the Q/dO column is set from the spine edge.
# The outer column stands on the core's edge, 0.54 um inside the die, because rails that
# reach the die's edge become supply pins on M1 and M2.
set acc_west_x $core_x0
set acc_east_x [expr {$acc_west_x + $macro_width + $::plan(acc_channel)}]
set kv_x [expr {$acc_east_x + $macro_width + $::plan(column_gap)}]
set qd_x [expr {$die_x1 - $::plan(spine_edge) - $macro_width}]

set gap $::plan(stack_gap)
lassign [column_span] column_y0 column_y1

# dK/dV: banks 0 and 1 mirrored with pins east, banks 2 and 3 with pins west; the column's
# middle gap is three gaps wide so that both stacks end level with the others
set acc_height 84.0
set acc_upper [expr {$column_y1 - $acc_height}]
place_memory [lindex $acc_banks 0] $acc_west_x $acc_upper MY
place_memory [lindex $acc_banks 1] $acc_west_x $column_y0 MY
place_memory [lindex $acc_banks 2] $acc_east_x $acc_upper R0
place_memory [lindex $acc_banks 3] $acc_east_x $column_y0 R0

# K/V: banks 0 to 3 from the top, pins east into the lane channel
set kv_height 42.0
for {set bank 0} {$bank < 4} {incr bank} {
  place_memory [lindex $kv_banks $bank] $kv_x [expr {$column_y1 - ($bank + 1) * $kv_height - $bank * $gap}] MY
}

# Q/dO: P/dS and bank 0 above the window, banks 1 to 3 below, pins west
lassign [qd_span] qd_y0 qd_y1 window_y0 window_y1
set qd_height $::plan(qd_height)
set ps_height $::plan(ps_height)
place_memory [lindex $ps_banks 0] $qd_x [expr {$qd_y1 - $ps_height}] R0
place_memory [lindex $qd_banks 0] $qd_x [expr {$qd_y1 - $ps_height - $gap - $qd_height}] R0
for {set bank 1} {$bank < 4} {incr bank} {
  place_memory [lindex $qd_banks $bank] $qd_x [expr {$qd_y0 + (3 - $bank) * ($qd_height + $gap)}] R0
}
utl::info FLW 2 [format "Q/dO window %.2f to %.2f um, centre %.2f" $window_y0 $window_y1 [expr {($window_y0 + $window_y1) / 2}]]
