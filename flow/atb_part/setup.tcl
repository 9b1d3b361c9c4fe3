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

# keep-outs, um; rows end row_halo above and below a memory, which also
# removes the slivers between the stacks and the core's edge
set ::plan(pin_halo)         1.08
set ::plan(back_halo)        0.54
set ::plan(row_halo)         2.16

# return-bus pins on M5 over both dK/dV columns
set ::plan(ft_layer)         M5
set ::plan(ft_x0)            0.5
set ::plan(ft_x1)           47.5

# spine pins on M4 and M6 at mid-height, one of each per slot
set ::plan(spine_layers)     {M4 M6}
set ::plan(spine_slot)       0.192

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
