# cluster clock tree
# the partition's clock port sits at the end of the cluster's own tree. Its latency is applied as one source
# latency at the middle of the corner's window, so that paths inside the partition see none of the window, and
# the window's full width (tree_spread) is added to every port's maximum delay and taken from its minimum, since
# the register at the other end of a port path sits on another branch of the cluster's tree
set tree_role slow
set hold_role fast
if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
  set tree_role $::env(SIGNOFF_ROLE)
  set hold_role $::env(SIGNOFF_ROLE)
}
# the windows hold the clock pins of the four copies measured in the cluster (run top-route6: 234 to 253 ps
# at SS and 145 to 172 ps at FF) with at least 18 ps to spare at each end
set tree_latency [dict create slow {215 275} typical {165 225} fast {130 190}]
lassign [dict get $tree_latency $tree_role] tree_early tree_late
set tree_spread [expr {$tree_late - $tree_early}]

# the flow times both corners in one session, and hold binds at the fast one, so its minimum
# port delays take the fast corner's window; sign-off reads each corner with its own
lassign [dict get $tree_latency $hold_role] hold_early hold_late
set hold_spread [expr {$hold_late - $hold_early}]
set_clock_latency -source [expr {($tree_early + $tree_late) / 2.0}] [get_clocks $tree_clock]
