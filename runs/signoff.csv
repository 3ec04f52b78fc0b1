name,figure,value
fsc_antenna,bench_iteration_cycles,8004
fsc_antenna,bench_latency_cycles,12
fsc_antenna,bench_throughput_pct,100
fsc_antenna,cell_area_um2,225348
fsc_antenna,core_area_um2,827729
fsc_antenna,die_area_um2,827820
fsc_antenna,excepted_endpoints,0
fsc_antenna,exceptions,2
fsc_antenna,hold_slack_ns,0.073081
fsc_antenna,period_ns,8.7
fsc_antenna,power_mw,26.9428
fsc_antenna,setup_slack_ns,1.67117
fsc_antenna,synth_cells,15238
fsc_antenna,timed_endpoints,7232
fsc_antenna,wire_length_um,546643
fsc_top,bench_iteration_cycles,8004
fsc_top,bench_latency_cycles,12
fsc_top,bench_throughput_pct,100
fsc_top,cell_area_um2,679101
fsc_top,core_area_um2,5.87346e+06
fsc_top,die_area_um2,5.9168e+06
fsc_top,excepted_endpoints,3588
fsc_top,exceptions,8
fsc_top,hold_slack_ns,0.028473
fsc_top,max_delays_ns,48.7
fsc_top,period_ns,8.7
fsc_top,power_mw,161.268
fsc_top,setup_slack_ns,0.673738
fsc_top,synth_cells,37781
fsc_top,timed_endpoints,24139
fsc_top,wire_length_um,2.40377e+06
