# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]

set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# a timing view for the cluster is written without the cluster tree and the port drivers, because the
# cluster times both itself
set tree_spread 0
set hold_spread 0
if {![info exists ::timing_view] || !$::timing_view} {
  set tree_clock clk_core
  source [file join [file dirname [info script]] cluster_tree.tcl]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the sram views are typical only, so they take a wider derate
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# test controls
# scan_en and scan_mode are static in functional use, so the clock gates and sram enables are timed as they
# run in the application
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ports
set port_clock clk_core
source [file join [file dirname [info script]] ports.tcl]
