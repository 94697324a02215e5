name,figure,value
wsc_top,bench_measured_edges_per_us,528.421
wsc_top,bench_skipped_edges,0
wsc_top,cell_area_um2,956515
wsc_top,core_area_um2,3.4095e+06
wsc_top,die_area_um2,3.47913e+06
wsc_top,excepted_endpoints,188
wsc_top,exceptions,20
wsc_top,hold_slack_ns,0.015011
wsc_top,max_delays_ns,6.45
wsc_top,period_ns,6.45
wsc_top,power_mw,31.8479
wsc_top,setup_slack_ns,0.303311
wsc_top,synth_cells,44932
wsc_top,timed_endpoints,37201
wsc_top,wire_length_um,3.56334e+06
