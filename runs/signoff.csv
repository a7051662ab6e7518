name,figure,value
srio_bridge,bench_nwrite_cycles,35
srio_bridge,bench_retry_cycles,4
srio_bridge,cell_area_um2,943843
srio_bridge,core_area_um2,5.77793e+06
srio_bridge,die_area_um2,5.88542e+06
srio_bridge,excepted_endpoints,16202
srio_bridge,exceptions,24
srio_bridge,hold_slack_ns,0.04168
srio_bridge,max_delays_ns,12
srio_bridge,period_ns,12
srio_bridge,power_mw,130.338
srio_bridge,setup_slack_ns,-1.98739
srio_bridge,synth_cells,52615
srio_bridge,timed_endpoints,69791
srio_bridge,wire_length_um,5.37393e+06
srio_bridge_eco,cell_area_um2,945283
srio_bridge_eco,core_area_um2,5.77793e+06
srio_bridge_eco,die_area_um2,5.88542e+06
srio_bridge_eco,excepted_endpoints,16214
srio_bridge_eco,exceptions,24
srio_bridge_eco,hold_slack_ns,0.026096
srio_bridge_eco,max_delays_ns,12
srio_bridge_eco,period_ns,12
srio_bridge_eco,setup_slack_ns,-5.42385
srio_bridge_eco,synth_cells,52271
srio_bridge_eco,timed_endpoints,69827
srio_bridge_eco,wire_length_um,5.40127e+06
