name,figure,value
abaya_xch,bench_idle_end_ns,4256
abaya_xch,bench_idle_start_ns,256
abaya_xch,bench_phase_cycles,70
abaya_xch,bench_workload_end_ns,32731
abaya_xch,bench_workload_start_ns,32081
abaya_xch,cell_area_um2,7094.47
abaya_xch,core_area_um2,72106.8
abaya_xch,die_area_um2,72626.6
abaya_xch,excepted_endpoints,4912
abaya_xch,exceptions,18
abaya_xch,hold_slack_ns,-0.11095
abaya_xch,max_delays_ns,0.941
abaya_xch,period_ns,0.941
abaya_xch,power_mw,49.5523
abaya_xch,setup_slack_ns,0.007801
abaya_xch,synth_cells,34454
abaya_xch,timed_endpoints,65614
abaya_xch,wire_length_um,677579
xch_link,bench_idle_end_ns,4256
xch_link,bench_idle_start_ns,256
xch_link,bench_phase_cycles,70
xch_link,bench_workload_end_ns,32731
xch_link,bench_workload_start_ns,32081
xch_link,cell_area_um2,6573.89
xch_link,core_area_um2,10033.4
xch_link,die_area_um2,10231.7
xch_link,excepted_endpoints,1732
xch_link,exceptions,30
xch_link,hold_slack_ns,0.004591
xch_link,max_delays_ns,0.941
xch_link,period_ns,0.941
xch_link,power_mw,4.78253
xch_link,setup_slack_ns,0.074162
xch_link,synth_cells,29465
xch_link,timed_endpoints,63586
xch_link,wire_length_um,243004
