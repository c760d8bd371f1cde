name,figure,value
prc,bench_cycles,56643
prc,bench_cycles_per_re,8
prc,bench_latency_cycles,19
prc,bench_window_end_ns,36696.4
prc,bench_window_start_ns,4081.71
prc,cell_area_um2,13883.6
prc,core_area_um2,33213.5
prc,die_area_um2,34820.3
prc,excepted_endpoints,508
prc,exceptions,17
prc,hold_slack_ns,0.006334
prc,max_delays_ns,8.133
prc,period_ns,0.709
prc,power_mw,108.744
prc,setup_slack_ns,0.008516
prc,synth_cells,72361
prc,timed_endpoints,73836
prc,wire_length_um,497603
