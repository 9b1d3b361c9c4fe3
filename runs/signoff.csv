name,figure,value
atb_part,bench_acc_stalls,96
atb_part,bench_lanes,8
atb_part,bench_tile_cycles,20553
atb_part,cell_area_um2,7663.57
atb_part,core_area_um2,24774.3
atb_part,die_area_um2,25263.1
atb_part,excepted_endpoints,0
atb_part,exceptions,4
atb_part,hold_slack_ns,-0.007413
atb_part,period_ns,1.111
atb_part,power_mw,144.603
atb_part,setup_slack_ns,-0.116161
atb_part,synth_cells,52917
atb_part,timed_endpoints,31464
atb_part,wire_length_um,498414
