name,figure,value
srio_bridge,bench_nwrite_cycles,35
srio_bridge,bench_retry_cycles,7
srio_bridge,cell_area_um2,978033
srio_bridge,core_area_um2,5.79756e+06
srio_bridge,die_area_um2,5.89907e+06
srio_bridge,excepted_endpoints,18448
srio_bridge,exceptions,24
srio_bridge,hold_slack_ns,0.077117
srio_bridge,max_delays_ns,12
srio_bridge,period_ns,12
srio_bridge,power_mw,140.308
srio_bridge,setup_slack_ns,-0.072489
srio_bridge,synth_cells,61071
srio_bridge,timed_endpoints,77360
srio_bridge,wire_length_um,5.5643e+06
srio_bridge_eco,bench_nwrite_cycles,35
srio_bridge_eco,bench_retry_cycles,7
srio_bridge_eco,cell_area_um2,978784
srio_bridge_eco,core_area_um2,5.79756e+06
srio_bridge_eco,die_area_um2,5.89907e+06
srio_bridge_eco,excepted_endpoints,18466
srio_bridge_eco,exceptions,24
srio_bridge_eco,hold_slack_ns,0.08179
srio_bridge_eco,max_delays_ns,12
srio_bridge_eco,period_ns,12
srio_bridge_eco,power_mw,140.513
srio_bridge_eco,setup_slack_ns,-0.561609
srio_bridge_eco,synth_cells,60951
srio_bridge_eco,timed_endpoints,77409
srio_bridge_eco,wire_length_um,5.57063e+06
