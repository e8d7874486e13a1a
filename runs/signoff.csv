name,figure,value
homespun_cal,bench_code_groups,11
homespun_cal,bench_lanes,3
homespun_cal,bench_update_cycles,23924
homespun_cal,cell_area_um2,669009
homespun_cal,core_area_um2,3.09824e+06
homespun_cal,die_area_um2,3.15283e+06
homespun_cal,excepted_endpoints,1966
homespun_cal,exceptions,21
homespun_cal,hold_slack_ns,0.100017
homespun_cal,max_delays_ns,8.333
homespun_cal,period_ns,8.333
homespun_cal,power_mw,15.9838
homespun_cal,setup_slack_ns,1.91501
homespun_cal,synth_cells,35355
homespun_cal,timed_endpoints,21718
homespun_cal,update_overhead_cycles,1396
homespun_cal,wire_length_um,2.35507e+06
homespun_cal_150,bench_code_groups,11
homespun_cal_150,bench_lanes,3
homespun_cal_150,bench_update_cycles,23924
homespun_cal_150,cell_area_um2,669009
homespun_cal_150,core_area_um2,3.09824e+06
homespun_cal_150,die_area_um2,3.15283e+06
homespun_cal_150,excepted_endpoints,1966
homespun_cal_150,exceptions,21
homespun_cal_150,hold_slack_ns,0.100017
homespun_cal_150,max_delays_ns,14.999
homespun_cal_150,period_ns,6.666
homespun_cal_150,power_mw,18.6594
homespun_cal_150,setup_slack_ns,0.248015
homespun_cal_150,synth_cells,35355
homespun_cal_150,timed_endpoints,21718
homespun_cal_150,update_overhead_cycles,1396
homespun_cal_150,wire_length_um,2.35507e+06
homespun_cal_eco,bench_code_groups,11
homespun_cal_eco,bench_lanes,3
homespun_cal_eco,bench_update_cycles,23924
homespun_cal_eco,cell_area_um2,672101
homespun_cal_eco,core_area_um2,3.09824e+06
homespun_cal_eco,die_area_um2,3.15283e+06
homespun_cal_eco,eco_instances,238
homespun_cal_eco,excepted_endpoints,2000
homespun_cal_eco,exceptions,21
homespun_cal_eco,hold_slack_ns,0.09974
homespun_cal_eco,max_delays_ns,8.333
homespun_cal_eco,period_ns,8.333
homespun_cal_eco,power_mw,16.0965
homespun_cal_eco,setup_slack_ns,1.91236
homespun_cal_eco,synth_cells,35518
homespun_cal_eco,timed_endpoints,21820
homespun_cal_eco,update_overhead_cycles,1396
homespun_cal_eco,wire_length_um,2.4084e+06
homespun_cal_eco2,bench_code_groups,11
homespun_cal_eco2,bench_lanes,3
homespun_cal_eco2,bench_update_cycles,23924
homespun_cal_eco2,cell_area_um2,672101
homespun_cal_eco2,core_area_um2,3.09824e+06
homespun_cal_eco2,die_area_um2,3.15283e+06
homespun_cal_eco2,excepted_endpoints,2004
homespun_cal_eco2,exceptions,21
homespun_cal_eco2,hold_slack_ns,0.098827
homespun_cal_eco2,max_delays_ns,8.333
homespun_cal_eco2,metal_only,0
homespun_cal_eco2,period_ns,8.333
homespun_cal_eco2,power_mw,16.1479
homespun_cal_eco2,setup_slack_ns,1.912
homespun_cal_eco2,synth_cells,35700
homespun_cal_eco2,timed_endpoints,21856
homespun_cal_eco2,update_overhead_cycles,1396
homespun_cal_eco2,wire_length_um,2.46515e+06
homespun_cal_eco2_150,bench_code_groups,11
homespun_cal_eco2_150,bench_lanes,3
homespun_cal_eco2_150,bench_update_cycles,23924
homespun_cal_eco2_150,cell_area_um2,672101
homespun_cal_eco2_150,core_area_um2,3.09824e+06
homespun_cal_eco2_150,die_area_um2,3.15283e+06
homespun_cal_eco2_150,excepted_endpoints,2004
homespun_cal_eco2_150,exceptions,21
homespun_cal_eco2_150,hold_slack_ns,0.098827
homespun_cal_eco2_150,max_delays_ns,14.999
homespun_cal_eco2_150,metal_only,0
homespun_cal_eco2_150,period_ns,6.666
homespun_cal_eco2_150,power_mw,18.8611
homespun_cal_eco2_150,setup_slack_ns,0.244998
homespun_cal_eco2_150,synth_cells,35700
homespun_cal_eco2_150,timed_endpoints,21856
homespun_cal_eco2_150,update_overhead_cycles,1396
homespun_cal_eco2_150,wire_length_um,2.46515e+06
homespun_cal_eco_150,bench_code_groups,11
homespun_cal_eco_150,bench_lanes,3
homespun_cal_eco_150,bench_update_cycles,23924
homespun_cal_eco_150,cell_area_um2,672101
homespun_cal_eco_150,core_area_um2,3.09824e+06
homespun_cal_eco_150,die_area_um2,3.15283e+06
homespun_cal_eco_150,eco_instances,238
homespun_cal_eco_150,excepted_endpoints,2000
homespun_cal_eco_150,exceptions,21
homespun_cal_eco_150,hold_slack_ns,0.09974
homespun_cal_eco_150,max_delays_ns,14.999
homespun_cal_eco_150,period_ns,6.666
homespun_cal_eco_150,power_mw,18.7993
homespun_cal_eco_150,setup_slack_ns,0.245359
homespun_cal_eco_150,synth_cells,35518
homespun_cal_eco_150,timed_endpoints,21820
homespun_cal_eco_150,update_overhead_cycles,1396
homespun_cal_eco_150,wire_length_um,2.4084e+06
