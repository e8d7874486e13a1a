name,figure,value
homespun_cal,bench_code_groups,11
homespun_cal,bench_lanes,3
homespun_cal,bench_update_cycles,23914
homespun_cal,cell_area_um2,641859
homespun_cal,core_area_um2,3.09824e+06
homespun_cal,die_area_um2,3.15283e+06
homespun_cal,excepted_endpoints,1812
homespun_cal,exceptions,19
homespun_cal,hold_slack_ns,0.100789
homespun_cal,max_delays_ns,8.333
homespun_cal,period_ns,8.333
homespun_cal,power_mw,15.3203
homespun_cal,setup_slack_ns,0.849659
homespun_cal,synth_cells,35096
homespun_cal,timed_endpoints,20714
homespun_cal,update_overhead_cycles,1386
homespun_cal,wire_length_um,2.32291e+06
homespun_cal_eco,bench_code_groups,11
homespun_cal_eco,bench_lanes,3
homespun_cal_eco,bench_update_cycles,23914
homespun_cal_eco,cell_area_um2,644589
homespun_cal_eco,core_area_um2,3.09824e+06
homespun_cal_eco,die_area_um2,3.15283e+06
homespun_cal_eco,eco_instances,198
homespun_cal_eco,excepted_endpoints,1846
homespun_cal_eco,exceptions,19
homespun_cal_eco,hold_slack_ns,0.100789
homespun_cal_eco,max_delays_ns,8.333
homespun_cal_eco,period_ns,8.333
homespun_cal_eco,power_mw,15.4403
homespun_cal_eco,setup_slack_ns,0.854958
homespun_cal_eco,synth_cells,35270
homespun_cal_eco,timed_endpoints,20816
homespun_cal_eco,update_overhead_cycles,1386
homespun_cal_eco,wire_length_um,2.37745e+06
homespun_cal_eco2,bench_code_groups,11
homespun_cal_eco2,bench_lanes,3
homespun_cal_eco2,bench_update_cycles,23914
homespun_cal_eco2,cell_area_um2,644589
homespun_cal_eco2,core_area_um2,3.09824e+06
homespun_cal_eco2,die_area_um2,3.15283e+06
homespun_cal_eco2,excepted_endpoints,1886
homespun_cal_eco2,exceptions,19
homespun_cal_eco2,hold_slack_ns,0.100791
homespun_cal_eco2,max_delays_ns,8.333
homespun_cal_eco2,metal_only,0
homespun_cal_eco2,period_ns,8.333
homespun_cal_eco2,power_mw,15.4887
homespun_cal_eco2,setup_slack_ns,0.801105
homespun_cal_eco2,synth_cells,35520
homespun_cal_eco2,timed_endpoints,20888
homespun_cal_eco2,update_overhead_cycles,1386
homespun_cal_eco2,wire_length_um,2.4302e+06
