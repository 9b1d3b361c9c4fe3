# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name hclk -period 2222 [get_ports hclk]

set_clock_uncertainty -setup 33 [get_clocks {clk_core hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core hclk}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# scan_en and scan_mode are static in functional use, so the clock gates, reset synchronizers and sram enables
# are timed as they run in the application
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ports
set core_clock clk_core
set bus_clock hclk
source [file join [file dirname [info script]] ports.tcl]

# hclk and clk_core crossings
# the clocks are asynchronous, and every path between them ends on a two-flop synchronizer or on a payload or read
# data register that the synchronized handshake loads, so each is bounded to one core period without clock latency
# and hold is not checked
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
