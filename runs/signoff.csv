name,figure,value
homespun_cal,bench_code_groups,11
homespun_cal,bench_lanes,3
homespun_cal,bench_update_cycles,23924
homespun_cal,cell_area_um2,663243
homespun_cal,core_area_um2,3.09824e+06
homespun_cal,die_area_um2,3.15283e+06
homespun_cal,excepted_endpoints,1940
homespun_cal,exceptions,19
homespun_cal,hold_slack_ns,0.10088
homespun_cal,max_delays_ns,8.333
homespun_cal,period_ns,8.333
homespun_cal,power_mw,15.7407
homespun_cal,setup_slack_ns,1.83019
homespun_cal,synth_cells,35402
homespun_cal,timed_endpoints,21658
homespun_cal,update_overhead_cycles,1396
homespun_cal,wire_length_um,2.36014e+06
homespun_cal_150,bench_code_groups,11
homespun_cal_150,bench_lanes,3
homespun_cal_150,bench_update_cycles,23924
homespun_cal_150,cell_area_um2,663243
homespun_cal_150,core_area_um2,3.09824e+06
homespun_cal_150,die_area_um2,3.15283e+06
homespun_cal_150,excepted_endpoints,1940
homespun_cal_150,exceptions,19
homespun_cal_150,hold_slack_ns,0.10088
homespun_cal_150,max_delays_ns,6.666
homespun_cal_150,period_ns,6.666
homespun_cal_150,power_mw,18.3539
homespun_cal_150,setup_slack_ns,0.163189
homespun_cal_150,synth_cells,35402
homespun_cal_150,timed_endpoints,21658
homespun_cal_150,update_overhead_cycles,1396
homespun_cal_150,wire_length_um,2.36014e+06
homespun_cal_eco,bench_code_groups,11
homespun_cal_eco,bench_lanes,3
homespun_cal_eco,bench_update_cycles,23924
homespun_cal_eco,cell_area_um2,666297
homespun_cal_eco,core_area_um2,3.09824e+06
homespun_cal_eco,die_area_um2,3.15283e+06
homespun_cal_eco,eco_instances,241
homespun_cal_eco,excepted_endpoints,1974
homespun_cal_eco,exceptions,19
homespun_cal_eco,hold_slack_ns,0.10088
homespun_cal_eco,max_delays_ns,8.333
homespun_cal_eco,period_ns,8.333
homespun_cal_eco,power_mw,15.8624
homespun_cal_eco,setup_slack_ns,1.83252
homespun_cal_eco,synth_cells,35597
homespun_cal_eco,timed_endpoints,21760
homespun_cal_eco,update_overhead_cycles,1396
homespun_cal_eco,wire_length_um,2.4168e+06
homespun_cal_eco2,bench_code_groups,11
homespun_cal_eco2,bench_lanes,3
homespun_cal_eco2,bench_update_cycles,23924
homespun_cal_eco2,cell_area_um2,666297
homespun_cal_eco2,core_area_um2,3.09824e+06
homespun_cal_eco2,die_area_um2,3.15283e+06
homespun_cal_eco2,excepted_endpoints,1978
homespun_cal_eco2,exceptions,19
homespun_cal_eco2,hold_slack_ns,0.084533
homespun_cal_eco2,max_delays_ns,8.333
homespun_cal_eco2,metal_only,0
homespun_cal_eco2,period_ns,8.333
homespun_cal_eco2,power_mw,15.914
homespun_cal_eco2,setup_slack_ns,1.76699
homespun_cal_eco2,synth_cells,35591
homespun_cal_eco2,timed_endpoints,21796
homespun_cal_eco2,update_overhead_cycles,1396
homespun_cal_eco2,wire_length_um,2.47087e+06
homespun_cal_eco2_150,bench_code_groups,11
homespun_cal_eco2_150,bench_lanes,3
homespun_cal_eco2_150,bench_update_cycles,23924
homespun_cal_eco2_150,cell_area_um2,666297
homespun_cal_eco2_150,core_area_um2,3.09824e+06
homespun_cal_eco2_150,die_area_um2,3.15283e+06
homespun_cal_eco2_150,excepted_endpoints,1978
homespun_cal_eco2_150,exceptions,19
homespun_cal_eco2_150,hold_slack_ns,0.084533
homespun_cal_eco2_150,max_delays_ns,6.666
homespun_cal_eco2_150,metal_only,0
homespun_cal_eco2_150,period_ns,6.666
homespun_cal_eco2_150,power_mw,18.5664
homespun_cal_eco2_150,setup_slack_ns,0.099992
homespun_cal_eco2_150,synth_cells,35591
homespun_cal_eco2_150,timed_endpoints,21796
homespun_cal_eco2_150,update_overhead_cycles,1396
homespun_cal_eco2_150,wire_length_um,2.47087e+06
homespun_cal_eco_150,bench_code_groups,11
homespun_cal_eco_150,bench_lanes,3
homespun_cal_eco_150,bench_update_cycles,23924
homespun_cal_eco_150,cell_area_um2,666297
homespun_cal_eco_150,core_area_um2,3.09824e+06
homespun_cal_eco_150,die_area_um2,3.15283e+06
homespun_cal_eco_150,eco_instances,241
homespun_cal_eco_150,excepted_endpoints,1974
homespun_cal_eco_150,exceptions,19
homespun_cal_eco_150,hold_slack_ns,0.10088
homespun_cal_eco_150,max_delays_ns,6.666
homespun_cal_eco_150,period_ns,6.666
homespun_cal_eco_150,power_mw,18.5047
homespun_cal_eco_150,setup_slack_ns,0.165524
homespun_cal_eco_150,synth_cells,35597
homespun_cal_eco_150,timed_endpoints,21760
homespun_cal_eco_150,update_overhead_cycles,1396
homespun_cal_eco_150,wire_length_um,2.4168e+06
