source $::env(FLOW_DIR)/atb_part/setup.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the top reaches the M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::plan(m5_width) -spacing $::plan(m5_spacing) \
  -pitch $::plan(m5_pitch) -offset $::plan(m5_offset)
add_pdn_stripe -grid core -layer M6 -width $::plan(m6_width) -spacing $::plan(m6_spacing) \
  -pitch $::plan(m6_pitch) -offset $::plan(m6_offset)
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: their M4 rails join the M5 straps that pass over them
define_pdn_grid -name memories -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo {0.5 0.5 0.5 0.5} -default
add_pdn_connect -grid memories -layers {M4 M5}
