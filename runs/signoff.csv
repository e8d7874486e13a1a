name,figure,value
homespun_cal,bench_code_groups,11
homespun_cal,bench_lanes,3
homespun_cal,bench_update_cycles,23914
homespun_cal,cell_area_um2,638351
homespun_cal,core_area_um2,3.09824e+06
homespun_cal,die_area_um2,3.15283e+06
homespun_cal,excepted_endpoints,1812
homespun_cal,exceptions,19
homespun_cal,hold_slack_ns,0.120102
homespun_cal,max_delays_ns,8.333
homespun_cal,period_ns,8.333
homespun_cal,power_mw,14.6024
homespun_cal,setup_slack_ns,0.970604
homespun_cal,synth_cells,35096
homespun_cal,timed_endpoints,20610
homespun_cal,update_overhead_cycles,1386
homespun_cal,wire_length_um,2.32051e+06
homespun_cal_eco,bench_code_groups,11
homespun_cal_eco,bench_lanes,3
homespun_cal_eco,bench_update_cycles,23914
homespun_cal_eco,cell_area_um2,641091
homespun_cal_eco,core_area_um2,3.09824e+06
homespun_cal_eco,die_area_um2,3.15283e+06
homespun_cal_eco,eco_instances,208
homespun_cal_eco,excepted_endpoints,1846
homespun_cal_eco,exceptions,19
homespun_cal_eco,hold_slack_ns,0.120102
homespun_cal_eco,max_delays_ns,8.333
homespun_cal_eco,period_ns,8.333
homespun_cal_eco,power_mw,14.7138
homespun_cal_eco,setup_slack_ns,0.95389
homespun_cal_eco,synth_cells,35270
homespun_cal_eco,timed_endpoints,20712
homespun_cal_eco,update_overhead_cycles,1386
homespun_cal_eco,wire_length_um,2.38572e+06
