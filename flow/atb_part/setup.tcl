# column and channel widths, um, from the west (outer) edge
set ::plan(macro_width)     16.72
set ::plan(acc_channel)     20.52
set ::plan(column_gap)       2.28
set ::plan(spine_edge)       2.28

# memories by query: master and instance path
set ::plan(acc_master)      fakeram_256x128
set ::plan(kv_master)       fakeram_256x64
set ::plan(qd_master)       fakeram7_128x64
set ::plan(ps_master)       fakeram_256x64
set ::plan(acc_path)        *u_acc_rmw*u_acc*
set ::plan(kv_path)         *u_operand*u_kv*
set ::plan(qd_path)         *u_operand*u_qd*
set ::plan(ps_path)         *u_store*

# gap between memories stacked in a column, um: abutted, the pin at a memory's lower
# edge (rdata[0]) lies within M4 spacing of the obstruction of the memory below
set ::plan(stack_gap)        0.54
set ::plan(qd_height)       21.6
set ::plan(ps_height)       42.0

# keep-outs, um; rows end row_halo above and below a memory, which also
# removes the slivers between the stacks and the core's edge
set ::plan(pin_halo)         1.08
set ::plan(back_halo)        0.54
set ::plan(row_halo)         2.16

# return-bus pins on M5 over both dK/dV columns
set ::plan(ft_layer)         M5
set ::plan(ft_x0)            0.5
set ::plan(ft_x1)           47.5

# spine pins alternate between M4 and M6
set ::plan(spine_layers)     {M4 M6}

# power straps, um: M5 vertical and M6 horizontal pairs; M5 pairs every 2.7 um, since at
# 5.4 um the early IR run gave 1.05% against the partition's 1.0% and at 2.7 um 0.50%
set ::plan(m5_width)         0.12
set ::plan(m5_spacing)       0.072
set ::plan(m5_pitch)         2.70
set ::plan(m5_offset)        1.35
set ::plan(m6_width)         0.288
set ::plan(m6_spacing)       0.096
set ::plan(m6_pitch)         5.40
set ::plan(m6_offset)        2.70

# spine pins: M4 every 5 tracks and M6 every 4, each layer's run centred on the Q/dO window
set ::plan(spine_m4_pitch)   0.240
set ::plan(spine_m6_pitch)   0.256

# memory columns, um: each holds 168 um of memory and three stack gaps, centred on the core
proc column_span {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set height [expr {168.0 + 3 * $::plan(stack_gap)}]
  set y0 [expr {$core_y0 + [snap_down [expr {($core_y1 - $core_y0 - $height) / 2}] 0.27]}]
  return [list $y0 [expr {$y0 + $height}]]
}

# The Q/dO column is moved toward the core's north and south edges, out of line with the
# others, so that the window between banks 0 and 1 is 59 um tall: centred, it was 39.6 um,
# less than the 40 um of spine pins. Each end moves by a multiple of 2.16 um (8 rows and 45 M4
# tracks), so that the memories' pins keep the routing grid that they had.
proc qd_span {} {
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  lassign [column_span] column_y0 column_y1
  set step 2.16
  set y0 [expr {$column_y0 - floor(($column_y0 - $core_y0) / $step + 1e-9) * $step}]
  set y1 [expr {$column_y1 + floor(($core_y1 - $column_y1) / $step + 1e-9) * $step}]
  set window_y0 [expr {$y0 + 3 * $::plan(qd_height) + 2 * $::plan(stack_gap)}]
  set window_y1 [expr {$y1 - $::plan(ps_height) - $::plan(stack_gap) - $::plan(qd_height)}]
  return [list $y0 $y1 $window_y0 $window_y1]
}
