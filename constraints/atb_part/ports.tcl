# drivers and loads
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 15 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]
set port_period [get_property [get_clocks $port_clock] period]

# the cluster tree's window widens every port's delays. An input's earliest change also waits for the
# launching register's clock to output, at least 25 ps at FF (DFFHQNx1 or SDFHx1 at its smallest load,
# derated by 0.95), while an output's is already in the partition's own path
set launch_min 25
set early [expr {-$hold_spread}]
set early_input [expr {$launch_min - $hold_spread}]

# return bus
set return_inputs [get_ports {ft_in_valid ft_in_data[*]}]
set return_outputs [get_ports {ft_out_valid ft_out_data[*]}]
set_input_delay {*}$outside -max [expr {560 + $tree_spread}] $return_inputs
set_input_delay {*}$outside -min $early_input $return_inputs
set_output_delay {*}$outside -max [expr {560 + $tree_spread}] $return_outputs
set_output_delay {*}$outside -min $early $return_outputs

# operand beats
set operand_inputs [get_ports {opi_valid opi_kind[*] opi_data[*]}]
set_input_delay {*}$outside -max [expr {555 + $tree_spread}] $operand_inputs
set_input_delay {*}$outside -min $early_input $operand_inputs

# result words
set result_outputs [get_ports {rso_valid rso_last rso_data[*]}]
set_input_delay {*}$outside -max [expr {555 + $tree_spread}] [get_ports rso_ready]
set_input_delay {*}$outside -min $early_input [get_ports rso_ready]
set_output_delay {*}$outside -max [expr {555 + $tree_spread}] $result_outputs
set_output_delay {*}$outside -min $early $result_outputs

# control, status and reset
set control_inputs [get_ports {ctl_index[*] core_rst_n}]
set status_outputs [get_ports {sts_tile_ready sts_busy sts_stall}]
set_input_delay {*}$outside -max [expr {555 + $tree_spread}] $control_inputs
set_input_delay {*}$outside -min $early_input $control_inputs
set_output_delay {*}$outside -max [expr {555 + $tree_spread}] $status_outputs
set_output_delay {*}$outside -min $early $status_outputs

# scan
# the chains cross the partition edge through lockup latches that pass data half a cycle late,
# so scan_in and scan_out take 65% of the period outside
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$outside -max [expr {0.4 * $port_period + $tree_spread}] $test_inputs
set_input_delay {*}$outside -min $early_input $test_inputs
set chain_inputs [get_ports {scan_in[*]}]
set_input_delay {*}$outside -max [expr {0.65 * $port_period + $tree_spread}] $chain_inputs
set_input_delay {*}$outside -min $early_input $chain_inputs
set_output_delay {*}$outside -max [expr {0.65 * $port_period + $tree_spread}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min $early [get_ports {scan_out[*]}]
