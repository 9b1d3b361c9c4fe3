create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# source latency that puts the partitions' clock pins inside the window of the partition's constraints
set_clock_latency -source [expr {$::env(SIGNOFF_CORNER) eq "fast" ? 120 : 185}] [get_clocks clk_core]

set_input_delay 555 -clock clk_core [get_ports {op_valid emb_w_in_valid emb_e_in_valid}]
set_output_delay 500 -clock clk_core [get_ports {res_valid emb_w_out_valid emb_e_out_valid}]
