source $::env(FLOW_DIR)/lib/plan.tcl
source $::env(FLOW_DIR)/vortex_atb/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels: rails, M7 stubs, then the M8 and M9 mesh that the bumps feed
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $::plan(m7_width) -spacing $::plan(m7_spacing) \
  -pitch $::plan(m7_pitch) -offset $::plan(m7_offset)
add_pdn_stripe -grid top -layer M8 -width $::plan(m8_width) -spacing $::plan(m8_spacing) \
  -pitch $::plan(m8_pitch) -offset $::plan(m8_offset)
add_pdn_stripe -grid top -layer M9 -width $::plan(m9_width) -spacing $::plan(m9_spacing) \
  -pitch $::plan(m9_pitch) -offset $::plan(m9_offset)
add_pdn_connect -grid top -layers {M1 M2}
# each stack from the rails to the M7 stubs sets its V6 cuts 0.34 um apart across the stub, since
# the stock arrays set them 34 nm apart against the 45 nm of V6.S.1-2-3 (29,449 markers in run
# top-route6). The spine gets no M5 and M6 straps of its own, as the partition has, because
# horizontal M6 straps would reach the partitions' M6 spine pins, which face it.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# the stock via arrays break the cut spacing on V8
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 pins reach the M8 straps through M7 stubs over them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::plan(partition_master) \
  -orient {R0 MY}
add_pdn_stripe -grid partitions -layer M7 -width $::plan(m7_width) -spacing $::plan(m7_part_spacing) \
  -pitch $::plan(m7_part_pitch) -offset $::plan(m7_part_offset)
# the stock via arrays between M6 and M7 stand closer than the V6 spacing. At a 78 nm cut pitch
# each crossing holds 4 by 7 cuts, 46 nm apart and 11 nm inside the pin, where 0.34 um across
# the stub gave 3 by 2 and V6 carried a fifth of the drop at the partitions' pins.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8}
