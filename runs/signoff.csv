name,figure,value
wsc_top,bench_measured_edges_per_us,528.415
wsc_top,bench_skipped_edges,0
wsc_top,cell_area_um2,973202
wsc_top,core_area_um2,3.4095e+06
wsc_top,die_area_um2,3.47913e+06
wsc_top,excepted_endpoints,194
wsc_top,exceptions,20
wsc_top,hold_slack_ns,0.055905
wsc_top,max_delays_ns,5.882
wsc_top,period_ns,5.882
wsc_top,power_mw,36.8723
wsc_top,setup_slack_ns,0.252391
wsc_top,synth_cells,45035
wsc_top,timed_endpoints,37265
wsc_top,wire_length_um,3.61345e+06
wsc_top_l2,bench_measured_edges_per_us,264.204
wsc_top_l2,bench_skipped_edges,0
wsc_top_l2,cell_area_um2,717893
wsc_top_l2,core_area_um2,2.25773e+06
wsc_top_l2,die_area_um2,2.32192e+06
wsc_top_l2,excepted_endpoints,194
wsc_top_l2,exceptions,20
wsc_top_l2,hold_slack_ns,0.07931
wsc_top_l2,max_delays_ns,6.45
wsc_top_l2,period_ns,6.45
wsc_top_l2,power_mw,24.5283
wsc_top_l2,setup_slack_ns,0.430764
wsc_top_l2,synth_cells,31715
wsc_top_l2,timed_endpoints,29546
wsc_top_l2,wire_length_um,2.23618e+06
