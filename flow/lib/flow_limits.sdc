# limits that the flow repairs to and sign-off does not judge, sourced after the level's own SDC by the
# flow's SDC file alone
#
# Neither Liberty nor the specification's SDC limits fanout, so repair_design buffered nets by slew alone,
# judged on estimated wires: a select net of 130 loads behind one BUFx10 (route7) and one of 37 loads in
# the cluster (top-route8) then reached 338 and 367 ps of slew at SS on the extracted wires, against the
# 320 ps limit. With a fanout limit of 32 such nets are split into a tree before any wire is known.
set_max_fanout 32 [current_design]
