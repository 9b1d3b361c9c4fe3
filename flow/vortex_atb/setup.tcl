# channels, um: plain channels at the die's edges and between the rows of partitions
set ::plan(edge_channel)     5.0
set ::plan(row_channel)      8.0
set ::plan(spine)           40.0

# partitions by query: west copies R0, east copies mirrored about the spine
set ::plan(partition_master) atb_part
set ::plan(partitions) {
  u_part_nw {west north R0}
  u_part_sw {west south R0}
  u_part_ne {east north MY}
  u_part_se {east south MY}
}

# cluster pins: return bus on M5 in line with the partitions' pins, the rest on
# the south edge at the spine, alternating M5 and M7
set ::plan(ft_layer)         M5
set ::plan(spine_layers)     {M5 M7}
set ::plan(spine_slot)       0.192

# power straps, um: M7 stubs, M8 horizontal and M9 vertical pairs. As first built (M7, M8
# and M9 every 10.8 um, 1.6 um wide) the early IR run gave 7.7% at the partitions' pins
# against the cluster's 2.0%; M8 and M9 every 5.4 um at 2.0 um and M7 every 2.7 um over the
# partitions gave 1.95% on the global route. The spine keeps its M7 pitch for signal tracks.
# The top routes no M7 over the partitions, so their stubs stand closer, a pair every 1.664 um
# (26 tracks), which shortens the pins' M6 runs to the nearest stub.
set ::plan(m7_width)         0.544
set ::plan(m7_spacing)       0.544
set ::plan(m7_pitch)        10.80
set ::plan(m7_offset)        2.70
set ::plan(m7_part_spacing)  0.272
set ::plan(m7_part_pitch)    1.664
set ::plan(m7_part_offset)   0.832
set ::plan(m8_width)         2.00
set ::plan(m8_spacing)       0.70
set ::plan(m8_pitch)         5.40
set ::plan(m8_offset)        2.70
set ::plan(m9_width)         2.00
set ::plan(m9_spacing)       0.70
set ::plan(m9_pitch)         5.40
set ::plan(m9_offset)        2.70
