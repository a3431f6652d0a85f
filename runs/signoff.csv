name,figure,value
sf_slice,bench_bi_interval_cycles,6.574
sf_slice,bench_lookup_interval_cycles,2
sf_slice,bench_rsp_latency_cycles,5
sf_slice,cell_area_um2,11376.7
sf_slice,core_area_um2,74271.4
sf_slice,die_area_um2,76726.3
sf_slice,excepted_endpoints,82
sf_slice,exceptions,8
sf_slice,hold_slack_ns,0.005965
sf_slice,multicycles,3
sf_slice,period_ns,1.111
sf_slice,power_mw,141.567
sf_slice,setup_slack_ns,0.006723
sf_slice,synth_cells,72921
sf_slice,timed_endpoints,74700
sf_slice,wire_length_um,1.21749e+06
sf_slice_eco,bench_bi_interval_cycles,6.574
sf_slice_eco,bench_lookup_interval_cycles,2
sf_slice_eco,bench_rsp_latency_cycles,5
sf_slice_eco,cell_area_um2,11376.8
sf_slice_eco,core_area_um2,74271.4
sf_slice_eco,die_area_um2,76726.3
sf_slice_eco,eco_added_pct,0.00124163
sf_slice_eco,eco_changed_pct,0.0037249
sf_slice_eco,eco_moved_pct,0
sf_slice_eco,eco_resized_pct,0.00248327
sf_slice_eco,excepted_endpoints,82
sf_slice_eco,exceptions,8
sf_slice_eco,hold_slack_ns,0.005965
sf_slice_eco,multicycles,3
sf_slice_eco,period_ns,1.111
sf_slice_eco,power_mw,141.575
sf_slice_eco,setup_slack_ns,0.006811
sf_slice_eco,synth_cells,72921
sf_slice_eco,timed_endpoints,74700
sf_slice_eco,wire_length_um,1.23029e+06
