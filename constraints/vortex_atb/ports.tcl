# drivers and loads
# a timing view leaves the input drivers to the chip, which adds its own
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
}
set_load 15 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival $core_clock]
set bus_outside [at_mean_arrival $bus_clock]
set core_period [get_property [get_clocks $core_clock] period]

# operand stream
set operand_inputs [get_ports {op_tdata[*] op_tvalid op_tlast}]
set_input_delay {*}$core_outside -max 555 $operand_inputs
set_input_delay {*}$core_outside -min 0 $operand_inputs
set_output_delay {*}$core_outside -max 555 [get_ports op_tready]
set_output_delay {*}$core_outside -min 0 [get_ports op_tready]

# result stream
set result_outputs [get_ports {res_tdata[*] res_tvalid res_tlast res_tuser[*]}]
set_input_delay {*}$core_outside -max 500 [get_ports res_tready]
set_input_delay {*}$core_outside -min 0 [get_ports res_tready]
set_output_delay {*}$core_outside -max 500 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# ahb-lite slave
set bus_inputs [get_ports {ahb_sel ahb_addr[*] ahb_trans[*] ahb_write ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*] ahb_ready}]
set bus_outputs [get_ports {ahb_readyout ahb_resp ahb_rdata[*]}]
set_input_delay {*}$bus_outside -max 1100 $bus_inputs
set_input_delay {*}$bus_outside -min 0 $bus_inputs
set_output_delay {*}$bus_outside -max 1100 $bus_outputs
set_output_delay {*}$bus_outside -min 0 $bus_outputs

# embedding engine return bus
set return_inputs [get_ports {emb_w_in_valid emb_w_in_data[*] emb_e_in_valid emb_e_in_data[*]}]
set return_outputs [get_ports {emb_w_out_valid emb_w_out_data[*] emb_e_out_valid emb_e_out_data[*]}]
set_input_delay {*}$core_outside -max 445 $return_inputs
set_input_delay {*}$core_outside -min 0 $return_inputs
set_output_delay {*}$core_outside -max 445 $return_outputs
set_output_delay {*}$core_outside -min 0 $return_outputs

# scan
# chain 0 starts with the hclk flops, so its input is timed on hclk
set bus_scan_input [get_ports {scan_in[0]}]
set core_scan_inputs [get_ports {scan_en scan_mode}]
foreach port [get_ports {scan_in[*]}] {
  if {[get_name $port] ne "scan_in\[0\]"} {
    lappend core_scan_inputs $port
  }
}
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set bus_period [get_property [get_clocks $bus_clock] period]
set_input_delay {*}$bus_outside -max [expr {0.4 * $bus_period}] $bus_scan_input
set_input_delay {*}$bus_outside -min 0 $bus_scan_input
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets
# core_rst_n and hresetn are asynchronous and reach only the clear pins of their own two-flop synchronizers,
# so recovery is bounded to one core period without clock latency, and removal is not checked because the
# synchronizer releases its output on its own clock edge. the synchronizer output, which falls between edges,
# feeds only the registers that retime it for the synchronous logic and the op_tready and res_tvalid gates
set_max_delay 1111 -ignore_clock_latency -from [get_ports {core_rst_n hresetn}]
set_false_path -hold -from [get_ports {core_rst_n hresetn}]
# each reset is launched on its own clock outside the cluster, so that check_setup finds every input
# constrained; the maximum delay above then sets its recovery bound
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$bus_outside 0 [get_ports hresetn]
