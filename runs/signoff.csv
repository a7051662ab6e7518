name,figure,value
srio_bridge,bench_nwrite_cycles,35
srio_bridge,bench_retry_cycles,4
srio_bridge,cell_area_um2,947555
srio_bridge,core_area_um2,5.77793e+06
srio_bridge,die_area_um2,5.88542e+06
srio_bridge,excepted_endpoints,16388
srio_bridge,exceptions,24
srio_bridge,hold_slack_ns,0.010973
srio_bridge,max_delays_ns,12
srio_bridge,period_ns,12
srio_bridge,power_mw,130.407
srio_bridge,setup_slack_ns,-1.35522
srio_bridge,synth_cells,52615
srio_bridge,timed_endpoints,69963
srio_bridge,wire_length_um,5.49409e+06
srio_bridge_eco,bench_nwrite_cycles,35
srio_bridge_eco,bench_retry_cycles,4
srio_bridge_eco,cell_area_um2,949023
srio_bridge_eco,core_area_um2,5.77793e+06
srio_bridge_eco,die_area_um2,5.88542e+06
srio_bridge_eco,excepted_endpoints,16400
srio_bridge_eco,exceptions,24
srio_bridge_eco,hold_slack_ns,0.00842
srio_bridge_eco,max_delays_ns,12
srio_bridge_eco,period_ns,12
srio_bridge_eco,power_mw,130.635
srio_bridge_eco,setup_slack_ns,-5.13652
srio_bridge_eco,synth_cells,52271
srio_bridge_eco,timed_endpoints,69999
srio_bridge_eco,wire_length_um,5.51075e+06
