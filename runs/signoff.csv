name,figure,value
aubisque,bench_qualities_per_us,17.115
aubisque,cell_area_um2,637767
aubisque,core_area_um2,5.28191e+06
aubisque,die_area_um2,9.51722e+06
aubisque,excepted_endpoints,7497
aubisque,exceptions,24
aubisque,hold_slack_ns,0.074626
aubisque,max_delays_ns,9.708
aubisque,period_ns,9.708
aubisque,power_mw,125.409
aubisque,setup_slack_ns,1.4618
aubisque,synth_cells,23488
aubisque,timed_endpoints,47053
aubisque,wire_length_um,2.92295e+06
aubisque-eco,bench_qualities_per_us,17.115
aubisque-eco,cell_area_um2,637767
aubisque-eco,core_area_um2,5.28191e+06
aubisque-eco,die_area_um2,9.51722e+06
aubisque-eco,excepted_endpoints,7501
aubisque-eco,exceptions,24
aubisque-eco,hold_slack_ns,0.0744
aubisque-eco,max_delays_ns,9.708
aubisque-eco,period_ns,9.708
aubisque-eco,power_mw,125.416
aubisque-eco,setup_slack_ns,1.46213
aubisque-eco,synth_cells,23421
aubisque-eco,timed_endpoints,47077
aubisque-eco,wire_length_um,2.92471e+06
aubisque-r12,bench_qualities_per_us,17.115
aubisque-r12,cell_area_um2,636366
aubisque-r12,core_area_um2,5.28191e+06
aubisque-r12,die_area_um2,9.51722e+06
aubisque-r12,excepted_endpoints,7506
aubisque-r12,exceptions,24
aubisque-r12,hold_slack_ns,0.103458
aubisque-r12,max_delays_ns,9.708
aubisque-r12,period_ns,9.708
aubisque-r12,power_mw,122.6
aubisque-r12,setup_slack_ns,1.49837
aubisque-r12,synth_cells,23421
aubisque-r12,timed_endpoints,47075
aubisque-r12,wire_length_um,2.51292e+06
aubisque-r14,bench_qualities_per_us,17.115
aubisque-r14,cell_area_um2,599271
aubisque-r14,core_area_um2,5.28191e+06
aubisque-r14,die_area_um2,9.51722e+06
aubisque-r14,excepted_endpoints,7520
aubisque-r14,exceptions,24
aubisque-r14,hold_slack_ns,0.11384
aubisque-r14,max_delays_ns,9.708
aubisque-r14,period_ns,9.708
aubisque-r14,power_mw,110.916
aubisque-r14,setup_slack_ns,1.57962
aubisque-r14,synth_cells,22781
aubisque-r14,timed_endpoints,44349
aubisque-r14,wire_length_um,2.52333e+06
aubisque120,bench_qualities_per_us,19.938
aubisque120,cell_area_um2,636876
aubisque120,core_area_um2,5.28191e+06
aubisque120,die_area_um2,9.51722e+06
aubisque120,excepted_endpoints,7503
aubisque120,exceptions,24
aubisque120,hold_slack_ns,0.100825
aubisque120,max_delays_ns,8.333
aubisque120,period_ns,8.333
aubisque120,power_mw,142.304
aubisque120,setup_slack_ns,0.423383
aubisque120,synth_cells,23546
aubisque120,timed_endpoints,47072
aubisque120,wire_length_um,2.60148e+06
