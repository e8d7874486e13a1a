name,figure,value
homespun_cal,bench_code_groups,11
homespun_cal,bench_lanes,3
homespun_cal,bench_update_cycles,23924
homespun_cal,cell_area_um2,659496
homespun_cal,core_area_um2,3.09824e+06
homespun_cal,die_area_um2,3.15283e+06
homespun_cal,excepted_endpoints,1966
homespun_cal,exceptions,21
homespun_cal,hold_slack_ns,0.099831
homespun_cal,max_delays_ns,8.333
homespun_cal,period_ns,8.333
homespun_cal,power_mw,15.0167
homespun_cal,setup_slack_ns,1.87348
homespun_cal,synth_cells,35355
homespun_cal,timed_endpoints,21718
homespun_cal,update_overhead_cycles,1396
homespun_cal,wire_length_um,2.35984e+06
homespun_cal_150,bench_code_groups,11
homespun_cal_150,bench_lanes,3
homespun_cal_150,bench_update_cycles,23924
homespun_cal_150,cell_area_um2,659496
homespun_cal_150,core_area_um2,3.09824e+06
homespun_cal_150,die_area_um2,3.15283e+06
homespun_cal_150,excepted_endpoints,1966
homespun_cal_150,exceptions,21
homespun_cal_150,hold_slack_ns,0.099831
homespun_cal_150,max_delays_ns,14.999
homespun_cal_150,period_ns,6.666
homespun_cal_150,power_mw,17.4991
homespun_cal_150,setup_slack_ns,0.206479
homespun_cal_150,synth_cells,35355
homespun_cal_150,timed_endpoints,21718
homespun_cal_150,update_overhead_cycles,1396
homespun_cal_150,wire_length_um,2.35984e+06
homespun_cal_eco,bench_code_groups,11
homespun_cal_eco,bench_lanes,3
homespun_cal_eco,bench_update_cycles,23924
homespun_cal_eco,cell_area_um2,662521
homespun_cal_eco,core_area_um2,3.09824e+06
homespun_cal_eco,die_area_um2,3.15283e+06
homespun_cal_eco,eco_instances,233
homespun_cal_eco,excepted_endpoints,2000
homespun_cal_eco,exceptions,21
homespun_cal_eco,hold_slack_ns,0.099831
homespun_cal_eco,max_delays_ns,8.333
homespun_cal_eco,period_ns,8.333
homespun_cal_eco,power_mw,15.1318
homespun_cal_eco,setup_slack_ns,1.87321
homespun_cal_eco,synth_cells,35518
homespun_cal_eco,timed_endpoints,21820
homespun_cal_eco,update_overhead_cycles,1396
homespun_cal_eco,wire_length_um,2.41219e+06
homespun_cal_eco2,bench_code_groups,11
homespun_cal_eco2,bench_lanes,3
homespun_cal_eco2,bench_update_cycles,23924
homespun_cal_eco2,cell_area_um2,662521
homespun_cal_eco2,core_area_um2,3.09824e+06
homespun_cal_eco2,die_area_um2,3.15283e+06
homespun_cal_eco2,excepted_endpoints,2004
homespun_cal_eco2,exceptions,21
homespun_cal_eco2,hold_slack_ns,0.099242
homespun_cal_eco2,max_delays_ns,8.333
homespun_cal_eco2,metal_only,0
homespun_cal_eco2,period_ns,8.333
homespun_cal_eco2,power_mw,15.1515
homespun_cal_eco2,setup_slack_ns,1.7823
homespun_cal_eco2,synth_cells,35700
homespun_cal_eco2,timed_endpoints,21856
homespun_cal_eco2,update_overhead_cycles,1396
homespun_cal_eco2,wire_length_um,2.4722e+06
homespun_cal_eco2_150,bench_code_groups,11
homespun_cal_eco2_150,bench_lanes,3
homespun_cal_eco2_150,bench_update_cycles,23924
homespun_cal_eco2_150,cell_area_um2,662521
homespun_cal_eco2_150,core_area_um2,3.09824e+06
homespun_cal_eco2_150,die_area_um2,3.15283e+06
homespun_cal_eco2_150,excepted_endpoints,2004
homespun_cal_eco2_150,exceptions,21
homespun_cal_eco2_150,hold_slack_ns,0.099242
homespun_cal_eco2_150,max_delays_ns,14.999
homespun_cal_eco2_150,metal_only,0
homespun_cal_eco2_150,period_ns,6.666
homespun_cal_eco2_150,power_mw,17.6646
homespun_cal_eco2_150,setup_slack_ns,0.115297
homespun_cal_eco2_150,synth_cells,35700
homespun_cal_eco2_150,timed_endpoints,21856
homespun_cal_eco2_150,update_overhead_cycles,1396
homespun_cal_eco2_150,wire_length_um,2.4722e+06
homespun_cal_eco_150,bench_code_groups,11
homespun_cal_eco_150,bench_lanes,3
homespun_cal_eco_150,bench_update_cycles,23924
homespun_cal_eco_150,cell_area_um2,662521
homespun_cal_eco_150,core_area_um2,3.09824e+06
homespun_cal_eco_150,die_area_um2,3.15283e+06
homespun_cal_eco_150,eco_instances,233
homespun_cal_eco_150,excepted_endpoints,2000
homespun_cal_eco_150,exceptions,21
homespun_cal_eco_150,hold_slack_ns,0.099831
homespun_cal_eco_150,max_delays_ns,14.999
homespun_cal_eco_150,period_ns,6.666
homespun_cal_eco_150,power_mw,17.642
homespun_cal_eco_150,setup_slack_ns,0.20621
homespun_cal_eco_150,synth_cells,35518
homespun_cal_eco_150,timed_endpoints,21820
homespun_cal_eco_150,update_overhead_cycles,1396
homespun_cal_eco_150,wire_length_um,2.41219e+06
