name,figure,value
atb_part,bench_acc_stalls,96
atb_part,bench_lanes,8
atb_part,bench_tile_cycles,20553
atb_part,cell_area_um2,7667.71
atb_part,core_area_um2,24774.3
atb_part,die_area_um2,25263.1
atb_part,excepted_endpoints,0
atb_part,exceptions,4
atb_part,hold_slack_ns,0.00644
atb_part,period_ns,1.111
atb_part,power_mw,144.523
atb_part,setup_slack_ns,0.006445
atb_part,synth_cells,52917
atb_part,timed_endpoints,31464
atb_part,wire_length_um,490881
atb_part_eco,bench_acc_stalls,0
atb_part_eco,bench_lanes,8
atb_part_eco,bench_tile_cycles,20553
atb_part_eco,cell_area_um2,7822.39
atb_part_eco,changed_cells_pct,3.27527
atb_part_eco,core_area_um2,24774.3
atb_part_eco,die_area_um2,25263.1
atb_part_eco,excepted_endpoints,0
atb_part_eco,exceptions,4
atb_part_eco,hold_slack_ns,0.007041
atb_part_eco,period_ns,1.111
atb_part_eco,power_mw,145.188
atb_part_eco,setup_slack_ns,0.003178
atb_part_eco,synth_cells,52470
atb_part_eco,timed_endpoints,31954
atb_part_eco,wire_length_um,522936
vortex_atb,bench_acc_stalls,96
vortex_atb,bench_lanes,8
vortex_atb,bench_tile_cycles,20553
vortex_atb,cell_area_um2,6648.19
vortex_atb,core_area_um2,125240
vortex_atb,die_area_um2,125989
vortex_atb,excepted_endpoints,174
vortex_atb,exceptions,10
vortex_atb,hold_slack_ns,0.009472
vortex_atb,max_delays_ns,1.111
vortex_atb,period_ns,1.111
vortex_atb,power_mw,586.854
vortex_atb,setup_slack_ns,0.024901
vortex_atb,synth_cells,42142
vortex_atb,tile_cycles_over_plan,73
vortex_atb,timed_endpoints,35379
vortex_atb,wire_length_um,387925
