name,figure,value
wsc_top,bench_measured_edges_per_us,528.415
wsc_top,bench_skipped_edges,0
wsc_top,cell_area_um2,962579
wsc_top,core_area_um2,3.4095e+06
wsc_top,die_area_um2,3.47913e+06
wsc_top,excepted_endpoints,194
wsc_top,exceptions,20
wsc_top,hold_slack_ns,0.047843
wsc_top,max_delays_ns,5.882
wsc_top,period_ns,5.882
wsc_top,power_mw,35.943
wsc_top,setup_slack_ns,0.291524
wsc_top,synth_cells,44867
wsc_top,timed_endpoints,37255
wsc_top,wire_length_um,3.54676e+06
wsc_top_l2,bench_measured_edges_per_us,264.204
wsc_top_l2,bench_skipped_edges,0
wsc_top_l2,cell_area_um2,719021
wsc_top_l2,core_area_um2,2.25773e+06
wsc_top_l2,die_area_um2,2.32192e+06
wsc_top_l2,excepted_endpoints,194
wsc_top_l2,exceptions,20
wsc_top_l2,hold_slack_ns,0.085665
wsc_top_l2,max_delays_ns,6.45
wsc_top_l2,period_ns,6.45
wsc_top_l2,power_mw,24.6501
wsc_top_l2,setup_slack_ns,0.486379
wsc_top_l2,synth_cells,31721
wsc_top_l2,timed_endpoints,29536
wsc_top_l2,wire_length_um,2.21966e+06
