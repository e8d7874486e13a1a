name,figure,value
homespun_cal,bench_code_groups,11
homespun_cal,bench_lanes,3
homespun_cal,bench_update_cycles,23914
homespun_cal,cell_area_um2,653719
homespun_cal,core_area_um2,3.09824e+06
homespun_cal,die_area_um2,3.15283e+06
homespun_cal,excepted_endpoints,1908
homespun_cal,exceptions,19
homespun_cal,hold_slack_ns,0.096769
homespun_cal,max_delays_ns,8.333
homespun_cal,period_ns,8.333
homespun_cal,power_mw,15.2529
homespun_cal,setup_slack_ns,1.06845
homespun_cal,synth_cells,35096
homespun_cal,timed_endpoints,20802
homespun_cal,update_overhead_cycles,1386
homespun_cal,wire_length_um,2.32042e+06
homespun_cal_eco,bench_code_groups,11
homespun_cal_eco,bench_lanes,3
homespun_cal_eco,bench_update_cycles,23914
homespun_cal_eco,cell_area_um2,656441
homespun_cal_eco,core_area_um2,3.09824e+06
homespun_cal_eco,die_area_um2,3.15283e+06
homespun_cal_eco,eco_instances,204
homespun_cal_eco,excepted_endpoints,1942
homespun_cal_eco,exceptions,19
homespun_cal_eco,hold_slack_ns,0.096142
homespun_cal_eco,max_delays_ns,8.333
homespun_cal_eco,period_ns,8.333
homespun_cal_eco,power_mw,15.3751
homespun_cal_eco,setup_slack_ns,1.06845
homespun_cal_eco,synth_cells,35270
homespun_cal_eco,timed_endpoints,20904
homespun_cal_eco,update_overhead_cycles,1386
homespun_cal_eco,wire_length_um,2.38196e+06
homespun_cal_eco2,bench_code_groups,11
homespun_cal_eco2,bench_lanes,3
homespun_cal_eco2,bench_update_cycles,23914
homespun_cal_eco2,cell_area_um2,656441
homespun_cal_eco2,core_area_um2,3.09824e+06
homespun_cal_eco2,die_area_um2,3.15283e+06
homespun_cal_eco2,excepted_endpoints,1946
homespun_cal_eco2,exceptions,19
homespun_cal_eco2,hold_slack_ns,0.094083
homespun_cal_eco2,max_delays_ns,8.333
homespun_cal_eco2,metal_only,0
homespun_cal_eco2,period_ns,8.333
homespun_cal_eco2,power_mw,15.4115
homespun_cal_eco2,setup_slack_ns,1.06187
homespun_cal_eco2,synth_cells,35520
homespun_cal_eco2,timed_endpoints,20940
homespun_cal_eco2,update_overhead_cycles,1386
homespun_cal_eco2,wire_length_um,2.43543e+06
