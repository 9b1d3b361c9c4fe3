# the constraints of both levels in the timing-view check, with the project's on-chip-variation derates; the
# asynchronous clear is timed by a path delay, as the cluster's resets are
create_clock -name clk -period 1111 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk -min 20 [get_ports din*]
set_input_delay -clock clk -max 900 [get_ports din*]
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_output_delay -clock clk -min 0 [get_ports dout]
set_output_delay -clock clk -max 500 [get_ports dout]
set_load 2 [all_outputs]
