# tester clock
# both clock ports carry the one tester clock in shift, so the lockup latches between clk_core and hclk
# segments of a chain are timed
create_clock -name tester_clock -period 10000 [get_ports {clk_core hclk}]

set_clock_uncertainty -setup 33 [get_clocks tester_clock]
set_clock_uncertainty -hold 8 [get_clocks tester_clock]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
# shift holds scan_en and scan_mode high, so every flop takes its scan input, the clock gates are open and the
# reset synchronizers and sram enables are held off
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# ports
set core_clock tester_clock
set bus_clock tester_clock
source [file join [file dirname [info script]] ports.tcl]
