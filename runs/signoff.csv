name,figure,value
wsc_top,bench_measured_edges_per_us,528.415
wsc_top,bench_skipped_edges,0
wsc_top,cell_area_um2,967084
wsc_top,core_area_um2,3.4095e+06
wsc_top,die_area_um2,3.47913e+06
wsc_top,excepted_endpoints,188
wsc_top,exceptions,20
wsc_top,hold_slack_ns,0.097811
wsc_top,max_delays_ns,5.882
wsc_top,period_ns,5.882
wsc_top,power_mw,36.6303
wsc_top,setup_slack_ns,0.183764
wsc_top,synth_cells,44962
wsc_top,timed_endpoints,37201
wsc_top,wire_length_um,3.5839e+06
